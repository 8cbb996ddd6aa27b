# CI SETTINGS
CI_DIR     ?= build/ci
CI_THREADS ?= 4
CI_TIMEOUT ?= 1800
CHECK_DEF  ?= $(FLOW_DIR)/6_stitch.def

CI_STEPS := ci-model ci-cases ci-signoff flow-ci equivalence ci-signoff-early \
            check-floorplan check-floorplan-selftest scan-shift xprop \
            equivalence-selftest scan-shift-selftest xprop-selftest

.PHONY: ci own-checks ci-model ci-cases ci-signoff ci-signoff-early check-floorplan-layout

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

ci-cases:
	@rm -rf $(CI_DIR)/cases
	@mkdir -p $(CI_DIR)/cases
	python3 model/gen_cases.py --output $(CI_DIR)/cases > $(CI_DIR)/cases.txt
	diff -r -x README.rst tests/cases $(CI_DIR)/cases

ci-signoff:
	signoff run signoff/glasseye_ldc.toml -j $(CI_THREADS) \
	    --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-signoff-early: $(FLOW_DIR)/7_detail.odb
	signoff run signoff/glasseye_ldc.toml -j $(CI_THREADS) \
	    --early $(FLOW_DIR)/7_detail.def --out build/signoff-early

# OWN CHECKS
# The checks that make signoff runs on the routed layout. Give CHECK_LAYOUT
# (or CHECK_NETLIST) and CHECK_DEF for another layout than the stitched one.
# The exception accounting reads extracted wires, so it takes final.odb
# unless CHECK_LAYOUT is given.
own-checks: scan-shift xprop check-floorplan-layout exceptions exceptions-selftest check-views check-views-selftest

check-floorplan-layout: $(CHECK_DEF) $(CHECK_CHAINS)
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	    $(if $(filter %final.def,$(CHECK_DEF)),--routed)
