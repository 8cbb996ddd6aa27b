# VIEW CHECKS
# Each timing model against the flat timing of the routed layout at its mode
# and corner, from the same SDC, port by port. The stem is the mode and the
# corner, as for the models in flow.mk.
.PHONY: check-views check-views-selftest

model_stems := $(foreach mode,$(MODEL_MODES),$(MODEL_CORNERS:%=$(mode)_%))

$(FLOW_DIR)/reports/port_timing_%.tsv: $(FLOW_DIR)/stamps/models.sha scripts/port_timing.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@SDC_FILE=$(FLOW_DIR)/model_$(call model_mode,$*).sdc CORNER=$(call model_corner,$*) PORT_TIMING=$@.new \
	    $(LAYPNR) -log $(FLOW_DIR)/logs/port_timing_$*.log scripts/port_timing.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/port_timing_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

check-views: $(model_stems:%=$(VIEWS_DIR)/glasseye_ldc_%.lib) $(model_stems:%=$(FLOW_DIR)/reports/port_timing_%.tsv)
	@python3 scripts/check_views.py $(foreach stem,$(model_stems),--model $(VIEWS_DIR)/glasseye_ldc_$(stem).lib \
	    $(FLOW_DIR)/reports/port_timing_$(stem).tsv $(FLOW_DIR)/model_$(call model_mode,$(stem)).sdc) \
	    > $(FLOW_DIR)/reports/check_views.txt; \
	    status=$$?; cat $(FLOW_DIR)/reports/check_views.txt; exit $$status

# A fast model written with both corners loaded must fail the check, and only
# on the figures that it took from the slow corner: the clocks' least periods.
check-views-selftest: $(FLOW_DIR)/stamps/models.sha $(FLOW_DIR)/reports/port_timing_func_fast.tsv
	@mkdir -p $(FLOW_DIR)/logs
	@SDC_FILE=$(FLOW_DIR)/model_func.sdc MODEL=$(FLOW_DIR)/both_corners_fast.lib \
	    $(LAYPNR) -log $(FLOW_DIR)/logs/both_corners_model.log scripts/both_corners_model.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/both_corners_model.log; exit 1; }
	python3 scripts/check_views.py --model $(FLOW_DIR)/both_corners_fast.lib \
	    $(FLOW_DIR)/reports/port_timing_func_fast.tsv $(FLOW_DIR)/model_func.sdc \
	    > $(FLOW_DIR)/reports/both_corners.txt; test $$? -eq 1
	grep 'MISS' $(FLOW_DIR)/reports/both_corners.txt
	test "$$(grep -c MISS $(FLOW_DIR)/reports/both_corners.txt)" -eq 2
	test "$$(grep -c -E '^MISS both_corners_fast (clk|ring_clk): period of ' $(FLOW_DIR)/reports/both_corners.txt)" -eq 2

# INTERFACE SLACK
# The worst setup and hold of each pin-contract interface on the routed
# layout, one session a corner and mode, with the scan controls held as
# sign-off holds them.
.PHONY: interface-slack
slack_stems := $(foreach corner,$(MODEL_CORNERS),$(VIEW_MODES:%=%_$(corner)))

$(FLOW_DIR)/reports/interface_slack_%.tsv: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.slow.spef \
        $(FLOW_DIR)/final.fast.spef $(PIN_CONTRACT) $(SDC_FILE) scripts/interface_slack.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@SDC_MODE=$(call model_mode,$*) SDC_HOLD_CONTROLS=1 CORNER=$(call model_corner,$*) \
	    $(LAYPNR) -log $(FLOW_DIR)/logs/interface_slack_$*.log scripts/interface_slack.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/interface_slack_$*.log; exit 1; }
	@grep -P '^interface\t|\t(slow|fast)\t' $(FLOW_DIR)/logs/interface_slack_$*.log > $@
	@test "$$(grep -c -P '\t(slow|fast)\t' $@)" -eq "$$(wc -l < $(PIN_CONTRACT))"

interface-slack: $(slack_stems:%=$(FLOW_DIR)/reports/interface_slack_%.tsv)
	@awk 'FNR > 1 || NR == 1' $^ > $(FLOW_DIR)/reports/interface_slack.tsv
	@column -t -s "$$(printf '\t')" $(FLOW_DIR)/reports/interface_slack.tsv

# CLOCK INSERTION
# Clock arrivals at the port registers, the RAMs and every register, in func
# mode, one session a corner.
.PHONY: clock-insertion

$(FLOW_DIR)/reports/clock_insertion_%.tsv: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.slow.spef \
        $(FLOW_DIR)/final.fast.spef $(SDC_FILE) scripts/clock_insertion.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@SDC_MODE=func SDC_HOLD_CONTROLS=1 CORNER=$* \
	    $(LAYPNR) -log $(FLOW_DIR)/logs/clock_insertion_$*.log scripts/clock_insertion.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/logs/clock_insertion_$*.log; exit 1; }
	@grep -P '^sinks\t|\t(clk|ring_clk)\t' $(FLOW_DIR)/logs/clock_insertion_$*.log > $@
	@test "$$(grep -c -P '\t(clk|ring_clk)\t' $@)" -eq 9

clock-insertion: $(MODEL_CORNERS:%=$(FLOW_DIR)/reports/clock_insertion_%.tsv)
	@for corner in $(MODEL_CORNERS); do echo "$$corner"; \
	    column -t -s "$$(printf '\t')" $(FLOW_DIR)/reports/clock_insertion_$$corner.tsv; done
