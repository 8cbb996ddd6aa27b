FLOW_DIR := build/flow
SDC_FILE := constraints/glasseye_ldc.sdc
SDC_MODE ?= func

export FLOW_DIR SDC_FILE SDC_MODE

# RTL FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# STAGE INPUTS
# Each stage is redone only when the content of one of its inputs changes.
synth_inputs := $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
floorplan_inputs := $(FLOW_DIR)/1_synth.v $(SDC_FILE) flow/common.tcl flow/floorplan.tcl
scan_inputs := $(FLOW_DIR)/2_floorplan.odb flow/common.tcl flow/scan_replace.tcl
pdn_inputs := $(FLOW_DIR)/3_scan.odb flow/common.tcl flow/pdn.tcl
place_inputs := $(FLOW_DIR)/4_pdn.odb $(SDC_FILE) flow/common.tcl flow/place_global.tcl
stitch_inputs := $(FLOW_DIR)/5_place.odb $(SDC_FILE) flow/common.tcl flow/scan_stitch.tcl
detail_inputs := $(FLOW_DIR)/6_stitch.odb $(SDC_FILE) flow/common.tcl flow/place_detail.tcl

.SECONDEXPANSION:
$(FLOW_DIR)/stamps/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include $(wildcard tools/*.mk)
include $(wildcard ci.mk)

.DEFAULT_GOAL := all

# STAGES
.PHONY: all synth floorplan scan pdn place stitch detail picture
all: detail picture
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
stitch: $(FLOW_DIR)/6_stitch.odb
detail: $(FLOW_DIR)/7_detail.odb

# PICTURE
picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/7_detail.odb flow/common.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-selftest flow-ci
check-floorplan: $(FLOW_DIR)/6_stitch.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_stitch.def \
	    --chains $(FLOW_DIR)/scan_chains.tsv --flow flow

# A bank turned upside down must fail the check, and for that reason alone.
check-floorplan-selftest: $(FLOW_DIR)/6_stitch.odb
	sed -E '/^ *- g_bank_ram\\\[2\\\]\.u_bank_ram\.u_macro / s/ N ;$$/ FS ;/' \
	    $(FLOW_DIR)/6_stitch.def > $(FLOW_DIR)/flipped_bank.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/flipped_bank.def \
	    --chains $(FLOW_DIR)/scan_chains.tsv --flow flow > $(FLOW_DIR)/reports/flipped_bank.txt; \
	    test $$? -eq 1
	grep 'MISS' $(FLOW_DIR)/reports/flipped_bank.txt
	test "$$(grep -c MISS $(FLOW_DIR)/reports/flipped_bank.txt)" -eq 1
	grep -q 'MISS g_bank_ram\[2\].u_bank_ram.u_macro has orientation FS, planned N' \
	    $(FLOW_DIR)/reports/flipped_bank.txt

# CONTINUOUS INTEGRATION
# The flow through global placement and the stitched chains. Each stage
# stops on an unconstrained endpoint, a constraint that names nothing, a
# misplaced RAM or an open supply pin.
flow-ci: check-floorplan check-floorplan-selftest
