# DRAIN INVARIANTS
# A bank's read_stage2 implies its entry_reading or entry_waiting, and a
# waiting entry implies alloc_active or a center pixel in the fill, outside
# halt. So neither the read_stage2 nor the entry_waiting term of the drain's
# busy ever decides the unit gate. The checkers are bound into drain_engine
# and window_unit and go with the 2.0 bench and the wake-up bench, built by
# the simulator rule of sign-off in a folder of their own. Each run adds its
# counts to a file, since a line after the bench's verdict would fail the
# run.
LP_INVARIANT_DIR     ?= build/lp_invariant
LP_INVARIANT_CHECKER := rev/low_power/tb/drain_invariant.sv
LP_INVARIANT_THREADS ?= 4
LP_INVARIANT_SEEDS   ?= 300
LP_INVARIANT_JOBS    ?= 4
LP_INVARIANT_TIMEOUT ?= 300

invariant_bench.bench   =
invariant_bench.wakeup  = $(WAKEUP_JSON)
invariant_counts.bench  = $(LP_INVARIANT_DIR)/bench/counts
invariant_counts.wakeup = $(LP_INVARIANT_DIR)/wakeup/counts

# The 2.0 design file with a bench (its own when none is given), the checker
# added to the bench's files and, where a folder is given, a counts file for
# each run. Arguments: bench file, counts folder, output.
define invariant_design
	@mkdir -p $(dir $(3))
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    bench = json.load(open(sys.argv[2])) if sys.argv[2] else design["bench"]; \
	    bench["files"] = bench["files"] + [sys.argv[3]]; \
	    counts = sys.argv[4]; \
	    bench["plusargs"] = [f"{entry} +drain_counts={counts}/{index}.txt" if counts else entry \
	                         for index, entry in enumerate(bench["plusargs"])]; \
	    design["bench"] = bench; \
	    json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	    $(LP_JSON) "$(1)" $(LP_INVARIANT_CHECKER) "$(2)" $(3)
endef

$(LP_INVARIANT_DIR)/bench/design.json $(LP_INVARIANT_DIR)/wakeup/design.json: \
    $(LP_INVARIANT_DIR)/%/design.json: $$(LP_JSON) $$(invariant_bench.$$*) $(LP_INVARIANT_CHECKER)
	$(call invariant_design,$(invariant_bench.$*),$(invariant_counts.$*),$@)

$(LP_INVARIANT_DIR)/regress/design.json: $$(LP_JSON) $(LP_INVARIANT_CHECKER)
	$(call invariant_design,,,$@)

