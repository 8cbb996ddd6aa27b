# DRAIN AND SURVIVOR INVARIANTS
# A bank's read_stage2 implies its entry_reading or entry_waiting, and a
# waiting entry implies alloc_active or a center pixel in the fill, outside
# halt. So neither the read_stage2 nor the entry_waiting term of the drain's
# busy ever decides the unit gate. The survivor checkers hold the rules that
# make the other mutant survivors of release 2.1 equivalent: a row's last
# clear in queue entry 3, no port A request in the sweep or after the first
# cycle of halt, halt held until a core reset, an empty point unit from the
# second edge of halt, and two clk edges inside every core reset after the
# pin's release. The checkers are bound into their modules and go with the
# 2.0 bench and the wake-up bench, built by the simulator rule of sign-off
# in a folder of their own. Each run adds its counts to a file, since a line
# after the bench's verdict would fail the run.
LP_INVARIANT_DIR      ?= build/lp_invariant
LP_INVARIANT_CHECKER  := rev/low_power/tb/drain_invariant.sv
LP_SURVIVOR_CHECKER   := rev/low_power/tb/survivor_invariant.sv
LP_INVARIANT_CHECKERS := $(LP_INVARIANT_CHECKER) $(LP_SURVIVOR_CHECKER)
LP_INVARIANT_THREADS  ?= 4
LP_INVARIANT_SEEDS    ?= 300
LP_INVARIANT_JOBS     ?= 4
LP_INVARIANT_TIMEOUT  ?= 300

invariant_bench.bench   =
invariant_bench.wakeup  = $(WAKEUP_JSON)
invariant_counts.bench  = $(LP_INVARIANT_DIR)/bench/counts
invariant_counts.wakeup = $(LP_INVARIANT_DIR)/wakeup/counts

# The 2.0 design file with a bench (its own when none is given), the checkers
# added to the bench's files and, where a folder is given, a counts file for
# each run. Arguments: bench file, counts folder, output.
define invariant_design
	@mkdir -p $(dir $(3))
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    bench = json.load(open(sys.argv[2])) if sys.argv[2] else design["bench"]; \
	    bench["files"] = bench["files"] + sys.argv[3].split(); \
	    counts = sys.argv[4]; \
	    bench["plusargs"] = [f"{entry} +invariant_counts={counts}/{index}.txt" if counts else entry \
	                         for index, entry in enumerate(bench["plusargs"])]; \
	    design["bench"] = bench; \
	    json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	    $(LP_JSON) "$(1)" "$(LP_INVARIANT_CHECKERS)" "$(2)" $(3)
endef

$(LP_INVARIANT_DIR)/bench/design.json $(LP_INVARIANT_DIR)/wakeup/design.json: \
    $(LP_INVARIANT_DIR)/%/design.json: $$(LP_JSON) $$(invariant_bench.$$*) $(LP_INVARIANT_CHECKERS)
	$(call invariant_design,$(invariant_bench.$*),$(invariant_counts.$*),$@)

$(LP_INVARIANT_DIR)/regress/design.json: $$(LP_JSON) $(LP_INVARIANT_CHECKERS)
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
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,queue)) 0 0 0 0 0; \
	    echo "$$bench last clear: $$1 of $$((4 * entries)) queues counted, $$2 drain edges, $$3 last clears," \
	        "another tag at the odd entry on $$4 edges, outside entry 3 on $$5" | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq $$((4 * entries)) ] && [ "$$3" -gt 0 ] && [ "$$5" -eq 0 ] || status=1; \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,request)) 0 0 0 0 0 0; \
	    echo "$$bench port A request: $$1 of $$((4 * entries)) ports counted, $$2 edges, sweep on $$3, halt on $$4," \
	        "a request in the first cycle of halt on $$5, a request in the sweep or later in halt on $$6" \
	        | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq $$((4 * entries)) ] && [ "$$3" -gt 0 ] && [ "$$4" -gt 0 ] && [ "$$6" -eq 0 ] || status=1; \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,halt)) 0 0 0 0 0; \
	    echo "$$bench halt held: $$1 of $$entries runs counted, $$2 edges, halt on $$3, $$4 halts, $$5 falls" \
	        "without a core reset" | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq "$$entries" ] && [ "$$4" -gt 0 ] && [ "$$5" -eq 0 ] || status=1; \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,point)) 0 0 0 0 0 0 0 0; \
	    echo "$$bench point unit under halt: $$1 of $$entries runs counted, $$2 edges, $$3 after the first edge of" \
	        "halt, $$4 halts, $$5 begun busy, $$6 begun with a skid entry, $$7 point clock edges under halt," \
	        "busy after the first edge on $$8" | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq "$$entries" ] && [ "$$3" -gt 0 ] && [ "$$8" -eq 0 ] || status=1; \
	    set -- $$($(call invariant_sums,$(LP_INVARIANT_DIR)/$$bench/counts,reset)) 0 0 0 0 0 0; \
	    echo "$$bench core reset: $$1 of $$entries runs counted, $$2 core resets, $$3 clk edges inside them," \
	        "$$4 after the pin's release, $$5 with scan_mode high, $$6 faults" | tee -a $(LP_INVARIANT_DIR)/$$bench/counts.txt; \
	    [ "$$1" -eq "$$entries" ] && [ "$$2" -gt 0 ] && [ "$$6" -eq 0 ] || status=1; \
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
# Each checker must fail a run of the wake-up bench on its own message, and
# pass it on the 2.0 RTL. The read_stage2 checker is given a copy of
# drain_engine.sv whose entries stop reading on read_stage1, an edge early.
# The waiting checker is given a copy of itself without the fill's center,
# since no small change of the RTL breaks that invariant alone and leaves
# the drain working. The survivor checkers are given a clear queue that
# starts at entry 1, a BIST controller that drops halt when it is done, the
# point output with mutant #102 of the 2.1 default draw, a reset
# synchronizer that releases one edge after the pin, and a sweep whose count
# resets to 239, which raises sweep_done's input in the reset. No small
# change of the RTL makes the splat engine or the drain request a read after
# the first cycle of halt, so the port A checker is given a copy of the
# checkers that refuses a request in that cycle as well. It fails on the one
# such request of the bist_closed run, the only run with a halt. The wake-up
# bench builds in seconds, where the 2.0 bench takes minutes.
LP_INVARIANT_SELFTEST := $(LP_INVARIANT_DIR)/selftest

