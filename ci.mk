# CI SETTINGS
CI_DIR     ?= build/ci
CI_THREADS ?= 4
CI_TIMEOUT ?= 1800
CHECK_DEF  ?= $(FLOW_DIR)/6_stitch.def

CI_STEPS := ci-model rp-model rp-cases-check ci-rp-signoff rp-flow-ci rp-ci-checks ci-rp-signoff-early \
            rp-new-tests rp-new-tests-selftest rp-crossing rp-crossing-selftest

.PHONY: ci own-checks ci-model ci-rp-signoff rp-flow-ci rp-ci-checks ci-rp-signoff-early
.PHONY: check-floorplan-layout check-abstract-selftest check-bands-selftest

# CONTINUOUS INTEGRATION
# Every step runs, whatever the one before it gave, in a make of its own with
# a log in CI_DIR. A step that times out counts as failed.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@printf '%s\n' $(CI_STEPS) > $(CI_DIR)/steps.txt
	@for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s.%N); \
	    timeout $(CI_TIMEOUT) $(MAKE) --no-print-directory $$step \
	        THREADS=$(CI_THREADS) CHECK_THREADS=$(CI_THREADS) > $(CI_DIR)/$$step.log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    printf '%s\t%s\t%s\n' $$step $$status $$seconds >> $(CI_DIR)/results.tsv; \
	    tail -n 3 $(CI_DIR)/$$step.log; \
	done
	@python3 scripts/ci_summary.py $(CI_DIR)

ci-model:
	python3 -m pytest model -q -p no:cacheprovider

# The 2.4 sources are patched copies under build/. Mutants and coverage run
# in make signoff, where they take about twenty minutes.
ci-rp-signoff: rp-sources
	signoff run signoff/glasseye_ldc_repair.toml -j $(CI_THREADS) \
	    --only lock,design,bench --out build/signoff-ci-rp

# The 2.4 layout through detailed placement: its floorplan and chains with
# their self-test, the spare grid and the spare report's self-test, the
# equivalence of the placed netlist with the RTL, scan shift and the
# four-state run, each with its self-test, and sign-off's early checks.
rp-flow-ci: rp-place
	$(MAKE) --no-print-directory $(RP_VARS) check-floorplan check-floorplan-selftest
	$(MAKE) --no-print-directory sp-spare-placed sp-spare-report-selftest SP_DIR=$(RP_DIR) SP_SELFTEST_FLOP=$(RP_SELFTEST_FLOP)

rp-ci-checks: rp-place
	$(MAKE) --no-print-directory $(RP_VARS) CHECK_DIR=$(RP_DIR)/ci-checks CHECK_DEF=$(RP_FLOW)/6_stitch.def \
	    equivalence scan-shift xprop equivalence-selftest scan-shift-selftest xprop-selftest

ci-rp-signoff-early: rp-place
	signoff run signoff/glasseye_ldc_repair.toml -j $(CI_THREADS) \
	    --early $(RP_FLOW)/7_detail.def --out build/signoff-early-rp

# OWN CHECKS
# The checks that make signoff runs on the routed layout. Give CHECK_LAYOUT
# (or CHECK_NETLIST) and CHECK_DEF for another layout than the stitched one.
# The exception accounting reads extracted wires, so it takes final.odb
# unless CHECK_LAYOUT is given.
own-checks: scan-shift xprop check-floorplan-layout check-abstract-selftest check-bands-selftest \
            exceptions exceptions-selftest check-views check-views-selftest

# The routed layout's abstract is held to the pin contract as well.
ABSTRACT := $(VIEWS_DIR)/glasseye_ldc.lef
routed_check = $(filter %final.def,$(CHECK_DEF))

check-floorplan-layout: $(CHECK_DEF) $(CHECK_CHAINS) $(if $(routed_check),$(ABSTRACT))
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	    $(if $(routed_check),--routed --lef $(ABSTRACT))

# Two bits of one bus that change places in the abstract must fail the check,
# and for that reason alone. So must an obstruction put into a pin band.
check-abstract-selftest: $(FLOW_DIR)/final.def $(CHECK_CHAINS) $(ABSTRACT)
	python3 scripts/swap_pins.py $(ABSTRACT) 'rect_data[2]' 'rect_data[9]' --out $(FLOW_DIR)/swapped_pins.lef
	$(call floorplan_must_fail,--def $(FLOW_DIR)/final.def --chains $(CHECK_CHAINS) --routed --lef $(FLOW_DIR)/swapped_pins.lef,$(FLOW_DIR)/reports/swapped_abstract_pins.txt,2)
	grep -q 'MISS abstract pin rect_data\[2\] (rectified out) is at 727.860 um, contract 716.10' \
	    $(FLOW_DIR)/reports/swapped_abstract_pins.txt
	grep -q 'MISS abstract pin rect_data\[9\] (rectified out) is at 716.100 um, contract 727.86' \
	    $(FLOW_DIR)/reports/swapped_abstract_pins.txt
	sed '/^  OBS$$/,/^  END$$/ s/^    LAYER Metal3 ;$$/&\n     RECT 0.000 620.000 1.000 621.000 ;/' \
	    $(ABSTRACT) > $(FLOW_DIR)/obstructed_band.lef
	$(call floorplan_must_fail,--def $(FLOW_DIR)/final.def --chains $(CHECK_CHAINS) --routed --lef $(FLOW_DIR)/obstructed_band.lef,$(FLOW_DIR)/reports/obstructed_band.txt,2)
	grep -q 'MISS Metal3 is obstructed in the pin band at 0.00 618.66' $(FLOW_DIR)/reports/obstructed_band.txt
	grep -q "MISS 1 abstract pins are obstructed at the edge, such as \['depth_data\[1\]'\]" \
	    $(FLOW_DIR)/reports/obstructed_band.txt

# A wire of the block in a pin access band must fail the check, and for that
# reason alone: here a Metal2 piece of depth_data[0] across its own band.
check-bands-selftest: $(FLOW_DIR)/final.def $(CHECK_CHAINS)
	awk '{ print } /^NETS / { nets = 1 } nets && /^    - depth_data\[0\] / { net = 1 } \
	    net && /\+ ROUTED/ { print "      NEW Metal2 ( 480 619500 ) ( 480 625000 )"; net = 0; nets = 0 }' \
	    $(FLOW_DIR)/final.def > $(FLOW_DIR)/band_wire.def
	$(call floorplan_must_fail,--def $(FLOW_DIR)/band_wire.def --chains $(CHECK_CHAINS) --routed,$(FLOW_DIR)/reports/band_wire.txt,1)
	grep -q "MISS 1 wires or vias lie in the pin access bands, such as \['depth_data\[0\] on Metal2'\]" \
	    $(FLOW_DIR)/reports/band_wire.txt
