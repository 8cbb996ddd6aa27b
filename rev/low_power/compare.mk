# PORT COMPARISON OF RELEASES 1.3 AND 2.0
# Each run of a list goes once on the 1.3 RTL and once on the 2.0 RTL, with
# the port trace bound into the block, and the two traces must agree on
# every edge. The bench, the model and the cases are those of 1.3.
CMP_DIR          := build/low_power/compare
CMP_THREADS      ?= 2
CMP_JOBS         ?= 6
CMP_TIMEOUT      ?= 900
CMP_SEEDS        ?= 300
CMP_REGRESS_JOBS ?= 8
CMP_BUILD_JOBS   ?= 2
CMP_TRACE        := rev/low_power/port_trace.sv
WAKEUP_JSON      := rev/low_power/tb/wakeup.json
WAKEUP_DIR       := build/low_power/wakeup

# RTL AND RUN LISTS
# The late side is a copy of the 2.0 tree with one gate opened an edge late.
# The variables of the two releases are read when used, because this file
# is read before theirs.
cmp_rtl.1.3      = $(RS_JSON)
cmp_tree.1.3     = $(RS_SRC)
cmp_rtl.2.0      = $(LP_JSON)
cmp_tree.2.0     = $(LP_SRC)
cmp_rtl.late     = $(LP_JSON)
cmp_tree.late   := $(CMP_DIR)/late/src
cmp_runs.bench   = $(LP_JSON)
cmp_runs.wakeup := $(WAKEUP_JSON)

cmp_query = $(shell python3 scripts/port_compare.py sources $(1) --rtl $(cmp_rtl.$(2)) \
    --runs $(cmp_runs.$(3)) --tree $(cmp_tree.$(2)))

# BINARIES
# They are built by a second make, once the patched trees exist, so that
# the file lists are read only where they are needed. That make is given the
# variables of the other files on its command line, because its rules are
# made before it reads them.
ifneq ($(CMP_BUILD),)
define cmp_binary_rule
cmp_binary.$(1).$(2) := $(CMP_DIR)/$(1)/$(2)/$(call cmp_query,top,$(1),$(2))
cmp_files.$(1).$(2)  := $(call cmp_query,files,$(1),$(2))

$$(cmp_binary.$(1).$(2)): $$(cmp_files.$(1).$(2)) $(CMP_TRACE) $(CMP_MODELS) $(cmp_rtl.$(1))
	@mkdir -p $$(@D)
	verilator --binary --timing --x-initial unique --x-assign unique -j $(CMP_THREADS) -Wno-fatal -DFUNCTIONAL \
	    --top-module $$(@F) --Mdir $$(@D)/obj -o ../$$(@F) $(CMP_MODELS) $$(cmp_files.$(1).$(2)) $(CMP_TRACE) \
	    > $$(@D)/build.log 2>&1 || { tail -n 20 $$(@D)/build.log; rm -f $$@; exit 1; }
endef
$(foreach binary,$(CMP_BUILD),$(eval $(call cmp_binary_rule,$(firstword $(subst /, ,$(binary))),$(lastword $(subst /, ,$(binary))))))

.PHONY: cmp-binaries
cmp-binaries: $(foreach binary,$(CMP_BUILD),$(cmp_binary.$(subst /,.,$(binary))))
endif

# CMP_BUILD_JOBS builds at a time. A binary that fails to build is removed, so that
# its runs fail instead of running an old build.
cmp_build = $(MAKE) --no-print-directory rs-sources lp-sources $(if $(filter late/%,$(1)),lp-late-sources) && \
    $(MAKE) --no-print-directory -k -j $(CMP_BUILD_JOBS) cmp-binaries CMP_BUILD="$(1)" CMP_MODELS="$(SIM_MODELS)" \
        $(foreach side,1.3 2.0 late,cmp_rtl.$(side)=$(cmp_rtl.$(side)) cmp_tree.$(side)=$(cmp_tree.$(side))) \
        cmp_runs.bench=$(cmp_runs.bench)