# Sums over the counts files of a folder, for the lines of one checker:
# runs, then each field in turn.
define invariant_sums
cat $(1)/*.txt 2>/dev/null | awk '$$1 == "$(2)" { runs++; for (i = 2; i <= NF; i++) sum[i] += $$i; fields = NF } \
    END { printf "%d", runs; for (i = 2; i <= fields; i++) printf " %d", sum[i]; printf "\n" }'
endef

.PHONY: lp-invariant lp-invariant-regress lp-invariant-selftest

# Every entry of both benches. A run that wrote no counts ended before its
# final blocks and fails here too.
lp-invariant: lp-sources $(LP_INVARIANT_DIR)/bench/design.json $(LP_INVARIANT_DIR)/wakeup/design.json
	@status=0; \
	for bench in bench wakeup; do \
	    rm -rf $(LP_INVARIANT_DIR)/$$bench/counts; \
	    mkdir -p $(LP_INVARIANT_DIR)/$$bench/counts; \
	    $(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_DIR)/$$bench/design.json \
	        SIM_DIR=$(LP_INVARIANT_DIR)/$$bench SIM_THREADS=$(LP_INVARIANT_THREADS) || status=1; \
	    entries=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	        $(LP_INVARIANT_DIR)/$$bench/design.json); \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,stage2)) 0 0 0 0 0 0; \
	    echo "$$bench read_stage2: $$1 of $$entries runs counted, $$2 drain edges, read_stage2 on $$3 bank edges," \
	        "entry_reading on $$4, entry_waiting alone on $$5, neither on $$6" | tee $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq "$$entries" ] && [ "$$3" -gt 0 ] && [ "$$6" -eq 0 ] || status=1; \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,waiting)) 0 0 0 0 0 0 0; \
	    echo "$$bench entry_waiting: $$1 of $$entries runs counted, $$2 edges, an entry waiting on $$3," \
	        "alloc_active on $$4, the fill's center alone on $$5, halt alone on $$6, none on $$7" \
	        | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq "$$entries" ] && [ "$$5" -gt 0 ] && [ "$$7" -eq 0 ] || status=1; \
	done; \
	exit $$status

# SEED REGRESSION
# The randomized runs of the 2.0 bench over seeds 1 to LP_INVARIANT_SEEDS,
# by the regression's own runner, which fails a run on any ERROR line. The
# runner takes the binary of lp-invariant, which differs from a build of
# this list only in the run list.
lp-invariant-regress: lp-sources $(LP_INVARIANT_DIR)/bench/design.json $(LP_INVARIANT_DIR)/regress/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(LP_INVARIANT_DIR)/bench/design.json SIM_DIR=$(LP_INVARIANT_DIR)/bench \
	    SIM_THREADS=$(LP_INVARIANT_THREADS) $(LP_INVARIANT_DIR)/bench/verilator/$(cmp_binary_top)
	@mkdir -p $(LP_INVARIANT_DIR)/regress/2.0
	ln -sfn ../../bench/verilator $(LP_INVARIANT_DIR)/regress/2.0/verilator
	python3 scripts/regress.py run --out $(LP_INVARIANT_DIR)/regress --seeds $(LP_INVARIANT_SEEDS) \
	    --jobs $(LP_INVARIANT_JOBS) --timeout $(LP_INVARIANT_TIMEOUT) 2.0=$(LP_INVARIANT_DIR)/regress/design.json

# SELF-TEST
# Each checker must fail the idle run of the wake-up bench on its own
# message, and pass it on the 2.0 RTL. The read_stage2 checker is given a
# copy of drain_engine.sv whose entries stop reading on read_stage1, an edge
# early. The waiting checker is given a copy of itself without the fill's
# center, since no small change of the RTL breaks that invariant alone and
# leaves the drain working. The wake-up bench builds in seconds, where the
# 2.0 bench takes minutes.
LP_INVARIANT_SELFTEST := $(LP_INVARIANT_DIR)/selftest

lp-invariant-selftest: lp-sources
	@rm -rf $(LP_INVARIANT_SELFTEST)
	$(call invariant_design,$(WAKEUP_JSON),,$(LP_INVARIANT_SELFTEST)/good/design.json)
	@mkdir -p $(LP_INVARIANT_SELFTEST)/early $(LP_INVARIANT_SELFTEST)/no_center
	sed 's/^\( *end else if (\)read_stage3\(\[bank\]) begin\)$$/\1read_stage1\2/' $(LP_SRC)/rtl/drain_engine.sv \
	    > $(LP_INVARIANT_SELFTEST)/early/drain_engine.sv
	test "$$(diff $(LP_SRC)/rtl/drain_engine.sv $(LP_INVARIANT_SELFTEST)/early/drain_engine.sv | grep -c '^>')" -eq 1
	sed 's|"$(LP_SRC)/rtl/drain_engine.sv"|"$(LP_INVARIANT_SELFTEST)/early/drain_engine.sv"|' \
	    $(LP_INVARIANT_SELFTEST)/good/design.json > $(LP_INVARIANT_SELFTEST)/early/design.json
	grep -q '"$(LP_INVARIANT_SELFTEST)/early/drain_engine.sv"' $(LP_INVARIANT_SELFTEST)/early/design.json
	sed 's/^\( *end else if (\)center_valid\() begin\)$$/\11'"'"'b0\2/' $(LP_INVARIANT_CHECKER) \
	    > $(LP_INVARIANT_SELFTEST)/no_center/$(notdir $(LP_INVARIANT_CHECKER))
	test "$$(diff $(LP_INVARIANT_CHECKER) $(LP_INVARIANT_SELFTEST)/no_center/$(notdir $(LP_INVARIANT_CHECKER)) | grep -c '^>')" -eq 1
	sed 's|"$(LP_INVARIANT_CHECKER)"|"$(LP_INVARIANT_SELFTEST)/no_center/$(notdir $(LP_INVARIANT_CHECKER))"|' \
	    $(LP_INVARIANT_SELFTEST)/good/design.json > $(LP_INVARIANT_SELFTEST)/no_center/design.json
	grep -q '"$(LP_INVARIANT_SELFTEST)/no_center/' $(LP_INVARIANT_SELFTEST)/no_center/design.json
	! $(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/early/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/early SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=test=idle
	grep -q '^ERROR .* drain invariant: bank [0-3] read_stage2 set with entry_reading and entry_waiting low' \
	    $(LP_INVARIANT_SELFTEST)/early/verilator/test=idle,*.log
	! $(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/no_center/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/no_center SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=test=idle
	grep -q '^ERROR .* drain invariant: entry_waiting [01]* with alloc_active and the fill.s center low' \
	    $(LP_INVARIANT_SELFTEST)/no_center/verilator/test=idle,*.log
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/good/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/good SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=test=idle
	@echo "drain invariant self-test passed"
