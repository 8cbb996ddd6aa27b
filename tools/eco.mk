# NEAR-RANGE ECO ON THE ROUTED 1.1 DATABASE
# Synthesis of the patched RTL runs in gatesyn with the frozen script and
# settings; each layout step runs in laypnr from the checkpoint before it.
ECO_START  := $(FLOW_DIR)/final.odb
ECO_CHAINS := $(FLOW_DIR)/scan_chains.tsv

eco_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/, \
        RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib)

eco_synth_inputs  = $(ECO_SRC)/applied.txt $(eco_rtl_files) $(SDC_FILE) tools/synth.tcl
eco_change_inputs = $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v scripts/eco_cones.py
eco_cones_inputs  = $(ECO_START) $(ECO_FLOW)/change.tcl flow/common.tcl eco/near_range/cones.tcl
eco_place_inputs  = $(ECO_FLOW)/eco_1_cones.odb flow/common.tcl eco/near_range/place.tcl
eco_scan_inputs   = $(ECO_FLOW)/eco_2_place.odb $(ECO_FLOW)/change.tcl $(ECO_CHAINS) $(SDC_FILE) \
                    flow/common.tcl eco/near_range/scan_clock.tcl
eco_route_inputs  = $(ECO_FLOW)/eco_3_scan.odb flow/common.tcl eco/near_range/route.tcl
eco_final_inputs  = $(ECO_FLOW)/eco_4_route.odb $(SDC_FILE) flow/common.tcl eco/near_range/final.tcl

export ECO_START ECO_CHAINS

# The block's rules make the ECO's GDS and views in a make of their own with
# FLOW_DIR set to the ECO's folder, where these rules must stand aside.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW)))

# SYNTHESIS
$(ECO_FLOW)/1_synth.v: $(ECO_DIR)/stamps/synth.sha
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@printf '%s\n' $(eco_rtl_files) > $(ECO_FLOW)/rtl_files.txt
	@rm -f $(ECO_FLOW)/reports/synth_run.json
	gatesyn --run-record $(ECO_FLOW)/reports/synth_run.json \
	    tools/synth.tcl $@ $(ECO_FLOW)/reports $(THREADS) $(ECO_FLOW)/rtl_files.txt \
	    > $(ECO_FLOW)/logs/synth.log 2>&1 || { grep -E 'ERROR|Warning: \[SDC' $(ECO_FLOW)/logs/synth.log; rm -f $@; exit 1; }
	@grep 'FLOW-040' $(ECO_FLOW)/logs/synth.log

# CHANGED CONES
$(ECO_FLOW)/change.tcl $(ECO_FLOW)/change.json &: $(ECO_DIR)/stamps/change.sha
	python3 scripts/eco_cones.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	    $(addprefix --liberty ,$(eco_liberty)) --out $(ECO_FLOW)/change.json --tcl $(ECO_FLOW)/change.tcl \
	    > $(ECO_FLOW)/reports/eco_change.txt
	@head -n 1 $(ECO_FLOW)/reports/eco_change.txt

# LAYOUT STEPS
define eco_step
$(ECO_FLOW)/$(1).odb $(ECO_FLOW)/$(1).def &: $(ECO_DIR)/stamps/$(2).sha
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@FLOW_DIR=$(ECO_FLOW) $$(LAYPNR) -log $(ECO_FLOW)/logs/eco_$(2).log eco/near_range/$(3).tcl > /dev/null \
	    || { tail -5 $(ECO_FLOW)/logs/eco_$(2).log; exit 1; }
	@grep -h '^ECO\|worst slack' $(ECO_FLOW)/logs/eco_$(2).log || true
endef

$(eval $(call eco_step,eco_1_cones,cones,cones))
$(eval $(call eco_step,eco_2_place,place,place))
$(eval $(call eco_step,eco_3_scan,scan,scan_clock))
$(eval $(call eco_step,eco_4_route,route,route))
$(eval $(call eco_step,final,final,final))

$(ECO_FLOW)/scan_chains.tsv: $(ECO_FLOW)/eco_3_scan.odb

endif

# GDS, VIEWS AND PICTURE
# The block's own rules make them from the ECO's final layout, which they
# must take as it stands.
.PHONY: eco eco-layout eco-views
eco-layout: $(ECO_FLOW)/final.odb $(ECO_FLOW)/scan_chains.tsv
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
	    -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def gds routed-picture

eco-views: eco-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
	    -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def views

eco: eco-views
