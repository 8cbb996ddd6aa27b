FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
SDC_FILE := constraints/glasseye_ldc.sdc
SDC_MODE ?= func
PLACE_SCRIPT ?= flow/place_global.tcl
CTS_SCRIPT ?= flow/cts.tcl
GROUTE_SCRIPT ?= flow/route_global.tcl
ECO_SCRIPT ?= flow/eco.tcl
CTS_EXTRA ?=
DROUTE_SCRIPT ?= flow/route_detail.tcl
DROUTE_EXTRA ?=
SPARE_SCRIPT ?=
STITCH_FROM = $(if $(SPARE_SCRIPT),5_spare,5_place)

export FLOW_DIR VIEWS_DIR SDC_FILE SDC_MODE STITCH_FROM

# KIT VIEWS FOR THE GDS
# The LEF views are those that the layout was built on.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RAY_RAM := RM_IHPSG13_1P_256x48_c2_bm_bist
BANK_RAM := RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/$(RAY_RAM).lef $(KIT_DIR)/sg13g2_sram/lef/$(BANK_RAM).lef
LAYOUT_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT_DIR)/sg13g2_sram/gds/$(RAY_RAM).gds $(KIT_DIR)/sg13g2_sram/gds/$(BANK_RAM).gds

# RTL FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# VIEW MODES
# Every mode has an SDC view. mbist has no timing model of its own, because
# mbist_en reaches only its synchronizer, so its arcs are those of func.
VIEW_MODES := func mbist scan_shift
MODEL_MODES := func scan_shift
MODEL_CORNERS := slow fast

# STAGE INPUTS
# Each stage is redone only when the content of one of its inputs changes.
synth_inputs := $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
PIN_CONTRACT := constraints/glasseye_ldc_pins.csv
floorplan_inputs := $(FLOW_DIR)/1_synth.v $(SDC_FILE) $(PIN_CONTRACT) flow/common.tcl flow/floorplan.tcl
scan_inputs := $(FLOW_DIR)/2_floorplan.odb flow/common.tcl flow/scan_replace.tcl
pdn_inputs := $(FLOW_DIR)/3_scan.odb flow/common.tcl flow/pdn.tcl
place_inputs := $(FLOW_DIR)/4_pdn.odb $(SDC_FILE) flow/common.tcl flow/place_global.tcl $(PLACE_SCRIPT)
spare_inputs := $(FLOW_DIR)/5_place.odb $(SDC_FILE) flow/common.tcl $(SPARE_SCRIPT)
stitch_inputs := $(FLOW_DIR)/$(STITCH_FROM).odb $(SDC_FILE) flow/common.tcl flow/scan_stitch.tcl
detail_inputs := $(FLOW_DIR)/6_stitch.odb $(SDC_FILE) flow/common.tcl flow/place_detail.tcl
ifneq ($(PORT_CELLS),)
detail_inputs += $(PORT_CELLS) rev/low_power/port_cells.tcl
endif
cts_inputs := $(FLOW_DIR)/7_detail.odb $(SDC_FILE) flow/common.tcl $(CTS_SCRIPT) $(CTS_EXTRA)
groute_inputs := $(FLOW_DIR)/8_cts.odb $(SDC_FILE) $(PIN_CONTRACT) flow/common.tcl flow/route_global.tcl $(GROUTE_SCRIPT)
droute_inputs := $(FLOW_DIR)/9_groute.odb $(SDC_FILE) flow/common.tcl $(DROUTE_SCRIPT) $(DROUTE_EXTRA)
eco_inputs := $(FLOW_DIR)/10_route.odb $(SDC_FILE) flow/common.tcl flow/eco.tcl $(ECO_SCRIPT)
gds_inputs := $(FLOW_DIR)/final.def flow/merge_gds.py
views_inputs := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.slow.spef $(SDC_FILE) flow/common.tcl flow/views.tcl
models_inputs := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.fast.spef \
    $(MODEL_MODES:%=$(FLOW_DIR)/model_%.sdc) flow/common.tcl flow/timing_model.tcl

