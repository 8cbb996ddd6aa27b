# POWER REVISION (RELEASE 2.0)
# The 2.0 sources are the 1.3 sources with one more patch, applied to copies
# under build/ after the patches of both ECOs. The 1.3 bench, model and cases
# are used as they stand.
LP_DIR     ?= build/low_power
LP_SRC     := $(LP_DIR)/src
LP_FLOW    := $(LP_DIR)/flow
LP_VIEWS   := $(LP_DIR)/views
LP_PATCHES := $(wildcard rev/low_power/rtl.patch)
LP_JSON    := rev/low_power/design.json

lp_src_inputs := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) \
    $(ECO_PATCHES) $(RS_PATCHES) $(LP_PATCHES)

$(LP_DIR)/stamps/%.sha: $$(lp_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $(lp_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every patch must apply exactly, as for the ECOs.
$(LP_SRC)/applied.txt: $(LP_DIR)/stamps/src.sha
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r rtl tb model tests $(LP_SRC)/
	@for patch in $(ECO_PATCHES) $(RS_PATCHES) $(LP_PATCHES); do \
	    patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch > $(LP_DIR)/patch.log 2>&1 \
	        || { cat $(LP_DIR)/patch.log; rm -rf $(LP_SRC); exit 1; }; \
	    echo $$patch >> $@; \
	done
	@find $(LP_SRC) -name '*.orig' -o -name '*.rej' | grep . && { rm -rf $(LP_SRC); exit 1; } || true

# design.json names the tree under build/low_power, which sign-off reads. A
# trial tree elsewhere (LP_DIR) is built from its own copy.
lp_rtl_files = $(patsubst build/low_power/src/%,$(LP_SRC)/%,\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_JSON)"))["files"]))'))

$(lp_rtl_files): $(LP_SRC)/applied.txt ;

.PHONY: lp-sources lp-sim
lp-sources: $(LP_SRC)/applied.txt

# The 1.3 bench on the 2.0 RTL, in Verilator as sign-off runs it.
lp-sim: lp-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_JSON) SIM_DIR=$(LP_DIR)/sim

# LAYOUT
# The block's own flow from synthesis on the 2.0 sources, with the 1.1
# floorplan, macro, pin and grid scripts. The clock tree stage places the
# unit gates before the tree is built and sizes the late branches, and the
# detailed routing stage evens out the routed tree.
LP_CTS_SCRIPT ?= rev/low_power/cts.tcl
LP_VARS = FLOW_DIR=$(LP_FLOW) VIEWS_DIR=$(LP_VIEWS) RTL_FILES="$(lp_rtl_files)" CTS_SCRIPT=$(LP_CTS_SCRIPT) \
    DROUTE_SCRIPT=rev/low_power/route_detail.tcl DROUTE_EXTRA="flow/route_detail.tcl tools/clock_repair.tcl" \
    PORT_CELLS=$(LP_PORT_CELLS)

.PHONY: lp lp-layout lp-views lp-place
lp-place: lp-sources
	$(MAKE) --no-print-directory $(LP_VARS) detail

lp-layout: lp-sources
	$(MAKE) --no-print-directory $(LP_VARS) layout

lp-views: lp-layout
	$(MAKE) --no-print-directory $(LP_VARS) views

lp: lp-views

# OWN CHECKS ON THE 2.0 LAYOUT
# The block's own checks with the 2.0 scan chains, RTL and views, the
# equivalence of the routed netlist with the 2.0 RTL, and the checks of the
# revision: idle power, the gating census, the wake-up runs, the port
# comparison with 1.3 and the abstract. The census of 1.3 reads sign-off's
# per-instance power of the 1.3 run and that of the 2.0 run from
# LP_SIGNOFF_OUT.
LP_SIGNOFF_OUT ?= build/signoff

lp_check_vars = $(LP_VARS) CHECK_DIR=$(LP_DIR)/checks \
    CHECK_LAYOUT=$(LP_FLOW)/final.odb CHECK_DEF=$(LP_FLOW)/final.def CHECK_CHAINS=$(LP_FLOW)/scan_chains.tsv

.PHONY: lp-own-checks lp-revision-checks lp-abstract lp-prebuild
lp-own-checks: lp-views
	$(MAKE) --no-print-directory $(lp_check_vars) own-checks equivalence
	$(MAKE) --no-print-directory lp-revision-checks

# Release 1.3 is over the idle target, so its run must end in that verdict
# and no other.
lp-revision-checks:
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(RS_FLOW) IDLE_VIEWS=$(RS_VIEWS) \
	    || grep -q '^IDLE POWER FAIL: .* over the limit' $(POWER_DIR)/idle_row_start/report.txt
	$(MAKE) --no-print-directory idle-power idle-power-selftest IDLE_FLOW=$(LP_FLOW) IDLE_VIEWS=$(LP_VIEWS)
	$(MAKE) --no-print-directory power-census CENSUS_POWER=$(LP_SIGNOFF_OUT)/glasseye_ldc_row_start/power/instances.tsv
	$(MAKE) --no-print-directory gating-census \
	    GATING_POWER=$(LP_SIGNOFF_OUT)/glasseye_ldc_low_power/power/instances.tsv \
	    GATING_ACTIVITY=$(POWER_DIR)/workload_low_power/activity.saif
	$(MAKE) --no-print-directory power-census-selftest
	$(MAKE) --no-print-directory lp-wakeup lp-wakeup-selftest
	$(MAKE) --no-print-directory lp-compare lp-compare-selftest
	$(MAKE) --no-print-directory lp-abstract lp-abstract-selftest
	$(MAKE) --no-print-directory lp-antenna-compare lp-antenna-compare-selftest
	$(MAKE) --no-print-directory lp-invariant lp-invariant-selftest

# The simulations behind these checks take a bench build of about twenty
# minutes each, so they can be run side by side once the layouts exist,
# while the sign-off runs go on: the unit enables on 1.3, the gate-level
# workload of 1.3 and 2.0, the wake-up bench and the port trace binaries.
lp-prebuild: lp-sources rs-sources
	$(MAKE) --no-print-directory lp-late-sources $(WAKEUP_DESIGN)
	$(MAKE) --no-print-directory -k -j 7 lp-prebuild-jobs

.PHONY: lp-prebuild-jobs prebuild-enables prebuild-enables-selftest prebuild-workload-1.3 \
    prebuild-workload-2.0 prebuild-wakeup prebuild-compare prebuild-invariant
lp-prebuild-jobs: prebuild-enables prebuild-enables-selftest prebuild-workload-1.3 prebuild-workload-2.0 \
    prebuild-wakeup prebuild-compare prebuild-invariant

# Each job starts a few seconds after the one before, so that their makes
# do not check the patched trees' stamps at the same moment.
prebuild-compare: CMP_BUILD_JOBS = 5

prebuild-compare:
	$(call cmp_build,1.3/bench 2.0/bench 1.3/wakeup 2.0/wakeup late/bench) > $(LP_DIR)/prebuild_compare.log 2>&1
prebuild-enables:
	sleep 10; $(MAKE) --no-print-directory lp-enables > $(LP_DIR)/prebuild_enables.log 2>&1
prebuild-enables-selftest:
	sleep 20; $(MAKE) --no-print-directory lp-enables-selftest > $(LP_DIR)/prebuild_enables_selftest.log 2>&1
prebuild-workload-1.3:
	sleep 30; $(MAKE) --no-print-directory idle-power-workload IDLE_FLOW=$(RS_FLOW) IDLE_VIEWS=$(RS_VIEWS) \
	    > $(LP_DIR)/prebuild_workload_1.3.log 2>&1
prebuild-workload-2.0:
	sleep 40; $(MAKE) --no-print-directory idle-power-workload IDLE_FLOW=$(LP_FLOW) IDLE_VIEWS=$(LP_VIEWS) \
	    > $(LP_DIR)/prebuild_workload_2.0.log 2>&1
prebuild-invariant:
	sleep 60; $(MAKE) --no-print-directory lp-invariant > $(LP_DIR)/prebuild_invariant.log 2>&1
prebuild-wakeup:
	sleep 50; $(MAKE) --no-print-directory $(WAKEUP_DIR)/verilator/wakeup_tb DESIGN_JSON=$(WAKEUP_DESIGN) \
	    SIM_DIR=$(WAKEUP_DIR) SIM_THREADS=2 > $(LP_DIR)/prebuild_wakeup.log 2>&1

# The abstract's pins, obstructions and outline must be those of release
# 1.1. Its antenna figures describe the block's own wiring and cells behind
# each pin, which a new layout changes, so they are compared apart:
# lp-abstract-bytes holds the whole file to 1.1's and prints the pins whose
# antenna figures moved.
LP_ABSTRACT := $(LP_DIR)/abstract

.PHONY: lp-abstract-bytes lp-abstract-selftest
lp-abstract: lp-views
	@test -f $(VIEWS_DIR)/glasseye_ldc.lef || { echo "no 1.1 abstract $(VIEWS_DIR)/glasseye_ldc.lef"; exit 1; }
	@mkdir -p $(LP_ABSTRACT)
	grep -v ANTENNA $(VIEWS_DIR)/glasseye_ldc.lef > $(LP_ABSTRACT)/geometry_1.1.lef
	grep -v ANTENNA $(LP_VIEWS)/glasseye_ldc.lef > $(LP_ABSTRACT)/geometry_2.0.lef
	diff $(LP_ABSTRACT)/geometry_1.1.lef $(LP_ABSTRACT)/geometry_2.0.lef
	@echo "abstract geometry equals release 1.1's"

lp-abstract-bytes: lp-abstract
	@awk '/^ *PIN / { pin = $$2 } /ANTENNA/ { print pin, $$0 }' $(VIEWS_DIR)/glasseye_ldc.lef > $(LP_ABSTRACT)/antenna_1.1.txt
	@awk '/^ *PIN / { pin = $$2 } /ANTENNA/ { print pin, $$0 }' $(LP_VIEWS)/glasseye_ldc.lef > $(LP_ABSTRACT)/antenna_2.0.txt
	@echo "pins whose antenna figures differ from 1.1: $$(diff $(LP_ABSTRACT)/antenna_1.1.txt $(LP_ABSTRACT)/antenna_2.0.txt \
	    | sed -n 's/^> \([^ ]*\) .*/\1/p' | sort -u | wc -l) of $$(grep -c '^ *PIN ' $(LP_VIEWS)/glasseye_ldc.lef)"
	cmp $(VIEWS_DIR)/glasseye_ldc.lef $(LP_VIEWS)/glasseye_ldc.lef

# Two bits of one bus that change places in the 2.0 abstract must fail the
# comparison of its geometry with 1.1's.
lp-abstract-selftest: lp-abstract
	python3 scripts/swap_pins.py $(LP_VIEWS)/glasseye_ldc.lef 'rect_data[2]' 'rect_data[9]' \
	    --out $(LP_ABSTRACT)/swapped_pins.lef
	grep -v ANTENNA $(LP_ABSTRACT)/swapped_pins.lef > $(LP_ABSTRACT)/geometry_swapped.lef
	! diff -q $(LP_ABSTRACT)/geometry_1.1.lef $(LP_ABSTRACT)/geometry_swapped.lef
	test "$$(diff $(LP_ABSTRACT)/geometry_1.1.lef $(LP_ABSTRACT)/geometry_swapped.lef | grep -c '^>')" -ge 2

# Clock insertion and interface slack of the 2.0 layout, for the
# integration notes.
.PHONY: lp-interface
lp-interface: lp-views
	$(MAKE) --no-print-directory $(lp_check_vars) clock-insertion interface-slack
