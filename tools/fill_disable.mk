# FILL DISABLE (RELEASE 2.3): SYNTHESIS OF THE PATCHED RTL
# The netlist is the reference for sign-off's equiv check and is built with
# the frozen script and settings. None of its cells go into the layout.
fd_synth_inputs = $(FD_SRC)/applied.txt $(fd_rtl_files) $(SDC_FILE) tools/synth.tcl

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(FD_FLOW)))
$(FD_FLOW)/1_synth.v: $(FD_DIR)/stamps/synth.sha
	@mkdir -p $(FD_FLOW)/logs $(FD_FLOW)/reports
	@printf '%s\n' $(fd_rtl_files) > $(FD_FLOW)/rtl_files.txt
	@rm -f $(FD_FLOW)/reports/synth_run.json
	gatesyn --run-record $(FD_FLOW)/reports/synth_run.json \
	    tools/synth.tcl $@ $(FD_FLOW)/reports $(THREADS) $(FD_FLOW)/rtl_files.txt \
	    > $(FD_FLOW)/logs/synth.log 2>&1 || { grep -E 'ERROR|Warning: \[SDC' $(FD_FLOW)/logs/synth.log; rm -f $@; exit 1; }
	@grep 'FLOW-040' $(FD_FLOW)/logs/synth.log
endif

.PHONY: fd-synth
fd-synth: $(FD_FLOW)/1_synth.v

# METAL CHANGE ON THE ROUTED 2.2 DATABASE
# Each step runs from the checkpoint before it and is redone only when the
# content of one of its inputs changes. The router sees the changed nets
# alone, in a scratch DEF where every other net is special wiring, and their
# wires are spliced back into the patched DEF.
FD_START := $(SP_FLOW)/final.odb
FD_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

fd_metal_inputs  = $(FD_START) flow/common.tcl eco/fill_disable/metal.tcl
fd_held_inputs   = $(FD_FLOW)/eco_1_metal.def $(FD_FLOW)/reports/metal_nets.tsv scripts/hold_nets.py
fd_route_inputs  = $(FD_FLOW)/eco_2_held.def flow/common.tcl eco/fill_disable/route.tcl
fd_splice_inputs = $(FD_FLOW)/eco_1_metal.def $(FD_FLOW)/eco_2_routed.def $(FD_FLOW)/reports/metal_nets.tsv \
                   scripts/hold_nets.py
fd_final_inputs  = $(FD_FLOW)/eco_1_metal.odb $(FD_FLOW)/eco_3_spliced.def $(FD_FLOW)/eco_3_wires.txt $(SDC_FILE) \
                   flow/common.tcl eco/fill_disable/final.tcl

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(FD_FLOW)))

$(FD_FLOW)/eco_1_metal.odb $(FD_FLOW)/eco_1_metal.def $(FD_FLOW)/reports/metal_nets.tsv &: $(FD_DIR)/stamps/metal.sha
	@mkdir -p $(FD_FLOW)/logs $(FD_FLOW)/reports
	@FLOW_DIR=$(FD_FLOW) FD_START=$(FD_START) $(LAYPNR) -log $(FD_FLOW)/logs/eco_metal.log eco/fill_disable/metal.tcl \
	    > /dev/null || { tail -5 $(FD_FLOW)/logs/eco_metal.log; exit 1; }
	@grep -h '^metal change\|^fill term' $(FD_FLOW)/logs/eco_metal.log

$(FD_FLOW)/eco_2_held.def: $(FD_DIR)/stamps/held.sha
	python3 scripts/hold_nets.py hold --def $(FD_FLOW)/eco_1_metal.def --lef $(FD_TECH_LEF) \
	    --nets $(FD_FLOW)/reports/metal_nets.tsv --out $@

$(FD_FLOW)/eco_2_routed.def: $(FD_DIR)/stamps/route.sha
	@FLOW_DIR=$(FD_FLOW) $(LAYPNR) -log $(FD_FLOW)/logs/eco_route.log eco/fill_disable/route.tcl \
	    > /dev/null || { tail -5 $(FD_FLOW)/logs/eco_route.log; exit 1; }
	@grep -h 'nets to route\|DRT-0199' $(FD_FLOW)/logs/eco_route.log | tail -2

$(FD_FLOW)/eco_3_spliced.def $(FD_FLOW)/eco_3_wires.txt &: $(FD_DIR)/stamps/splice.sha
	python3 scripts/hold_nets.py splice --patched $(FD_FLOW)/eco_1_metal.def --routed $(FD_FLOW)/eco_2_routed.def \
	    --nets $(FD_FLOW)/reports/metal_nets.tsv --out $(FD_FLOW)/eco_3_spliced.def --wires $(FD_FLOW)/eco_3_wires.txt \
	    --drop-rule eco_spacing

$(FD_FLOW)/final.odb $(FD_FLOW)/final.def $(FD_FLOW)/final.slow.spef $(FD_FLOW)/final.fast.spef &: \
        $(FD_DIR)/stamps/final.sha
	@FLOW_DIR=$(FD_FLOW) $(LAYPNR) -log $(FD_FLOW)/logs/eco_final.log eco/fill_disable/final.tcl \
	    > /dev/null || { tail -5 $(FD_FLOW)/logs/eco_final.log; exit 1; }
	@grep -h '^worst slack' $(FD_FLOW)/logs/eco_final.log
	cmp $(FD_FLOW)/eco_3_encoded.def $(FD_FLOW)/eco_3_spliced.def

endif

# CHANGED NETS AGAINST 2.2
.PHONY: fd-net-figures
fd-net-figures: $(FD_FLOW)/final.odb
	@for release in 2.2 2.3; do \
	    flow=$$(test $$release = 2.2 && echo $(SP_FLOW) || echo $(FD_FLOW)); \
	    FLOW_DIR=$$flow NET_LIST=$(FD_FLOW)/reports/metal_nets.tsv NET_FIGURES=$(FD_FLOW)/reports/net_figures_$$release.tsv \
	        $(LAYPNR) -log $(FD_FLOW)/logs/net_figures_$$release.log scripts/net_figures.tcl > /dev/null \
	        || { tail -5 $(FD_FLOW)/logs/net_figures_$$release.log; exit 1; }; \
	done
	paste $(FD_FLOW)/reports/net_figures_2.2.tsv $(FD_FLOW)/reports/net_figures_2.3.tsv | column -t