.SECONDEXPANSION:
$(FLOW_DIR)/stamps/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SOURCE PATCHES
# rtl/, tb/, model/ and tests/ are release 1.1's. Every later release's
# sources are copies under build/ with the patches of the releases before it
# and its own, in this order: the near-range and row-start ECOs, the power
# revision, fill disable and the repair release.
ECO_PATCHES := $(addprefix eco/near_range/,rtl.patch model.patch tb.patch cases.patch)
RS_PATCHES  := $(addprefix eco/row_start/,rtl.patch tb.patch)
LP_PATCHES  := rev/low_power/rtl.patch
FD_PATCHES  := $(addprefix eco/fill_disable/,rtl.patch model.patch tb.patch cases.patch)
RP_PATCHES  := $(addprefix rev/repair/,rtl.patch tb.patch)

# The repair release is built on the flow of the power revision and the
# spare cells. The layout steps of both ECOs and of the metal change, and
# the checks that compared the earlier releases, are not part of the build.
include rev/low_power/lp.mk rev/low_power/abstract.mk rev/low_power/power.mk
include rev/spare/spare.mk rev/spare/report.mk
include $(wildcard rev/repair/*.mk)
include tools/flow.mk tools/sim.mk tools/check.mk tools/views.mk
include ci.mk

.DEFAULT_GOAL := all

# STAGES
.PHONY: all synth floorplan scan pdn place spare stitch detail picture
.PHONY: cts groute droute eco gds layout views routed-picture congestion-picture signoff
all: rp-views rp-picture
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
spare: $(FLOW_DIR)/5_spare.odb
stitch: $(FLOW_DIR)/6_stitch.odb
detail: $(FLOW_DIR)/7_detail.odb
cts: $(FLOW_DIR)/8_cts.odb
groute: $(FLOW_DIR)/9_groute.odb
droute: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
layout: gds routed-picture

# PICTURES
# OpenROAD draws them from the DEF. The congestion map comes from its own
# global route of the same placement with the flow's layer adjustments.
picture: $(FLOW_DIR)/placed.png
routed-picture: $(FLOW_DIR)/routed.png
congestion-picture: $(FLOW_DIR)/congestion.png

draw = PICTURE_DEF=$(2) PICTURE=$(1) QT_QPA_PLATFORM=offscreen \
    openroad -no_splash -threads $(THREADS) -exit $(3) > $(FLOW_DIR)/logs/$(basename $(notdir $(1))).log 2>&1 \
    || { tail -5 $(FLOW_DIR)/logs/$(basename $(notdir $(1))).log; exit 1; }

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/7_detail.odb flow/common.tcl flow/picture.tcl
	$(call draw,$@,$(FLOW_DIR)/7_detail.def,flow/picture.tcl)

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.odb flow/common.tcl flow/picture.tcl
	$(call draw,$@,$(FLOW_DIR)/final.def,flow/picture.tcl)

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/9_groute.odb flow/common.tcl flow/congestion_picture.tcl
	$(call draw,$@,$(FLOW_DIR)/9_groute.def,flow/congestion_picture.tcl)

# GDS
# KLayout streams the routed DEF with every cell taken from the kit's GDS.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/gds.sha $(LAYOUT_LEFS) $(LAYOUT_GDS)
	@start=$$(date +%s%N); \
	python3 flow/merge_gds.py --def $(FLOW_DIR)/final.def --top glasseye_ldc \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) \
	    --map $(PLATFORM_DIR)/sg13g2.map --out $@.new > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { grep -v 'No mapping' $(FLOW_DIR)/logs/gds.log | tail -5; rm -f $@.new; exit 1; }; \
	mv $@.new $@; \
	echo "gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(FLOW_DIR)/reports/stage_times.txt
	@tail -1 $(FLOW_DIR)/logs/gds.log

# HAND-OFF VIEWS
# A timing model reads its mode's SDC view without the driving cells, which
# would otherwise be counted into every arc of the model.
MODELS := $(foreach mode,$(MODEL_MODES),$(MODEL_CORNERS:%=glasseye_ldc_$(mode)_%.lib))
VIEWS := glasseye_ldc.gds glasseye_ldc.lef glasseye_ldc.v $(VIEW_MODES:%=glasseye_ldc_%.sdc) \
    $(MODELS) glasseye_ldc_slow.spef glasseye_ldc_fast.spef
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))

$(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.fast.spef: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/model_%.sdc: $(VIEWS_DIR)/glasseye_ldc_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	test "$$(diff $< $@ | grep -c '^< set_driving_cell')" -ge 1

$(VIEWS_DIR)/glasseye_ldc.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/glasseye_ldc_%.spef: $(FLOW_DIR)/final.%.spef
	@mkdir -p $(@D)
	cp $< $@

# SIGN-OFF
# The released layout is the repair release's, from build/repair. Sign-off
# judges it under its configuration, then the project's own checks run on
# it. An own check that fails is a miss unless signoff/pending lists it.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES := $(SIGNOFF_OUT)/misses.txt

signoff: rp
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_MISSES)
	signoff run signoff/glasseye_ldc_repair.toml -j $(THREADS) --out $(SIGNOFF_OUT)/glasseye_ldc_repair \
	    $(SIGNOFF_FLAGS) || echo "signoff run glasseye_ldc_repair" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory rp-own-checks || echo rp-own-checks >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "failed: $$(cat $(SIGNOFF_MISSES) | paste -sd,)"; exit 1; fi

# FLOORPLAN CHECK
# The check holds the pins to the contract, which the specification's pin
# assignment table must state row for row.
.PHONY: check-floorplan check-floorplan-selftest flow-ci
FLOORPLAN_UTILIZATION ?= 53.0
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --flow flow --utilization $(FLOORPLAN_UTILIZATION) \
    --pins $(PIN_CONTRACT) --specification doc/plan.rst

check-floorplan: $(FLOW_DIR)/6_stitch.odb
	$(FLOORPLAN_CHECK) --def $(FLOW_DIR)/6_stitch.def --chains $(FLOW_DIR)/scan_chains.tsv

# A self-test runs the check on a bad input, which must fail with exactly
# the given number of misses: arguments, report, count of misses.
define floorplan_must_fail
	$(FLOORPLAN_CHECK) $(1) > $(2); test $$? -eq 1
	grep 'MISS' $(2)
	test "$$(grep -c MISS $(2))" -eq $(3)
endef

# A bank turned upside down must fail the check, and for that reason alone.
# So must two bits of one bus that have changed places.
check-floorplan-selftest: $(FLOW_DIR)/6_stitch.odb
	sed -E '/^ *- g_bank_ram\\\[2\\\]\.u_bank_ram\.u_macro / s/ N ;$$/ FS ;/' \
	    $(FLOW_DIR)/6_stitch.def > $(FLOW_DIR)/flipped_bank.def
	$(call floorplan_must_fail,--def $(FLOW_DIR)/flipped_bank.def --chains $(FLOW_DIR)/scan_chains.tsv,$(FLOW_DIR)/reports/flipped_bank.txt,1)
	grep -q 'MISS g_bank_ram\[2\].u_bank_ram.u_macro has orientation FS, planned N' \
	    $(FLOW_DIR)/reports/flipped_bank.txt
	python3 scripts/swap_pins.py $(FLOW_DIR)/6_stitch.def 'point_data[20]' 'point_data[21]' \
	    --out $(FLOW_DIR)/swapped_pins.def
	$(call floorplan_must_fail,--def $(FLOW_DIR)/swapped_pins.def --chains $(FLOW_DIR)/scan_chains.tsv,$(FLOW_DIR)/reports/swapped_pins.txt,2)
	grep -q 'MISS pin point_data\[20\] (point out) is at 652.260 um, contract 650.58' \
	    $(FLOW_DIR)/reports/swapped_pins.txt
	grep -q 'MISS pin point_data\[21\] (point out) is at 650.580 um, contract 652.26' \
	    $(FLOW_DIR)/reports/swapped_pins.txt

# CONTINUOUS INTEGRATION
# The flow through global placement and the stitched chains. Each stage
# stops on an unconstrained endpoint, a constraint that names nothing, a
# misplaced RAM or an open supply pin.
flow-ci: check-floorplan check-floorplan-selftest
