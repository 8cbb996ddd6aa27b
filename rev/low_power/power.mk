# POWER OF THE POWER REVISION
# Idle power is measured on a routed layout over the idle window of the
# wake-up bench, with the engine, corner, mode and parasitics of sign-off's
# power check. 1.3 is the baseline and 2.0 is measured the same way.
POWER_DIR     := build/low_power/power
POWER_THREADS ?= 4
POWER_CORNER  := typ_1p20V_25C
IDLE_FLOW     ?= $(RS_FLOW)
IDLE_VIEWS    ?= $(RS_VIEWS)
IDLE_NAME     ?= $(notdir $(patsubst %/,%,$(dir $(IDLE_FLOW))))
IDLE_OUT      ?= $(POWER_DIR)/idle_$(IDLE_NAME)
IDLE_LIMIT_MW ?= 5.0
IDLE_BENCH    ?= rev/low_power/tb/wakeup.json
IDLE_TEST     ?= idle

# POWER ENGINE SETTINGS
# Standard cells from the flow platform's Liberty, as sign-off times them,
# and the RAMs from the kit, all at the typical corner. The nominal
# extraction is the flow's final.spef. On the whole 1.3 workload it gives
# 35.68 mW where sign-off gives 35.52 mW, and 35.50 mW with sign-off's own
# extraction in its place, so the idle figures read about 0.5% high.
power_cell_lib := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib
power_ram_libs := $(KIT_DIR)/sg13g2_sram/lib/$(RAY_RAM)_$(POWER_CORNER).lib \
                  $(KIT_DIR)/sg13g2_sram/lib/$(BANK_RAM)_$(POWER_CORNER).lib
power_models    = tb/cell_models.sv \
                  $(KIT_SRAM_DIR)/$(RAY_RAM).v $(KIT_SRAM_DIR)/$(BANK_RAM).v \
                  $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# idle_power FLOW VIEWS OUT BENCH-JSON TEST EXTRA-OPTIONS
# The bench's files, top and run come from its run list.
define idle_power
	python3 scripts/idle_power.py --out $(3) --threads $(POWER_THREADS) --limit-mw $(IDLE_LIMIT_MW) \
	    --netlist $(2)/glasseye_ldc.v --def $(1)/final.def --spef $(1)/final.spef \
	    --sdc $(SDC_FILE) --mode func $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --liberty $(power_cell_lib) $(addprefix --ram-liberty ,$(power_ram_libs)) $(addprefix --model ,$(power_models)) \
	    --period-ns $$(python3 -c "import json; print(json.load(open('$(LP_JSON)'))['clocks'][0]['period_ns'])") \
	    --bench-top $$(python3 -c "import json; print(json.load(open('$(4)'))['top'])") \
	    $$(python3 -c "import json; print(' '.join('--bench ' + f for f in json.load(open('$(4)'))['files']))") \
	    --plusargs "$$(python3 -c "import json; print(next(p for p in json.load(open('$(4)'))['plusargs'] if p.split()[0] == '+test=$(5)'))")" \
	    $(6)
endef

.PHONY: idle-power idle-power-workload idle-power-selftest
idle-power: lp-sources
	$(call idle_power,$(IDLE_FLOW),$(IDLE_VIEWS),$(IDLE_OUT),$(IDLE_BENCH),$(IDLE_TEST))

# WORKLOAD THROUGH THE SAME SCRIPT
# The bench's workload run over its whole length, to compare with sign-off's
# power figure and to give the census its load shares. A 5 mW limit does not
# apply to it, so its verdict is FAIL.
WORKLOAD_BENCH := $(POWER_DIR)/workload_bench.json
WORKLOAD_OUT   ?= $(POWER_DIR)/workload_$(IDLE_NAME)

$(WORKLOAD_BENCH): $(LP_JSON)
	@mkdir -p $(@D)
	python3 -c "import json; print(json.dumps(json.load(open('$(LP_JSON)'))['bench']))" > $@

idle-power-workload: lp-sources $(WORKLOAD_BENCH)
	-$(call idle_power,$(IDLE_FLOW),$(IDLE_VIEWS),$(WORKLOAD_OUT),$(WORKLOAD_BENCH),workload,--from-ns 0 --to-ns end)

# SELF-TEST
# The check must fail on a window of 5 us, on an activity file with the
# logic cells taken out, on a busy window of the workload, and on a missing
# layout. The first two reuse the idle run's window and activity.
SELFTEST_DIR := $(POWER_DIR)/selftest

define idle_selftest_case
	@if $(call idle_power,$(IDLE_FLOW),$(IDLE_VIEWS),$(SELFTEST_DIR)/$(1),$(2),$(3),$(4)) \
	        > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "idle-power-selftest: $(1) passed, but must fail"; exit 1; fi
	@grep -q '^IDLE POWER FAIL: .*$(5)' $(SELFTEST_DIR)/$(1)/report.txt \
	    || { echo "idle-power-selftest: $(1) failed for another reason"; tail -n 1 $(SELFTEST_DIR)/$(1)/report.txt; exit 1; }
	@echo "$(1): $$(tail -n 1 $(SELFTEST_DIR)/$(1)/report.txt)"
endef

