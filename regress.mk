# SEED REGRESSION
# Each release's bench runs over a range of seeds, outside CI. Its binary is
# built by the simulator rule of sign-off, in a folder of its own. With the
# release 1.3 bench, 400 seeds of the three releases (16,400 runs) took 41
# minutes at 6 workers beside a sign-off run, 0.9 s a run. 300 seeds at 8
# workers keep a regression within half an hour; the run record "Seed
# regression" gives the 400-seed run.
REGRESS_DIR         := build/regress
REGRESS_RELEASES    ?= 1.1 1.2 1.3
REGRESS_SEEDS       ?= 300
REGRESS_JOBS        ?= 8
REGRESS_TIMEOUT     ?= 300
REGRESS_SIM_THREADS ?= 8

# RELEASES
regress_json.1.1 := design.json
regress_json.1.2 := $(ECO_JSON)
regress_json.1.3 := $(RS_JSON)
regress_tree.1.2 := eco-sources
regress_tree.1.3 := rs-sources

regress_top = $(shell python3 -c 'import json; print(json.load(open("$(regress_json.$(1))"))["bench"]["top"])' 2>/dev/null)
regress_binary = $(REGRESS_DIR)/$(1)/verilator/$(call regress_top,$(1))

.PHONY: regress regress-selftest

# BINARIES
# A release whose patched tree or bench fails to build loses its binary, so
# that its runs fail instead of running the last good build.
regress-build-%:
	@mkdir -p $(REGRESS_DIR)/$*
	@$(if $(regress_tree.$*),$(MAKE) --no-print-directory $(regress_tree.$*) &&) \
	$(MAKE) --no-print-directory DESIGN_JSON=$(regress_json.$*) SIM_DIR=$(REGRESS_DIR)/$* \
	    SIM_THREADS=$(REGRESS_SIM_THREADS) $(call regress_binary,$*) \
	    || { echo "release $*: bench not built"; rm -f $(call regress_binary,$*); exit 1; }

# RUNS
# Two benches are built at a time. A failed build does not stop the
# regression, which counts every run of that release as failed.
regress:
	@$(MAKE) --no-print-directory -k -j 2 $(REGRESS_RELEASES:%=regress-build-%) \
	    || echo "not every bench was built"
	python3 scripts/regress.py run --out $(REGRESS_DIR) --seeds $(REGRESS_SEEDS) --jobs $(REGRESS_JOBS) \
	    --timeout $(REGRESS_TIMEOUT) $(foreach release,$(REGRESS_RELEASES),$(release)=$(regress_json.$(release)))

# SELF-TEST
# The verdict on a log given with its exit status: name, log, status,
# expected exit of the verdict and its expected line.
REGRESS_SELFTEST := $(REGRESS_DIR)/selftest

define regress_verdict
	printf '$(2)' > $(REGRESS_SELFTEST)/$(1).log
	python3 scripts/regress.py verdict $(REGRESS_SELFTEST)/$(1).log --status $(3) > $(REGRESS_SELFTEST)/$(1).txt; \
	    test $$? -eq $(4)
	grep -qxF '$(5)' $(REGRESS_SELFTEST)/$(1).txt
endef

# A clean log must pass, so that the failures below are not the parser
# failing everything. A release without a binary and one whose bench hangs
# must fail every run.
regress-selftest:
	@rm -rf $(REGRESS_SELFTEST)
	@mkdir -p $(REGRESS_SELFTEST)/hang/verilator
	$(call regress_verdict,clean,test workload seed 1\nBENCH PASS\n- glasseye_ldc_tb.sv:146: Verilog finish\n,0,0,PASS)
	$(call regress_verdict,error_after_pass,test backpressure seed 8\nBENCH PASS\nERROR 3061221150 gap after pixel 121600\n,0,1,FAIL ERROR 3061221150 gap after pixel 121600)
	$(call regress_verdict,error_before_pass,ERROR 5000 ring: request 3 never came back\nBENCH PASS\n,0,1,FAIL ERROR 5000 ring: request 3 never came back)
	$(call regress_verdict,no_pass,test workload seed 1\ncase workload: 153601 points\n,0,1,FAIL log does not end in BENCH PASS)
	$(call regress_verdict,exit_status,test workload seed 1\nBENCH PASS\n,3,1,FAIL exit status 3)
	$(call regress_verdict,crash,test workload seed 1\nBENCH PASS\n,-11,1,FAIL crashed on SIGSEGV)
	$(call regress_verdict,timeout,test workload seed 1\n,timeout,1,FAIL timeout)
	printf '#!/bin/sh\nexec sleep 30\n' > $(REGRESS_SELFTEST)/hang/verilator/$(call regress_top,1.1)
	chmod +x $(REGRESS_SELFTEST)/hang/verilator/$(call regress_top,1.1)
	python3 scripts/regress.py run --out $(REGRESS_SELFTEST) --seeds 1 --jobs 16 --timeout 1 \
	    missing=design.json hang=design.json > $(REGRESS_SELFTEST)/run.txt; test $$? -eq 1
	awk -F'\t' 'NR > 1 { rows[$$1]++; if ($$4 != "FAIL") bad++; \
	    if ($$1 == "hang" && $$6 != "timeout") bad++; if ($$1 == "missing" && $$6 !~ /^binary missing/) bad++ } \
	    END { exit !(rows["hang"] > 0 && rows["missing"] > 0 && !bad) }' $(REGRESS_SELFTEST)/results.tsv
	@echo "regress self-test passed"
