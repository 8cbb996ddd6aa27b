# PORT COMPARISON OF RELEASES 2.2 AND 2.3
# Release 2.2 has the 2.1 RTL. Each run goes once on that RTL and once on
# the 2.3 RTL, both under the 2.3 bench and cases, and the two port traces
# must agree on every edge. The tests that set fill_disable are left out,
# so that it stays at 0 on the 2.3 side.
FD_CMP_DIR        := build/fill_disable/compare
FD_CMP_JOBS       ?= 6
FD_CMP_BUILD_JOBS ?= 3
FD_CMP_THREADS    ?= 2
FD_CMP_SEEDS      ?= 300
FD_CMP_TIMEOUT    ?= 900
FD_CMP_BENCH      := $(FD_CMP_DIR)/design.json
FD_CMP_WAKEUP     := $(FD_CMP_DIR)/wakeup.json

# SIDES
# The comparison script moves the paths of the 2.1 tree into a side's own
# tree. The run lists here name only the 2.3 tree, so both sides compile
# its bench and read its cases, and only the RTL differs. The variables of
# the releases are read when used, because this file may be read before
# theirs. fill_on and no_fill are the self-test's copies of the 2.3 RTL.
FD_CMP_SIDES       := 2.2 2.3 fill_on no_fill
fd_cmp_rtl.2.2      = $(LP_JSON)
fd_cmp_tree.2.2     = $(LP_SRC)
fd_cmp_rtl.2.3      = $(FD_JSON)
fd_cmp_tree.2.3     = $(FD_SRC)
fd_cmp_rtl.fill_on  = $(FD_CMP_DIR)/fill_on/design.json
fd_cmp_tree.fill_on = $(FD_CMP_DIR)/fill_on/src
fd_cmp_rtl.no_fill  = $(FD_CMP_DIR)/no_fill/design.json
fd_cmp_tree.no_fill = $(FD_CMP_DIR)/no_fill/src
fd_cmp_list.bench   = $(FD_CMP_BENCH)
fd_cmp_list.wakeup  = $(FD_CMP_WAKEUP)

# RUN LISTS
# The wake-up bench takes its ring agent and cases from the 2.3 tree, so
# that both sides run the same bench there too.
.PHONY: fd-compare-lists
fd-compare-lists: fd-sources lp-sources
	@mkdir -p $(FD_CMP_DIR)
	python3 scripts/drop_tests.py $(FD_JSON) --prefix fill_disable --out $(FD_CMP_BENCH)
	sed 's|build/low_power/src/|build/fill_disable/src/|g' $(WAKEUP_JSON) > $(FD_CMP_WAKEUP)
	! grep -q 'build/low_power' $(FD_CMP_WAKEUP)

# BINARIES
# The rules of the 1.3 comparison build them, here in this folder, with
# the sides and run lists of this file given on their command line.
fd_cmp_build = $(MAKE) --no-print-directory -k -j $(FD_CMP_BUILD_JOBS) cmp-binaries CMP_BUILD="$(1)" \
    CMP_DIR=$(FD_CMP_DIR) CMP_THREADS=$(FD_CMP_THREADS) CMP_MODELS="$(SIM_MODELS)" \
    $(foreach side,$(FD_CMP_SIDES),cmp_rtl.$(side)=$(fd_cmp_rtl.$(side)) cmp_tree.$(side)=$(fd_cmp_tree.$(side))) \
    cmp_runs.bench=$(FD_CMP_BENCH) cmp_runs.wakeup=$(FD_CMP_WAKEUP)

# COMPARISON RUNS
fd_cmp_run = python3 scripts/port_compare.py run --out $(1) --period-from $(FD_JSON) \
    $(foreach list,$(2),--list $(list)=$(fd_cmp_list.$(list))) \
    $(foreach side,$(3),--side $(side) $(FD_CMP_DIR)/$(side) $(fd_cmp_tree.$(side))) \
    --timeout $(FD_CMP_TIMEOUT) --jobs $(FD_CMP_JOBS)

.PHONY: fd-compare fd-compare-regress fd-compare-selftest
fd-compare: fd-compare-lists
	$(call fd_cmp_build,2.2/bench 2.3/bench 2.2/wakeup 2.3/wakeup)
	$(call fd_cmp_run,$(FD_CMP_DIR)/runs,bench wakeup,2.2 2.3)

# Every run that takes a seed, over seeds 1 to FD_CMP_SEEDS: 300 seeds of
# the ten such runs give the 3,000 seeded runs of the earlier comparisons.
fd-compare-regress: fd-compare-lists
	$(call fd_cmp_build,2.2/bench 2.3/bench)
	$(call fd_cmp_run,$(FD_CMP_DIR)/regress,bench,2.2 2.3) --seeds $(FD_CMP_SEEDS)

# SELF-TEST
# fill_on resets fill_disable to 1, and no_fill inverts it in the fill
# term, so that no hole is filled while it is 0. Against 2.2 each must show
# as a difference at an edge, not as a failed run, and no_fill already in
# the workload. Two stand-ins for the bench binary, run on both sides, must
# fail: one whose bench fails behind identical ports, and one that never
# ends. The list filter must take the fill_disable tests out of a run that
# has others and drop a run that has no other.
FD_CMP_SELFTEST := $(FD_CMP_DIR)/selftest

