# REPAIR RELEASE (RELEASE 2.4)
# Release 2.4 mends four defects of the 2.3 RTL: port B held by splat
# accesses that do not write, reset-assertion crossings in the ring FIFOs,
# ray RAM registers cleared by the core reset, and assertions that fire in
# scan shift. Its sources are the 2.3 sources (both ECOs, the power
# revision, fill disable) with this folder's patches, applied to copies
# under build/. Its layout is a new one, from synthesis, by the 2.2 flow:
# the power revision's clock tree and routing with the spare groups.
RP_DIR     ?= build/repair
RP_SRC     := $(RP_DIR)/src
RP_FLOW    := $(RP_DIR)/flow
RP_VIEWS   := $(RP_DIR)/views
RP_JSON    := rev/repair/design.json

RP_ALL_PATCHES = $(ECO_PATCHES) $(RS_PATCHES) $(LP_PATCHES) $(FD_PATCHES) $(RP_PATCHES)

rp_src_inputs := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(RP_ALL_PATCHES)

$(RP_DIR)/stamps/%.sha: $$(rp_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $(rp_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every patch must apply exactly, as for the ECOs.
$(RP_SRC)/applied.txt: $(RP_DIR)/stamps/src.sha
	@rm -rf $(RP_SRC)
	@mkdir -p $(RP_SRC)
	cp -r rtl tb model tests $(RP_SRC)/
	@for patch in $(RP_ALL_PATCHES); do \
	    patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(RP_SRC) < $$patch > $(RP_DIR)/patch.log 2>&1 \
	        || { cat $(RP_DIR)/patch.log; rm -rf $(RP_SRC); exit 1; }; \
	    echo $$patch >> $@; \
	done
	@find $(RP_SRC) -name '*.orig' -o -name '*.rej' | grep . && { rm -rf $(RP_SRC); exit 1; } || true

# design.json names the tree under build/repair, which sign-off reads. A
# trial tree elsewhere (RP_DIR) is built from its own copy.
rp_rtl_files = $(patsubst build/repair/src/%,$(RP_SRC)/%,\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RP_JSON)"))["files"]))'))

$(rp_rtl_files): $(RP_SRC)/applied.txt ;

.PHONY: rp-sources rp-before-sources rp-sim rp-model rp-cases-check
rp-sources: $(RP_SRC)/applied.txt

# THE 2.3 RTL WITH THE 2.4 BENCH
# Every patch but the RTL repair, in a tree of its own, on which each new
# test must fail.
RP_BEFORE_DIR := $(RP_DIR)/before
RP_BEFORE_SRC := $(RP_BEFORE_DIR)/src

rp-before-sources:
	$(MAKE) --no-print-directory rp-sources RP_DIR=$(RP_BEFORE_DIR) \
	    RP_PATCHES="$(filter-out rev/repair/rtl.patch,$(RP_PATCHES))"

# The 2.4 bench on the 2.4 RTL, in Verilator as sign-off runs it.
rp-sim: rp-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(RP_JSON) SIM_DIR=$(RP_DIR)/sim

# The patched model's self-checks, and its cases against the tree's, in the
# patched tree.
rp-model: rp-sources
	cd $(RP_SRC) && python3 -m pytest model -q -p no:cacheprovider

rp-cases-check: rp-sources
	@rm -rf $(RP_DIR)/cases
	@mkdir -p $(RP_DIR)/cases
	python3 $(RP_SRC)/model/gen_cases.py --output $(RP_DIR)/cases > $(RP_DIR)/cases.txt
	diff -r -x README.rst $(RP_SRC)/tests/cases $(RP_DIR)/cases

# LAYOUT
# The 2.2 flow on the 2.4 netlist: the 1.1 floorplan, pins and grid, spare
# groups after global placement, the power revision's clock tree and routing.
RP_VARS = $(SP_VARS) FLOW_DIR=$(RP_FLOW) VIEWS_DIR=$(RP_VIEWS) RTL_FILES="$(rp_rtl_files)" \
    PLACE_SCRIPT=rev/repair/place_global.tcl CTS_SCRIPT=rev/repair/cts.tcl CTS_EXTRA=rev/low_power/cts.tcl \
    GROUTE_SCRIPT=rev/repair/route_global.tcl ECO_SCRIPT=rev/repair/eco.tcl \
    DROUTE_SCRIPT=rev/repair/route_detail.tcl \
    DROUTE_EXTRA="rev/low_power/route_detail.tcl flow/route_detail.tcl tools/clock_repair.tcl"

.PHONY: rp rp-synth rp-place rp-layout rp-views
rp-synth: rp-sources
	$(MAKE) --no-print-directory $(RP_VARS) synth

rp-place: rp-sources
	$(MAKE) --no-print-directory $(RP_VARS) detail picture

rp-layout: rp-sources
	$(MAKE) --no-print-directory $(RP_VARS) layout

rp-views: rp-layout
	$(MAKE) --no-print-directory $(RP_VARS) views

rp: rp-views

# OWN CHECKS ON THE 2.4 LAYOUT
# The block's own checks with the 2.4 chains, RTL and views, the equivalence
# of the routed netlist with the 2.4 RTL, idle power, and the spare report
# with its self-test.
rp_check_vars = $(RP_VARS) CHECK_DIR=$(RP_DIR)/checks \
    CHECK_LAYOUT=$(RP_FLOW)/final.odb CHECK_DEF=$(RP_FLOW)/final.def CHECK_CHAINS=$(RP_FLOW)/scan_chains.tsv

.PHONY: rp-own-checks rp-block-checks rp-idle-power rp-picture
rp-block-checks: rp-views
	$(MAKE) --no-print-directory $(rp_check_vars) own-checks equivalence

rp-idle-power: rp-views
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(RP_FLOW) IDLE_VIEWS=$(RP_VIEWS)

# The placed layout with the spare cells framed by kind.
rp-picture: rp-place
	python3 scripts/spare_picture.py --def $(RP_FLOW)/7_detail.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --out $(RP_FLOW)/spare_cells.png

rp-own-checks: rp-block-checks rp-picture
	$(MAKE) --no-print-directory rp-idle-power
	$(MAKE) --no-print-directory rp-spare-report rp-spare-report-selftest
	$(MAKE) --no-print-directory rp-new-tests rp-new-tests-selftest
	$(MAKE) --no-print-directory rp-crossing rp-crossing-selftest
	$(MAKE) --no-print-directory rp-abstract rp-antenna-compare

# Clock insertion and interface slack of the 2.4 layout, for the
# integration notes.
.PHONY: rp-interface
rp-interface: rp-views
	$(MAKE) --no-print-directory $(rp_check_vars) clock-insertion interface-slack

# The spare report and its self-test, read from the 2.4 layout.
.PHONY: rp-spare-report rp-spare-report-selftest
rp-spare-report: rp-views
	$(MAKE) --no-print-directory sp-spare-report SP_DIR=$(RP_DIR)

# Group 03_02 has no spare flops in this layout, so the self-test moves one
# of group 01_03.
RP_SELFTEST_FLOP := spare_01_03_flop_0

rp-spare-report-selftest: rp-views
	$(MAKE) --no-print-directory sp-spare-report-selftest SP_DIR=$(RP_DIR) SP_SELFTEST_FLOP=$(RP_SELFTEST_FLOP)

# ABSTRACT AGAINST 2.2
# Outline, pins and obstructions must be those of release 2.2, the layout
# that the chip holds, whose own flow builds it here. The antenna figures
# describe the new wiring behind each pin and are compared and classed for
# the chip's antenna check.
RP_ABSTRACT := $(RP_DIR)/abstract

.PHONY: rp-abstract rp-antenna-compare
rp-abstract: rp-views
	$(MAKE) --no-print-directory sp-views
	@mkdir -p $(RP_ABSTRACT)
	grep -v ANTENNA $(SP_VIEWS)/glasseye_ldc.lef > $(RP_ABSTRACT)/geometry_2.2.lef
	grep -v ANTENNA $(RP_VIEWS)/glasseye_ldc.lef > $(RP_ABSTRACT)/geometry_2.4.lef
	diff $(RP_ABSTRACT)/geometry_2.2.lef $(RP_ABSTRACT)/geometry_2.4.lef
	@echo "abstract geometry equals release 2.2's"

rp-antenna-compare: rp-abstract
	$(ANTENNA_COMPARE) $(SP_VIEWS)/glasseye_ldc.lef $(RP_VIEWS)/glasseye_ldc.lef \
	    --out $(RP_ABSTRACT)/antenna_compare.tsv

RP_ANTENNA_NOTES := doc/abstract_antenna_2_4.rst

.PHONY: rp-antenna-notes
rp-antenna-notes: rp-antenna-compare
	python3 scripts/antenna_notes.py $(RP_ABSTRACT)/antenna_compare.tsv --reference 2.2 --release 2.4 \
	    --target rp-antenna-compare --out $(RP_ANTENNA_NOTES)
