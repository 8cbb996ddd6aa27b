# ROW-START ECO ON THE ROUTED 1.2 DATABASE
# Synthesis of the patched RTL runs in gatesyn with the frozen script and
# settings; each layout step runs in laypnr from the checkpoint before it.
# The steps are those of the near-range ECO, after one that clears its flags.
RS_START  := $(ECO_FLOW)/final.odb
RS_CHAINS := $(ECO_FLOW)/scan_chains.tsv

rs_synth_inputs  = $(RS_SRC)/applied.txt $(rs_rtl_files) $(SDC_FILE) tools/synth.tcl
rs_change_inputs = $(RS_FLOW)/eco_0_start.v $(RS_FLOW)/1_synth.v scripts/eco_cones.py
rs_start_inputs  = $(RS_START) flow/common.tcl eco/row_start/start.tcl
rs_cones_inputs  = $(RS_FLOW)/eco_0_start.odb $(RS_FLOW)/change.tcl flow/common.tcl eco/near_range/cones.tcl
rs_place_inputs  = $(RS_FLOW)/eco_1_cones.odb flow/common.tcl eco/near_range/place.tcl
rs_scan_inputs   = $(RS_FLOW)/eco_2_place.odb $(RS_FLOW)/change.tcl $(RS_CHAINS) $(SDC_FILE) \
                   flow/common.tcl eco/near_range/scan_clock.tcl
rs_route_inputs  = $(RS_FLOW)/eco_3_scan.odb flow/common.tcl eco/near_range/route.tcl
rs_final_inputs  = $(RS_FLOW)/eco_4_route.odb $(SDC_FILE) flow/common.tcl eco/near_range/final.tcl

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(RS_FLOW)))

# SYNTHESIS
$(RS_FLOW)/1_synth.v: $(RS_DIR)/stamps/synth.sha
	@mkdir -p $(RS_FLOW)/logs $(RS_FLOW)/reports
	@printf '%s\n' $(rs_rtl_files) > $(RS_FLOW)/rtl_files.txt
	@rm -f $(RS_FLOW)/reports/synth_run.json
	gatesyn --run-record $(RS_FLOW)/reports/synth_run.json \
	    tools/synth.tcl $@ $(RS_FLOW)/reports $(THREADS) $(RS_FLOW)/rtl_files.txt \
	    > $(RS_FLOW)/logs/synth.log 2>&1 || { grep -E 'ERROR|Warning: \[SDC' $(RS_FLOW)/logs/synth.log; rm -f $@; exit 1; }
	@grep 'FLOW-040' $(RS_FLOW)/logs/synth.log

# CHANGE
# The change is found against the netlist of the routed 1.2 layout and made
# where it starts, not by copying whole cones.
$(RS_FLOW)/change.tcl $(RS_FLOW)/change.json &: $(RS_DIR)/stamps/change.sha
	python3 scripts/eco_cones.py --old $(RS_FLOW)/eco_0_start.v --new $(RS_FLOW)/1_synth.v --prefix eco_row_ \
	    --rectify --words 8192 \
	    $(addprefix --liberty ,$(eco_liberty)) --out $(RS_FLOW)/change.json --tcl $(RS_FLOW)/change.tcl \
	    > $(RS_FLOW)/reports/eco_change.txt
	@head -n 1 $(RS_FLOW)/reports/eco_change.txt

# LAYOUT STEPS
define rs_step
$(RS_FLOW)/$(1).odb $(RS_FLOW)/$(1).def &: $(RS_DIR)/stamps/$(2).sha
	@mkdir -p $(RS_FLOW)/logs $(RS_FLOW)/reports
	@FLOW_DIR=$(RS_FLOW) RS_START=$(RS_START) ECO_START=$(RS_FLOW)/eco_0_start.odb ECO_CHAINS=$(RS_CHAINS) \
	    $$(LAYPNR) -log $(RS_FLOW)/logs/eco_$(2).log $(3) > /dev/null \
	    || { tail -5 $(RS_FLOW)/logs/eco_$(2).log; exit 1; }
	@grep -h '^ECO\|worst slack' $(RS_FLOW)/logs/eco_$(2).log || true
endef

$(eval $(call rs_step,eco_0_start,start,eco/row_start/start.tcl))
$(eval $(call rs_step,eco_1_cones,cones,eco/near_range/cones.tcl))
$(eval $(call rs_step,eco_2_place,place,eco/near_range/place.tcl))
$(eval $(call rs_step,eco_3_scan,scan,eco/near_range/scan_clock.tcl))
$(eval $(call rs_step,eco_4_route,route,eco/near_range/route.tcl))
$(eval $(call rs_step,final,final,eco/near_range/final.tcl))

$(RS_FLOW)/scan_chains.tsv: $(RS_FLOW)/eco_3_scan.odb
$(RS_FLOW)/eco_0_start.v: $(RS_FLOW)/eco_0_start.odb

endif

# GDS, VIEWS AND PICTURE
# The block's own rules make them from the ECO's final layout, which they
# must take as it stands.
.PHONY: rs rs-layout rs-views
rs-layout: $(RS_FLOW)/final.odb $(RS_FLOW)/scan_chains.tsv
	$(MAKE) --no-print-directory FLOW_DIR=$(RS_FLOW) VIEWS_DIR=$(RS_VIEWS) \
	    -o $(RS_FLOW)/final.odb -o $(RS_FLOW)/final.def gds routed-picture

rs-views: rs-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(RS_FLOW) VIEWS_DIR=$(RS_VIEWS) \
	    -o $(RS_FLOW)/final.odb -o $(RS_FLOW)/final.def views

rs: rs-views