# LATE GATE
# The gate's enable goes through one more register, so that the gate opens
# an edge late and closes an edge late. With the 2.0 patch this is the point
# path's unit gate. Before it, the point output register's leaf gate in 1.3
# stands in for it.
define late_gate
	enable=$$(sed -n '/\<$(2) *(/,/);/ s/^.*\.enable *(\(.*\)).*$$/\1/p' $(1)); \
	test -n "$$enable" || { echo "no enable on $(2) in $(1)"; exit 1; }; \
	sed -i -e '0,/^);/ s/^);/);\n\n    logic late_enable;/' \
	    -e '/\<$(2) *(/,/);/ s/\.enable *(.*)/.enable (late_enable)/' \
	    -e "s/^endmodule/    always_ff @(posedge clk) late_enable <= $$enable;\n\nendmodule/" $(1); \
	echo "$(2) in $(1) opens on late_enable, which follows $$enable"
endef

.PHONY: lp-late-sources
lp-late-sources: $(cmp_tree.late)/applied.txt

$(cmp_tree.late)/applied.txt: $$(LP_SRC)/applied.txt
	@rm -rf $(cmp_tree.late)
	@mkdir -p $(dir $(cmp_tree.late))
	cp -r $(LP_SRC) $(cmp_tree.late)
	@if grep -q '\<u_point_gate *(' $(cmp_tree.late)/rtl/glasseye_ldc.sv; then \
	    $(call late_gate,$(cmp_tree.late)/rtl/glasseye_ldc.sv,u_point_gate); \
	else \
	    $(call late_gate,$(cmp_tree.late)/rtl/point_output.sv,u_output_gate); \
	fi | tee $(cmp_tree.late)/late.txt
	@grep -q late_enable $(cmp_tree.late)/late.txt || { rm -rf $(cmp_tree.late); exit 1; }

# COMPARISON RUNS
# Each run prints IDENTICAL, or the first edge at which the ports differ.
# A run whose bench fails, whose trace has no end or whose log is missing
# fails the comparison too.
cmp_run = python3 scripts/port_compare.py run --out $(1) $(foreach list,$(2),--list $(list)=$(cmp_runs.$(list))) \
    $(foreach side,$(3),--side $(side) $(CMP_DIR)/$(side) $(cmp_tree.$(side))) --timeout $(CMP_TIMEOUT)

.PHONY: lp-compare lp-compare-regress lp-compare-selftest
lp-compare:
	$(call cmp_build,1.3/bench 2.0/bench 1.3/wakeup 2.0/wakeup)
	$(call cmp_run,$(CMP_DIR)/runs,bench wakeup,1.3 2.0) --jobs $(CMP_JOBS)

# Every run that takes a seed, over seeds 1 to CMP_SEEDS
lp-compare-regress:
	$(call cmp_build,1.3/bench 2.0/bench)
	$(call cmp_run,$(CMP_DIR)/regress,bench,1.3 2.0) --jobs $(CMP_REGRESS_JOBS) --seeds $(CMP_SEEDS)

# SELF-TEST
# The late gate must show as a difference at an edge, not as a failed run.
# A binary that leaves no trace and a side without a binary must fail.
CMP_SELFTEST := $(CMP_DIR)/selftest

