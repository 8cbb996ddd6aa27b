# RESET CROSSINGS OF RELEASE 2.4
# An own bench reaches into the block to let a reset reach some flops of a
# ring FIFO or a ray RAM port before others, which a zero-delay run cannot
# show by itself. Every test must pass on the 2.4 RTL. The self-test runs
# the same bench on the 2.3 RTL, where each test must fail on the hazard
# that it models.
RP_CROSSING_DIR      = $(RP_DIR)/crossing
RP_CROSSING_BENCH   := rev/repair/tb/reset_crossing_tb.sv
RP_CROSSING_TOP     := reset_crossing_tb
RP_CROSSING_TESTS   := request_fifo answer_fifo ray_write
RP_CROSSING_SEEDS   ?= 1 2 3 4 5 6 7 8
RP_CROSSING_THREADS ?= 4
RP_CROSSING_TIMEOUT ?= 300

# SOURCES
# Both sides take the file list of the 2.4 design file, each from its own
# tree, with that tree's ring agent. The variables of the releases are read
# when used, because this file is read before repair.mk.
rp_crossing_names   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RP_JSON)"))["files"]))')
rp_crossing_tree.2.4 = $(RP_SRC)
rp_crossing_tree.2.3 = $(RP_BEFORE_SRC)
rp_crossing_files    = $(patsubst build/repair/src/%,$(rp_crossing_tree.$(1))/%,$(rp_crossing_names)) \
    $(rp_crossing_tree.$(1))/tb/ring_agent.sv
rp_crossing_period   = $(shell python3 -c 'import json; print(json.load(open("$(RP_JSON)"))["clocks"][0]["period_ns"])')

# BINARIES
# A second make builds each one, with its file list on the command line,
# so that its rule is made after the trees' variables are known.
ifneq ($(RP_CROSSING_BINARY),)
$(RP_CROSSING_BINARY): $(RP_CROSSING_BENCH) $(RP_CROSSING_FILES) $(RP_CROSSING_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --x-initial unique --x-assign unique -j $(RP_CROSSING_THREADS) -Wno-fatal -DFUNCTIONAL \
	    --top-module $(RP_CROSSING_TOP) --Mdir $(@D)/obj -o ../$(@F) \
	    $(RP_CROSSING_MODELS) $(RP_CROSSING_FILES) $(RP_CROSSING_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; rm -f $@; exit 1; }
endif

rp_crossing_build = $(MAKE) --no-print-directory $(RP_CROSSING_DIR)/$(1)/$(RP_CROSSING_TOP) \
    RP_CROSSING_BINARY=$(RP_CROSSING_DIR)/$(1)/$(RP_CROSSING_TOP) \
    RP_CROSSING_FILES="$(call rp_crossing_files,$(1))" RP_CROSSING_MODELS="$(SIM_MODELS)"

# RUNS
# One run per test and seed. A run passes on exit 0 with BENCH PASS as its
# last line, the simulator's own "- " lines aside, and fails on a BENCH FAIL
# line. Any other end (a crash, a timeout) is a broken run. Arguments: side,
# then the verdict every run must reach.
rp_crossing_expect.request_fifo := after the ring reset
rp_crossing_expect.answer_fifo  := framer took answer
rp_crossing_expect.ray_write    := grid entry [0-9]* reads

define rp_crossing_runs
	@status=0; \
	folder=$(RP_CROSSING_DIR)/$(1); \
	printf '%-8s %8s  %s\n' result seconds run > $$folder/summary.txt; \
	$(foreach test,$(RP_CROSSING_TESTS),expect_$(test)='$(rp_crossing_expect.$(test))';) \
	for test in $(RP_CROSSING_TESTS); do \
	  eval "expect=\$$expect_$$test"; \
	  for seed in $(RP_CROSSING_SEEDS); do \
	    log=$$folder/test=$$test,seed=$$seed.log; \
	    start=$$(date +%s.%N); \
	    timeout $(RP_CROSSING_TIMEOUT) $$folder/$(RP_CROSSING_TOP) +test=$$test +seed=$$seed \
	        +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet +period_ns=$(rp_crossing_period) \
	        > $$log 2>&1; rc=$$?; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
	    elif grep -q '^BENCH FAIL' $$log; then result=FAIL; \
	    else result=BROKEN; fi; \
	    seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	    printf '%-8s %8.2f  %s,seed=%s\n' $$result $$seconds $$test $$seed | tee -a $$folder/summary.txt; \
	    if [ $(2) = FAIL ]; then \
	      grep -E '^ERROR' $$log | head -n 2; \
	      [ $$result = FAIL ] && grep -q "^ERROR .*$$expect" $$log \
	        || { echo "  expected a failure with '$$expect'"; status=1; }; \
	    else \
	      [ $$result = PASS ] || { grep -E 'BENCH FAIL|ERROR|error' $$log | head -n 5; status=1; }; \
	    fi; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: rp-crossing rp-crossing-selftest
rp-crossing: rp-sources
	$(call rp_crossing_build,2.4)
	$(call rp_crossing_runs,2.4,PASS)

# Every run on the 2.3 RTL must fail, each with the error of its own test.
rp-crossing-selftest: rp-before-sources
	$(call rp_crossing_build,2.3)
	$(call rp_crossing_runs,2.3,FAIL)
	@echo "reset crossing self-test passed"