fd_mutant_file.fill_on := register_file.sv
fd_mutant_edit.fill_on := s/cfg_fill_disable <= 1'b0;/cfg_fill_disable <= 1'b1;/
fd_mutant_file.no_fill := drain_fill.sv
fd_mutant_edit.no_fill := s/&& !cfg_fill_disable;/\&\& cfg_fill_disable;/

$(FD_CMP_DIR)/%/src/applied.txt: $$(FD_SRC)/applied.txt
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(FD_SRC)/rtl $(@D)/
	sed -i "$(fd_mutant_edit.$*)" $(@D)/rtl/$(fd_mutant_file.$*)
	test "$$(diff $(FD_SRC)/rtl/$(fd_mutant_file.$*) $(@D)/rtl/$(fd_mutant_file.$*) | grep -c '^>')" -eq 1
	sed 's|build/fill_disable/src/rtl/|$(@D)/rtl/|' $(FD_JSON) > $(FD_CMP_DIR)/$*/design.json
	diff $(FD_SRC)/rtl/$(fd_mutant_file.$*) $(@D)/rtl/$(fd_mutant_file.$*) > $@; test $$? -eq 1

define fd_cmp_expect_different
	$(call fd_cmp_run,$(FD_CMP_SELFTEST)/$(1),bench,2.2 $(1)) > $(FD_CMP_SELFTEST)/$(1).txt; \
	    status=$$?; cat $(FD_CMP_SELFTEST)/$(1).txt; test $$status -eq 1
	grep -q '^DIFFERENT bench $(2).*: \(clk\|ring\) edge [0-9]* at [0-9.]* ns: ' $(FD_CMP_SELFTEST)/$(1).txt
	! grep -q '^FAIL' $(FD_CMP_SELFTEST)/$(1).txt
endef

fd-compare-selftest: fd-compare-lists $(FD_CMP_DIR)/fill_on/src/applied.txt $(FD_CMP_DIR)/no_fill/src/applied.txt
	$(call fd_cmp_build,2.2/bench fill_on/bench no_fill/bench)
	@rm -rf $(FD_CMP_SELFTEST)
	@mkdir -p $(FD_CMP_SELFTEST)
	$(call fd_cmp_expect_different,fill_on,)
	$(call fd_cmp_expect_different,no_fill,workload )
	@mkdir -p $(FD_CMP_SELFTEST)/failing/bench $(FD_CMP_SELFTEST)/hanging/bench
	printf '{"bench": {"top": "%s", "files": [], "plusargs": ["+test=registers"]}}\n' $(fd_cmp_top) \
	    > $(FD_CMP_SELFTEST)/one_run.json
	printf '%s\n' '#!/bin/sh' 'for argument; do case $$argument in +port_trace=*) trace=$${argument#*=} ;; esac; done' \
	    'printf "END clk 1 8.700 0\nEND ring 1 20.000 0\n" > "$$trace"' 'echo "ERROR stand-in bench"' 'echo "BENCH FAIL"' \
	    > $(FD_CMP_SELFTEST)/failing/bench/$(fd_cmp_top)
	printf '%s\n' '#!/bin/sh' 'exec sleep 600' > $(FD_CMP_SELFTEST)/hanging/bench/$(fd_cmp_top)
	chmod +x $(FD_CMP_SELFTEST)/failing/bench/$(fd_cmp_top) $(FD_CMP_SELFTEST)/hanging/bench/$(fd_cmp_top)
	for stand_in in failing hanging; do \
	    python3 scripts/port_compare.py run --out $(FD_CMP_SELFTEST)/$$stand_in --list bench=$(FD_CMP_SELFTEST)/one_run.json \
	        --side 2.2 $(FD_CMP_SELFTEST)/$$stand_in $(LP_SRC) --side 2.3 $(FD_CMP_SELFTEST)/$$stand_in $(FD_SRC) \
	        --period-from $(FD_JSON) --timeout 5 > $(FD_CMP_SELFTEST)/$$stand_in.txt; \
	    status=$$?; cat $(FD_CMP_SELFTEST)/$$stand_in.txt; test $$status -eq 1 || exit 1; \
	done
	grep -q '^FAIL .*: ports identical, but bench on 2.2: ERROR stand-in bench' $(FD_CMP_SELFTEST)/failing.txt
	grep -q '^FAIL .*: no complete port trace on 2.2, 2.3; bench on 2.2: timeout' $(FD_CMP_SELFTEST)/hanging.txt
	printf '{"bench": {"plusargs": ["%s", "%s", "%s"]}}\n' '+test=fill_disable_toggle +cases=cases' \
	    '+test=registers,fill_disable_readback +seed=2 +cases=cases' '+test=workload +cases=cases' \
	    > $(FD_CMP_SELFTEST)/list.json
	python3 scripts/drop_tests.py $(FD_CMP_SELFTEST)/list.json --prefix fill_disable --out $(FD_CMP_SELFTEST)/kept.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(FD_CMP_SELFTEST)/kept.json > $(FD_CMP_SELFTEST)/kept.txt
	printf '%s\n' '+test=registers +seed=2 +cases=cases' '+test=workload +cases=cases' | diff - $(FD_CMP_SELFTEST)/kept.txt
	@echo "2.2 and 2.3 port comparison self-test passed"

fd_cmp_top = $(shell python3 scripts/port_compare.py sources top --rtl $(FD_JSON) --runs $(FD_JSON))