lp-compare-selftest:
	$(call cmp_build,1.3/bench late/bench)
	@rm -rf $(CMP_SELFTEST)
	@mkdir -p $(CMP_SELFTEST)/untraced/bench $(CMP_SELFTEST)/missing
	$(call cmp_run,$(CMP_SELFTEST)/late,bench,1.3 late) --jobs $(CMP_JOBS) > $(CMP_SELFTEST)/late.txt; \
	    status=$$?; cat $(CMP_SELFTEST)/late.txt; test $$status -eq 1
	grep -q '^DIFFERENT .*: clk edge [0-9]* at [0-9.]* ns: ' $(CMP_SELFTEST)/late.txt
	! grep -q '^FAIL' $(CMP_SELFTEST)/late.txt
	printf '#!/bin/sh\necho BENCH PASS\n' > $(CMP_SELFTEST)/untraced/bench/$(notdir $(cmp_binary_top))
	chmod +x $(CMP_SELFTEST)/untraced/bench/$(notdir $(cmp_binary_top))
	printf '{"bench": {"top": "%s", "files": [], "plusargs": ["+test=registers"]}}\n' $(cmp_binary_top) \
	    > $(CMP_SELFTEST)/one_run.json
	python3 scripts/port_compare.py run --out $(CMP_SELFTEST)/broken --list bench=$(CMP_SELFTEST)/one_run.json \
	    --side 1.3 $(CMP_DIR)/1.3 $(RS_SRC) --side untraced $(CMP_SELFTEST)/untraced $(LP_SRC) \
	    > $(CMP_SELFTEST)/untraced.txt; test $$? -eq 1
	grep -q '^FAIL .*no complete port trace on untraced' $(CMP_SELFTEST)/untraced.txt
	python3 scripts/port_compare.py run --out $(CMP_SELFTEST)/broken --list bench=$(CMP_SELFTEST)/one_run.json \
	    --side 1.3 $(CMP_DIR)/1.3 $(RS_SRC) --side missing $(CMP_SELFTEST)/missing $(LP_SRC) \
	    > $(CMP_SELFTEST)/missing.txt; test $$? -eq 1
	grep -q '^FAIL .*no complete port trace on missing; bench on missing: binary missing' $(CMP_SELFTEST)/missing.txt
	@echo "port comparison self-test passed"

cmp_binary_top = $(shell python3 -c 'import json; print(json.load(open("$(LP_JSON)"))["bench"]["top"])')

# WAKE-UP BENCH ALONE
# The bench runs on the 2.0 RTL by the simulator rule of sign-off, from a
# design.json that is the 2.0 one with the wake-up bench in place of the
# block's bench.
WAKEUP_DESIGN := $(WAKEUP_DIR)/design.json

$(WAKEUP_DESIGN): $$(LP_JSON) $(WAKEUP_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"] = json.load(open(sys.argv[2])); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(LP_JSON) $(WAKEUP_JSON) $@

.PHONY: lp-wakeup lp-wakeup-selftest
lp-wakeup: lp-sources $(WAKEUP_DESIGN)
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(WAKEUP_DESIGN) SIM_DIR=$(WAKEUP_DIR) SIM_THREADS=4

# One expected point changed must fail the idle run at that point
WAKEUP_BAD := $(WAKEUP_DIR)/bad_cases

lp-wakeup-selftest: lp-sources $(WAKEUP_DESIGN)
	$(MAKE) --no-print-directory $(WAKEUP_DIR)/verilator/wakeup_tb DESIGN_JSON=$(WAKEUP_DESIGN) SIM_DIR=$(WAKEUP_DIR) SIM_THREADS=4
	@rm -rf $(WAKEUP_BAD)
	@mkdir -p $(WAKEUP_BAD)
	cp -r $(LP_SRC)/tests/cases/workload $(WAKEUP_BAD)/
	awk 'NR == 1001 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } 1' \
	    $(LP_SRC)/tests/cases/workload/points.hex > $(WAKEUP_BAD)/workload/points.hex
	! cmp -s $(LP_SRC)/tests/cases/workload/points.hex $(WAKEUP_BAD)/workload/points.hex
	$(WAKEUP_DIR)/verilator/wakeup_tb +test=idle +cases=$(WAKEUP_BAD) +verilator+rand+reset+2 +verilator+seed+1 \
	    +verilator+quiet +period_ns=8.7 > $(WAKEUP_DIR)/bad_case.log 2>&1; \
	    python3 scripts/regress.py verdict $(WAKEUP_DIR)/bad_case.log --status $$? > $(WAKEUP_DIR)/bad_case.txt; \
	    status=$$?; cat $(WAKEUP_DIR)/bad_case.txt; test $$status -eq 1
	grep -q '^FAIL ERROR .* point 1000: got ' $(WAKEUP_DIR)/bad_case.txt
	@echo "wake-up bench self-test passed"
