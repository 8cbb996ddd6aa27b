# BENCH RUNS UNDER POPPY AND VERILATOR

SIM_DIR      ?= build/sim
SIM_THREADS  ?= 2
SIM_TIMEOUT  ?= 900
SIM_FILTER   ?=
SIM_VERILATOR_FLAGS ?=
DESIGN_JSON  ?= design.json
KIT_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources and runs from design.json
design_json = python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); b = d['bench']; $(1)"

SIM_TOP      = $(shell $(call design_json,print(b['top'])))
SIM_PERIOD   = $(shell $(call design_json,print(d['clocks'][0]['period_ns'])))
SIM_SOURCES  = $(shell $(call design_json,print(' '.join(d['files'] + b['files']))))
SIM_INCLUDES = $(shell $(call design_json,print(' '.join((d.get('inc') or []) + (b.get('inc') or [])))))
SIM_DEFINES  = FUNCTIONAL $(shell $(call design_json,print(' '.join((d.get('defines') or []) + (b.get('defines') or [])))))

# The bench's own clock-gate model and the kit's SRAM models, read in place
SIM_MODELS = tb/cell_models.sv \
             $(KIT_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
             $(KIT_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(SIM_DIR)/poppy $(SIM_DIR)/verilator:
	mkdir -p $@

# One run per plusargs entry ("+test=NAME +seed=N"), the clock period added last.
# A run passes on exit 0 with BENCH PASS as its last line, the simulator's own "- " lines aside.
define sim_runs
	@$(call design_json,[print(p) for p in b['plusargs'] if '$(SIM_FILTER)' in p]) > $(1)/runs.txt
	@status=0; \
	printf '%-8s %8s  %s\n' result seconds run > $(1)/summary.txt; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g; s/\//_/g'); \
	  seed=$$(echo " $$args" | sed -n 's/.* +seed=\([0-9]*\).*/\1/p'); \
	  seed=$${seed:-1}; \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $(2) > $$log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
	  else result=FAIL; status=1; fi; \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  printf '%-8s %8.2f  %s\n' $$result $$seconds $$name | tee -a $(1)/summary.txt; \
	  [ $$result = PASS ] || grep -E 'BENCH FAIL|ERROR|error' $$log | head -n 5; \
	done < $(1)/runs.txt; \
	exit $$status
endef

# VERILATOR
SIM_VERILATOR_BINARY = $(SIM_DIR)/verilator/$(SIM_TOP)

$(SIM_VERILATOR_BINARY): $(DESIGN_JSON) $(SIM_SOURCES) $(SIM_MODELS) | $(SIM_DIR)/verilator
	verilator --binary --timing --x-initial unique --x-assign unique -j $(SIM_THREADS) -Wno-fatal $(SIM_VERILATOR_FLAGS) \
	  $(addprefix -D,$(SIM_DEFINES)) $(addprefix -I,$(SIM_INCLUDES)) \
	  --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator/obj -o ../$(SIM_TOP) \
	  $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim-verilator
sim-verilator: $(SIM_VERILATOR_BINARY)
	$(call sim_runs,$(SIM_DIR)/verilator,$(SIM_VERILATOR_BINARY) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet +period_ns=$(SIM_PERIOD))

# POPPY
# Poppy compiles on every run; the cache keeps the elaborated design between runs.
$(SIM_DIR)/poppy/files.f: $(DESIGN_JSON) | $(SIM_DIR)/poppy
	printf '%s\n' $(addprefix +incdir+,$(SIM_INCLUDES)) $(SIM_MODELS) $(SIM_SOURCES) > $@

.PHONY: sim-poppy
sim-poppy: $(SIM_DIR)/poppy/files.f
	$(call sim_runs,$(SIM_DIR)/poppy,poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $$seed \
	  $(addprefix +define+,$(SIM_DEFINES)) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/poppy/cache $$args +period_ns=$(SIM_PERIOD))
