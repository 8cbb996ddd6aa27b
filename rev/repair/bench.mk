# NEW BENCH TESTS OF RELEASE 2.4
# The tests added for the repairs, each in a run of its own: on the 2.4 RTL
# they must pass, and on the 2.3 RTL, with the same bench, each must fail.
# The benches are compiled without optimization, which takes minutes where
# the optimized build of the whole bench takes most of an hour.
RP_NEW_TESTS := one_word_run shift_assertions
RP_BENCH_DIR  = $(RP_DIR)/bench
RP_BENCH_FLAGS := -MAKEFLAGS OPT_FAST=-O0

# BENCH CONFIGURATIONS
# The 2.4 bench and cases with the RTL of the tree given. The file is
# rewritten only when it changes, so the bench is not built again for nothing.
define rp_bench_json
	@mkdir -p $(dir $(2))
	@python3 -c 'import json, sys; \
	    d = json.load(open("$(RP_JSON)")); b = d["bench"]; \
	    d["files"] = [f.replace("build/repair/src", "$(1)") for f in d["files"]]; \
	    b["files"] = [f.replace("build/repair/src", "$(RP_SRC)") for f in b["files"]]; \
	    b["data"] = ["$(RP_SRC)/tests/cases"]; \
	    b["plusargs"] = ["+test=%s +cases=$(RP_SRC)/tests/cases" % test for test in sys.argv[1:]]; \
	    json.dump(d, open("$(2).new", "w"), indent=2)' $(RP_NEW_TESTS)
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

# RUNS
.PHONY: rp-new-tests rp-new-tests-selftest
rp-new-tests: rp-sources
	$(call rp_bench_json,$(RP_SRC),$(RP_BENCH_DIR)/repair/design.json)
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(RP_BENCH_DIR)/repair/design.json \
	    SIM_DIR=$(RP_BENCH_DIR)/repair SIM_VERILATOR_FLAGS="$(RP_BENCH_FLAGS)"

# Every run must fail. A bench that does not build leaves no summary, and
# the self-test then fails too.
rp-new-tests-selftest: rp-sources rp-before-sources
	$(call rp_bench_json,$(RP_BEFORE_SRC),$(RP_BENCH_DIR)/before/design.json)
	@rm -f $(RP_BENCH_DIR)/before/verilator/summary.txt
	-$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(RP_BENCH_DIR)/before/design.json \
	    SIM_DIR=$(RP_BENCH_DIR)/before SIM_VERILATOR_FLAGS="$(RP_BENCH_FLAGS)"
	@for test in $(RP_NEW_TESTS); do \
	    grep -qE "^FAIL +[0-9.]+ +test=$$test," $(RP_BENCH_DIR)/before/verilator/summary.txt \
	        || { echo "$$test does not fail on the 2.3 RTL"; exit 1; }; \
	done
	@echo "every new test fails on the 2.3 RTL"