idle-power-selftest: lp-sources $(WORKLOAD_BENCH)
	@mkdir -p $(SELFTEST_DIR)
	@test -f $(IDLE_OUT)/window.log -a -f $(IDLE_OUT)/activity.saif \
	    || { echo "idle-power-selftest: run idle-power first"; exit 1; }
	$(eval idle_from := $(shell sed -n 's/^FIGURE idle_from_ns //p' $(IDLE_OUT)/window.log))
	$(call idle_selftest_case,short_window,$(IDLE_BENCH),$(IDLE_TEST),--build $(IDLE_OUT)/simulation \
	    --from-ns $(idle_from) --to-ns $(shell python3 -c "print($(idle_from) + 5000.0)"),window of 5.000 us)
	@sed '/^   (INSTANCE _/,/^   )$$/d' $(IDLE_OUT)/activity.saif > $(SELFTEST_DIR)/sparse.saif
	$(call idle_selftest_case,sparse_activity,$(IDLE_BENCH),$(IDLE_TEST),--saif $(SELFTEST_DIR)/sparse.saif,under 95%)
	$(call idle_selftest_case,busy_window,$(WORKLOAD_BENCH),workload,--build $(WORKLOAD_OUT)/simulation \
	    --from-ns 400000 --to-ns 412000,over the limit)
	$(call idle_selftest_case,missing_layout,$(IDLE_BENCH),$(IDLE_TEST),--def $(SELFTEST_DIR)/none.def,missing file)
	@echo "idle-power-selftest: every bad input fails"

# CENSUS
# Flops by clock and gate, registers on hold multiplexers and sign-off's
# per-instance power by unit. The units are found by hierarchy, first
# pattern first. With the shares of edges on which each unit's enable is
# low it states the expected 2.0 workload figure.
CENSUS_NETLIST  ?= $(RS_VIEWS)/glasseye_ldc.v
CENSUS_POWER    ?= build/signoff_lp/power13/power/instances.tsv
CENSUS_IDLE     ?= $(POWER_DIR)/idle_row_start/instances.tsv
CENSUS_SHARES   ?= $(firstword $(wildcard $(LP_DIR)/enables/1.3/test=workload,*.shares))
CENSUS_ACTIVITY ?= $(POWER_DIR)/workload_row_start/activity.saif
CENSUS_OUT      ?= $(POWER_DIR)/census_row_start
CENSUS_GATES    ?=
CENSUS_FREE     := p0 sweep window ring synchronizers
CENSUS_UNITS    := p0=u_point_path.u_pixel_input.* \
                   column_engine=u_point_path.u_ray_interpolator.* \
                   point_path=u_point_path.* \
                   splat_engine=u_window.u_splat.* \
                   drain=u_window.u_drain.* drain=u_window.u_fill.* 'drain=u_window.g_bank[[]*[]].u_clear_queue.*' \
                   'bank_ports=u_window.g_bank[[]*[]].u_port.*' \
                   slots=u_window.u_slots.* sweep=u_window.u_sweep.* window=u_window.* \
                   bist=u_mbist.* registers=u_registers.* ring=u_ring_node.* \
                   synchronizers=u_core_reset.* synchronizers=u_ring_reset.* synchronizers=u_mbist_sync.* \
                   'rams=g_*_ram[[]*[]].*'

census_options = --netlist $(CENSUS_NETLIST) --liberty $(power_cell_lib) $(addprefix --liberty ,$(power_ram_libs)) \
    --clock clk --clock ring_clk $(addprefix --unit ,$(CENSUS_UNITS)) $(addprefix --free ,$(CENSUS_FREE)) --out $(1) \
    $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) $(if $(CENSUS_IDLE),--idle-power $(CENSUS_IDLE)) \
    $(if $(CENSUS_SHARES),--shares '$(CENSUS_SHARES)') $(if $(CENSUS_ACTIVITY),--activity $(CENSUS_ACTIVITY)) \
    $(addprefix --expect-gate ,$(CENSUS_GATES))

.PHONY: power-census power-census-selftest
power-census:
	python3 scripts/power_census.py $(call census_options,$(CENSUS_OUT))

# The gating census of 2.0: each unit gate must have flops behind it, and
# every register that the 1.3 census plans for a leaf gate must sit behind
# one. Power, shares and activity of 2.0 are optional here.
GATING_UNIT_GATES := u_point_gate u_column_gate u_splat_gate u_drain_gate u_bist_gate
GATING_NETLIST    ?= $(LP_VIEWS)/glasseye_ldc.v
GATING_POWER      ?=
GATING_ACTIVITY   ?=
GATING_OUT        ?= $(POWER_DIR)/gating_low_power
CENSUS_PLAN       := $(CENSUS_OUT)/plan.json

.PHONY: gating-census
gating-census: CENSUS_NETLIST = $(GATING_NETLIST)
gating-census: CENSUS_POWER = $(GATING_POWER)
gating-census: CENSUS_IDLE =
gating-census: CENSUS_SHARES =
gating-census: CENSUS_ACTIVITY = $(GATING_ACTIVITY)
gating-census: CENSUS_GATES = $(GATING_UNIT_GATES)
gating-census:
	python3 scripts/power_census.py $(call census_options,$(GATING_OUT)) --plan $(CENSUS_PLAN)

# The ungated 1.3 netlist must fail the gating census.
power-census-selftest:
	@mkdir -p $(POWER_DIR)/selftest
	@if $(MAKE) --no-print-directory gating-census GATING_NETLIST=$(RS_VIEWS)/glasseye_ldc.v \
	        GATING_OUT=$(POWER_DIR)/selftest/gating_row_start > $(POWER_DIR)/selftest/gating_row_start.log 2>&1; then \
	    echo "power-census-selftest: the gating census passed on the ungated 1.3 netlist"; exit 1; fi
	@grep -q '^CENSUS FAIL: no gate u_point_gate' $(POWER_DIR)/selftest/gating_row_start/census.txt \
	    || { echo "power-census-selftest: the census failed for another reason"; tail -n 1 $(POWER_DIR)/selftest/gating_row_start/census.txt; exit 1; }
	@echo "power-census-selftest: the 1.3 netlist fails as it must"
	@sed -n '/^PLANNED GATES/,$$p' $(POWER_DIR)/selftest/gating_row_start/census.txt
