# Synthesis runs in gatesyn, the layout stages in laypnr, which takes OpenROAD's Tcl.
THREADS ?= 8

LAYPNR := laypnr -no_splash -threads $(THREADS) -exit

# SYNTHESIS
# The run record turns an SDC line that failed, only a warning otherwise,
# into a failed run.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/rtl_files.txt
	@rm -f $(FLOW_DIR)/reports/synth_run.json
	@start=$$(date +%s%N); \
	gatesyn --run-record $(FLOW_DIR)/reports/synth_run.json \
	    tools/synth.tcl $@ $(FLOW_DIR)/reports $(THREADS) $(FLOW_DIR)/rtl_files.txt \
	    > $(FLOW_DIR)/logs/synth.log 2>&1 || { grep -E 'ERROR|Warning: \[SDC' $(FLOW_DIR)/logs/synth.log; rm -f $@; exit 1; }; \
	echo "synth $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(FLOW_DIR)/reports/stage_times.txt
	@grep 'FLOW-040' $(FLOW_DIR)/logs/synth.log

# LAYOUT STAGES
# Each stage reads the checkpoint before it and writes an .odb and a DEF.
define layout_stage
$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/stamps/$(2).sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$$$(date +%s%N); \
	$(LAYPNR) -log $(FLOW_DIR)/logs/$(2).log $(3) > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" >> $(FLOW_DIR)/reports/stage_times.txt
	@grep -h 'worst slack' $(FLOW_DIR)/logs/$(2).log || true
endef

$(eval $(call layout_stage,2_floorplan,floorplan,flow/floorplan.tcl))
$(eval $(call layout_stage,3_scan,scan,flow/scan_replace.tcl))
$(eval $(call layout_stage,4_pdn,pdn,flow/pdn.tcl))
$(eval $(call layout_stage,5_place,place,$(PLACE_SCRIPT)))
$(eval $(call layout_stage,5_spare,spare,$(SPARE_SCRIPT)))
$(eval $(call layout_stage,6_stitch,stitch,flow/scan_stitch.tcl))
$(eval $(call layout_stage,7_detail,detail,flow/place_detail.tcl))

$(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/6_stitch.odb

$(eval $(call layout_stage,8_cts,cts,$(CTS_SCRIPT)))
$(eval $(call layout_stage,9_groute,groute,$(GROUTE_SCRIPT)))
$(eval $(call layout_stage,10_route,droute,$(DROUTE_SCRIPT)))
$(eval $(call layout_stage,final,eco,$(ECO_SCRIPT)))

# HAND-OFF VIEWS
# The SDC views must stand alone, so one that sources a file fails the rule.
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/glasseye_ldc_%.sdc)

$(VIEWS_DIR)/glasseye_ldc.lef $(VIEWS_DIR)/glasseye_ldc.v $(VIEW_SDCS) &: $(FLOW_DIR)/stamps/views.sha
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	@VIEW_MODES="$(VIEW_MODES)" $(LAYPNR) -log $(FLOW_DIR)/logs/views.log flow/views.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/views.log; exit 1; }
	@grep -h 'keep-out' $(FLOW_DIR)/logs/views.log
	@if grep -Hn -E '^[[:space:]]*source[[:space:]]' $(VIEW_SDCS); then \
	    echo "the SDC views source other files"; rm -f $(VIEW_SDCS); exit 1; fi

# Each timing model is written in a session of its own with only its corner
# loaded. The stem is the mode and the corner.
model_corner = $(lastword $(subst _, ,$(1)))
model_mode = $(patsubst %_$(call model_corner,$(1)),%,$(1))

$(VIEWS_DIR)/glasseye_ldc_%.lib: $(FLOW_DIR)/stamps/models.sha
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	@SDC_FILE=$(FLOW_DIR)/model_$(call model_mode,$*).sdc MODEL_MODE=$(call model_mode,$*) \
	    CORNER=$(call model_corner,$*) $(LAYPNR) -log $(FLOW_DIR)/logs/model_$*.log flow/timing_model.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/model_$*.log; exit 1; }
