# SPARE CELLS (RELEASE 2.2)
# Release 2.2 is the power revision built from the same sources with spare
# groups inserted after global placement. Release 2.1 keeps its own targets
# and tree.
SP_DIR   ?= build/spare
SP_FLOW  := $(SP_DIR)/flow
SP_VIEWS := $(SP_DIR)/views
SP_SCRIPT := rev/spare/spare_cells.tcl

# The spare cells raise the placed utilization by 0.6 points over the 53%
# that sized the outline, which stays 2.1's (specification, "Spare cells").
SP_DROUTE_SCRIPT ?= rev/low_power/route_detail.tcl
SP_VARS = $(LP_VARS) FLOW_DIR=$(SP_FLOW) VIEWS_DIR=$(SP_VIEWS) SPARE_SCRIPT=$(SP_SCRIPT) FLOORPLAN_UTILIZATION=54.0 \
    DROUTE_SCRIPT=$(SP_DROUTE_SCRIPT)

.PHONY: sp sp-place sp-layout sp-views
sp-place: lp-sources
	$(MAKE) --no-print-directory $(SP_VARS) detail

sp-layout: lp-sources
	$(MAKE) --no-print-directory $(SP_VARS) layout

sp-views: sp-layout
	$(MAKE) --no-print-directory $(SP_VARS) views

sp: sp-views

# OWN CHECKS ON THE 2.2 LAYOUT
# The block's own checks with the 2.2 chains, the equivalence of the routed
# netlist with the RTL (2.1's), idle power, the spare cells' own report and
# the abstract against 2.1's. The port comparison, the wake-up runs and the
# invariants are those of the RTL, which 2.2 shares with 2.1, and run in
# lp-revision-checks.
sp_check_vars = $(SP_VARS) CHECK_DIR=$(SP_DIR)/checks \
    CHECK_LAYOUT=$(SP_FLOW)/final.odb CHECK_DEF=$(SP_FLOW)/final.def CHECK_CHAINS=$(SP_FLOW)/scan_chains.tsv

.PHONY: sp-own-checks sp-idle-power sp-abstract sp-antenna-compare sp-antenna-notes sp-picture
sp-own-checks: sp-views
	$(MAKE) --no-print-directory $(sp_check_vars) own-checks equivalence
	$(MAKE) --no-print-directory sp-idle-power
	$(MAKE) --no-print-directory sp-spare-report sp-spare-report-selftest
	$(MAKE) --no-print-directory sp-abstract sp-antenna-compare

sp-idle-power:
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(SP_FLOW) IDLE_VIEWS=$(SP_VIEWS)

# ABSTRACT AGAINST 2.1
# Outline, pins and obstructions must be 2.1's. The antenna figures describe
# the wiring behind each pin and are compared and classed for the chip's
# antenna check.
SP_ABSTRACT := $(SP_DIR)/abstract

sp-abstract: sp-views
	@test -f $(LP_VIEWS)/glasseye_ldc.lef || { echo "no 2.1 abstract $(LP_VIEWS)/glasseye_ldc.lef"; exit 1; }
	@mkdir -p $(SP_ABSTRACT)
	grep -v ANTENNA $(LP_VIEWS)/glasseye_ldc.lef > $(SP_ABSTRACT)/geometry_2.1.lef
	grep -v ANTENNA $(SP_VIEWS)/glasseye_ldc.lef > $(SP_ABSTRACT)/geometry_2.2.lef
	diff $(SP_ABSTRACT)/geometry_2.1.lef $(SP_ABSTRACT)/geometry_2.2.lef
	@echo "abstract geometry equals release 2.1's"

sp-antenna-compare: sp-views
	@mkdir -p $(SP_ABSTRACT)
	$(ANTENNA_COMPARE) $(LP_VIEWS)/glasseye_ldc.lef $(SP_VIEWS)/glasseye_ldc.lef \
	    --out $(SP_ABSTRACT)/antenna_compare.tsv

SP_ANTENNA_NOTES := doc/abstract_antenna_2_2.rst

sp-antenna-notes: sp-antenna-compare
	python3 scripts/antenna_notes.py $(SP_ABSTRACT)/antenna_compare.tsv --reference 2.1 --release 2.2 \
	    --target sp-antenna-compare --out $(SP_ANTENNA_NOTES)

# PICTURE
# The placed layout with the spare cells framed by kind.
sp-picture: sp-place
	python3 scripts/spare_picture.py --def $(SP_FLOW)/7_detail.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --out $(SP_FLOW)/spare_cells.png

# Clock insertion and interface slack of the 2.2 layout, for the
# integration notes.
.PHONY: sp-interface
sp-interface: sp-views
	$(MAKE) --no-print-directory $(sp_check_vars) clock-insertion interface-slack