# A copy of one source file with a sed script applied, which must change the
# given number of lines, in a design file of its own, and a run that must
# fail on the checker's message. Arguments: case, source file, sed script,
# lines changed, run filter, message.
define invariant_case
	@mkdir -p $(LP_INVARIANT_SELFTEST)/$(1)
	sed $(3) $(2) > $(LP_INVARIANT_SELFTEST)/$(1)/$(notdir $(2))
	test "$$(diff $(2) $(LP_INVARIANT_SELFTEST)/$(1)/$(notdir $(2)) | grep -c '^>')" -eq $(4)
	sed 's|"$(2)"|"$(LP_INVARIANT_SELFTEST)/$(1)/$(notdir $(2))"|' \
	    $(LP_INVARIANT_SELFTEST)/good/design.json > $(LP_INVARIANT_SELFTEST)/$(1)/design.json
	grep -q '"$(LP_INVARIANT_SELFTEST)/$(1)/$(notdir $(2))"' $(LP_INVARIANT_SELFTEST)/$(1)/design.json
	! $(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/$(1)/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/$(1) SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=$(strip $(5))
	grep -q $(6) $(LP_INVARIANT_SELFTEST)/$(1)/verilator/$(strip $(5)),*.log
endef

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
	$(call invariant_case,queue_start,$(LP_SRC)/rtl/drain_clear_queue.sv,\
	    's/^\( *queue_\(head\|tail\) *<= \).0;$$/\11;/',2,\
	    test=idle,'^ERROR .* clear queue invariant: a row.s last clear in entry [0-2]')
	$(call invariant_case,first_cycle,$(LP_SURVIVOR_CHECKER),'/end else if (halt && halt_before)/s/ && halt_before//',1,\
	    test=bist_closed,'^ERROR .* bank port invariant: read requested after the first cycle of halt')
	$(call invariant_case,halt_drop,$(LP_SRC)/rtl/mbist_controller.sv,\
	    's/^\( *\)state  *<= DONE;$$/\1state <= IDLE; traffic_halt <= 1'"'"'b0; bist_enable <= 1'"'"'b0;/',1,\
	    test=bist_closed,'^ERROR .* halt invariant: halt fell without a core reset')
	$(call invariant_case,skid_halt,$(LP_SRC)/rtl/point_output.sv,'/end else if (halt) begin/{n;n;s/1.b0;$$/1;/}',1,\
	    test=bist_closed,'^ERROR .* point invariant: point unit busy after the first edge of halt .skid 1')
	$(call invariant_case,short_reset,$(LP_SRC)/rtl/reset_sync.sv,'s/stage2 <= stage1;/stage2 <= 1;/',1,\
	    test=idle,'^ERROR .* reset invariant: core reset released 1 clk edges after rst_n')
	$(call invariant_case,sweep_start,$(LP_SRC)/rtl/window_sweep.sv,'s/sweep_count <= .0;/sweep_count <= 239;/',1,\
	    test=idle,'^ERROR .* reset invariant: halt 0. sweep_done input 1. fetch_data input 0 at a clk edge after rst_n.s')
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/good/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/good SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=test=idle
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_INVARIANT_SELFTEST)/good/design.json \
	    SIM_DIR=$(LP_INVARIANT_SELFTEST)/good SIM_THREADS=$(LP_INVARIANT_THREADS) SIM_FILTER=test=bist_closed
	@echo "invariant self-test passed"
