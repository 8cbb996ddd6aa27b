# UNIT ENABLES ON RELEASE 1.3
# Each unit enable of release 2.0 is formed on the 1.3 RTL by a bound module, which fails a run when
# a register that its unit's gate would hold changes on an edge with the enable low. The bench is
# built in its own folder, so that the lp-sim and regression binaries are left alone.
LP_ENABLES_DIR       = $(LP_DIR)/enables
LP_ENABLES_JSON     := rev/low_power/enables.json
LP_ENABLES_SIM       = $(LP_ENABLES_DIR)/1.3
LP_ENABLES_THREADS  ?= 4
LP_ENABLES_SEEDS    ?= 300
LP_ENABLES_JOBS     ?= 4
LP_ENABLES_TIMEOUT  ?= 300

lp_enables_top    = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["bench"]["top"])')
lp_enables_binary = $(1)/verilator/$(call lp_enables_top,$(LP_ENABLES_JSON))

.PHONY: lp-enables lp-enables-build lp-enables-regress lp-enables-selftest

lp-enables-build: rs-sources
	@mkdir -p $(LP_ENABLES_SIM)
	$(MAKE) --no-print-directory DESIGN_JSON=$(LP_ENABLES_JSON) SIM_DIR=$(LP_ENABLES_SIM) \
	    SIM_THREADS=$(LP_ENABLES_THREADS) $(call lp_enables_binary,$(LP_ENABLES_SIM))

# RUNS
# Every run of the 1.3 list, judged as the seed regression judges a log, so that a line with ERROR
# fails the run even after BENCH PASS. Arguments: simulation folder, design file, filter. The count
# of failed runs is left in the folder's failed.txt.
define lp_enables_runs
	@python3 -c 'import json; [print(p) for p in json.load(open("$(2)"))["bench"]["plusargs"] if "$(3)" in p]' \
	    > $(1)/runs.txt
	@rm -f $(1)/*.shares
	@failed=0; \
	printf '%-8s %8s  %s\n' result seconds run > $(1)/summary.txt; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g; s/\//_/g'); \
	  seed=$$(echo " $$args" | sed -n 's/.* +seed=\([0-9]*\).*/\1/p'); \
	  seed=$${seed:-1}; \
	  start=$$(date +%s.%N); \
	  timeout $(LP_ENABLES_TIMEOUT) $(call lp_enables_binary,$(1)) $$args +enable_shares=$(1)/$$name.shares \
	      +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	      +period_ns=$$(python3 -c 'import json; print(json.load(open("$(2)"))["clocks"][0]["period_ns"])') \
	      > $(1)/$$name.log 2>&1; rc=$$?; \
	  [ $$rc -eq 124 ] && rc=timeout; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(python3 scripts/regress.py verdict $(1)/$$name.log --status $$rc); \
	  result=$${verdict%% *}; \
	  [ $$result = PASS ] || failed=$$((failed + 1)); \
	  printf '%-8s %8.2f  %s\n' $$result $$seconds $$name | tee -a $(1)/summary.txt; \
	  [ $$result = PASS ] || echo "  $$verdict"; \
	done < $(1)/runs.txt; \
	echo $$failed > $(1)/failed.txt
endef

lp-enables: lp-enables-build
	$(call lp_enables_runs,$(LP_ENABLES_SIM),$(LP_ENABLES_JSON),)
	@cat $(LP_ENABLES_SIM)/test=workload,cases=*.shares
	@test "$$(cat $(LP_ENABLES_SIM)/failed.txt)" -eq 0

# SEED REGRESSION
# The regression's own runner over the randomized runs of the list, on the binary above.
lp-enables-regress: lp-enables-build
	python3 scripts/regress.py run --out $(LP_ENABLES_DIR) --seeds $(LP_ENABLES_SEEDS) --jobs $(LP_ENABLES_JOBS) \
	    --timeout $(LP_ENABLES_TIMEOUT) 1.3=$(LP_ENABLES_JSON)

# SELF-TEST
# The splat engine's enable without the token arriving from the projector must fail the workload on
# the splat control registers. The copy of the checker and its design file live in the self-test folder.
LP_ENABLES_MUTANT = $(LP_ENABLES_DIR)/selftest

# The copies are written again only when they change, so that a bench built
# from them before is kept.
lp-enables-selftest: rs-sources
	@mkdir -p $(LP_ENABLES_MUTANT)
	sed 's/^\(    assign splat_work = \)token_valid$$/\11'"'"'b0/' rev/low_power/unit_enables.sv \
	    > $(LP_ENABLES_MUTANT)/unit_enables.sv.new
	test "$$(diff rev/low_power/unit_enables.sv $(LP_ENABLES_MUTANT)/unit_enables.sv.new | grep -c '^>')" -eq 1
	python3 -c 'import json; d = json.load(open("$(LP_ENABLES_JSON)")); \
	    d["files"] = [f.replace("rev/low_power/", "$(LP_ENABLES_MUTANT)/") for f in d["files"]]; \
	    json.dump(d, open("$(LP_ENABLES_MUTANT)/enables.json.new", "w"), indent=2)'
	@for file in unit_enables.sv enables.json; do \
	    cmp -s $(LP_ENABLES_MUTANT)/$$file.new $(LP_ENABLES_MUTANT)/$$file && rm $(LP_ENABLES_MUTANT)/$$file.new \
	        || mv $(LP_ENABLES_MUTANT)/$$file.new $(LP_ENABLES_MUTANT)/$$file; \
	done
	$(MAKE) --no-print-directory DESIGN_JSON=$(LP_ENABLES_MUTANT)/enables.json SIM_DIR=$(LP_ENABLES_MUTANT) \
	    SIM_THREADS=$(LP_ENABLES_THREADS) $(call lp_enables_binary,$(LP_ENABLES_MUTANT))
	$(call lp_enables_runs,$(LP_ENABLES_MUTANT),$(LP_ENABLES_MUTANT)/enables.json,test=workload)
	test "$$(cat $(LP_ENABLES_MUTANT)/failed.txt)" -eq 1
	grep -q '^ERROR .* unit enables: splat control changed on an edge with its enable low' \
	    $(LP_ENABLES_MUTANT)/test=workload,cases=*.log
	@echo "unit enables self-test passed"
