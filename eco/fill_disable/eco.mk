# FILL DISABLE (RELEASE 2.3)
# Release 2.3 is a metal-only change on the routed 2.2 database. Its RTL,
# model, bench and cases are the 2.1 sources with the patches of this
# folder, applied to copies under build/ after those of both ECOs and the
# power revision. rtl/, tb/, model/ and tests/ stay as release 1.1 has them,
# and 2.1 and 2.2 are still built from them.
FD_DIR     ?= build/fill_disable
FD_SRC     := $(FD_DIR)/src
FD_FLOW    := $(FD_DIR)/flow
FD_VIEWS   := $(FD_DIR)/views
FD_PATCHES := $(wildcard $(addprefix eco/fill_disable/,rtl.patch model.patch tb.patch cases.patch))
FD_JSON    := eco/fill_disable/design.json

fd_src_inputs := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) \
    $(ECO_PATCHES) $(RS_PATCHES) $(LP_PATCHES) $(FD_PATCHES)

$(FD_DIR)/stamps/%.sha: $$(fd_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $(fd_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every patch must apply exactly, as for the ECOs.
$(FD_SRC)/applied.txt: $(FD_DIR)/stamps/src.sha
	@rm -rf $(FD_SRC)
	@mkdir -p $(FD_SRC)
	cp -r rtl tb model tests $(FD_SRC)/
	@for patch in $(ECO_PATCHES) $(RS_PATCHES) $(LP_PATCHES) $(FD_PATCHES); do \
	    patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(FD_SRC) < $$patch > $(FD_DIR)/patch.log 2>&1 \
	        || { cat $(FD_DIR)/patch.log; rm -rf $(FD_SRC); exit 1; }; \
	    echo $$patch >> $@; \
	done
	@find $(FD_SRC) -name '*.orig' -o -name '*.rej' | grep . && { rm -rf $(FD_SRC); exit 1; } || true

fd_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FD_JSON)"))["files"]))')

$(fd_rtl_files): $(FD_SRC)/applied.txt ;

.PHONY: fd-sources fd-sim
fd-sources: $(FD_SRC)/applied.txt

# The patched bench on the patched RTL, in Verilator as sign-off runs it.
fd-sim: fd-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(FD_JSON) SIM_DIR=$(FD_DIR)/sim

# LAYOUT, GDS, VIEWS AND PICTURE
# The metal change's steps are in the tools' make include. The block's own
# rules make the GDS, views and picture from its final layout, which they
# take as it stands. The scan chains are 2.2's.
.PHONY: fd fd-layout fd-views
$(FD_FLOW)/scan_chains.tsv: $$(SP_FLOW)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

fd-layout: $(FD_FLOW)/final.odb $(FD_FLOW)/scan_chains.tsv
	$(MAKE) --no-print-directory FLOW_DIR=$(FD_FLOW) VIEWS_DIR=$(FD_VIEWS) \
	    -o $(FD_FLOW)/final.odb -o $(FD_FLOW)/final.def gds routed-picture

fd-views: fd-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(FD_FLOW) VIEWS_DIR=$(FD_VIEWS) \
	    -o $(FD_FLOW)/final.odb -o $(FD_FLOW)/final.def views

fd: fd-synth fd-views

# OWN CHECKS ON THE 2.3 LAYOUT
# The block's own checks with 2.2's chains, the equivalence of the routed
# netlist with the patched RTL, idle power, the spare report with the used
# spares, and the comparisons with 2.2: abstract byte for byte, timing
# views, the GDS layers that differ, and the changed nets' figures.
fd_check_vars = FLOW_DIR=$(FD_FLOW) VIEWS_DIR=$(FD_VIEWS) CHECK_DIR=$(FD_DIR)/checks \
    CHECK_LAYOUT=$(FD_FLOW)/final.odb CHECK_DEF=$(FD_FLOW)/final.def CHECK_CHAINS=$(FD_FLOW)/scan_chains.tsv \
    RTL_FILES="$(fd_rtl_files)" FLOORPLAN_UTILIZATION=54.0 -o $(FD_FLOW)/final.odb -o $(FD_FLOW)/final.def \
    -o $(FD_FLOW)/1_synth.v -o $(FD_FLOW)/scan_chains.tsv

.PHONY: fd-own-checks fd-block-checks fd-idle-power
fd-block-checks: fd
	$(MAKE) --no-print-directory $(fd_check_vars) own-checks equivalence

fd-idle-power: fd
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(FD_FLOW) IDLE_VIEWS=$(FD_VIEWS)

# PICTURE
# The 2.3 layout with the used spares framed and the changed nets' wires.
.PHONY: fd-picture
fd-picture: fd-layout
	python3 scripts/metal_picture.py --gds $(FD_FLOW)/final.gds --def $(FD_FLOW)/final.def \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --connections $(FD_FLOW)/reports/metal_connections.tsv \
	    --wires $(FD_FLOW)/eco_3_wires.txt --out $(FD_FLOW)/metal_change.png

# The 2.3 layout against 2.2: abstract, timing views and GDS layers.
fd_metal_vars = MC_REF_VIEWS=$(SP_VIEWS) MC_VIEWS=$(FD_VIEWS) MC_REF_GDS=$(SP_FLOW)/final.gds \
    MC_GDS=$(FD_FLOW)/final.gds MC_OUT=$(FD_DIR)/metal_checks

# The arcs of the timing views are held to 2.2's within 1 ps apart, since a
# new wire's coupling can move an arc that the change does not touch.
.PHONY: fd-metal-checks fd-views-compare
fd-metal-checks: fd-views
	$(MAKE) --no-print-directory $(fd_metal_vars) metal-gds-layers metal-lef-compare metal-checks-selftest

fd-views-compare: fd-views
	$(MAKE) --no-print-directory $(fd_metal_vars) metal-views-compare

fd-own-checks: fd-block-checks fd-picture
	$(MAKE) --no-print-directory fd-idle-power
	$(MAKE) --no-print-directory fd-spare-report fd-spare-report-selftest
	$(MAKE) --no-print-directory fd-metal-checks
	$(MAKE) --no-print-directory fd-net-figures

# CASES AND MODEL
# The cases patch is generated from the patched model, in a tree that has
# every patch but that one, so that it holds the case files alone (the cases
# README comes with the model patch). Write it again after a change to the
# model patch. The check fails when the committed patch is stale or edited.
FD_CASES_BASE := $(FD_DIR)/cases_base
fd_cases_patches := $(filter-out eco/fill_disable/cases.patch,$(FD_PATCHES))

.PHONY: fd-cases-base fd-cases-patch fd-cases-check fd-model
fd-cases-base:
	$(MAKE) --no-print-directory fd-sources FD_DIR=$(FD_CASES_BASE) FD_PATCHES="$(fd_cases_patches)"

fd-cases-patch: fd-cases-base
	cd $(FD_CASES_BASE)/src && $(CURDIR)/scripts/eco_cases_patch.sh . $(abspath eco/fill_disable/cases.patch)

fd-cases-check: fd-cases-base
	cd $(FD_CASES_BASE)/src && $(CURDIR)/scripts/eco_cases_patch.sh . $(abspath $(FD_DIR)/cases.patch)
	diff -q eco/fill_disable/cases.patch $(FD_DIR)/cases.patch

# The patched model's self-checks, in the patched tree.
fd-model: fd-sources
	cd $(FD_SRC) && python3 -m pytest model -q -p no:cacheprovider

# PORT COMPARISON WITH 2.2
include eco/fill_disable/compare.mk
