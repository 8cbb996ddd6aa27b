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

lp_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_JSON)"))["files"]))')

$(lp_rtl_files): $(LP_SRC)/applied.txt ;

.PHONY: lp-sources lp-sim
lp-sources: $(LP_SRC)/applied.txt

# The 1.3 bench on the 2.0 RTL, in Verilator as sign-off runs it.
lp-sim: lp-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(LP_JSON) SIM_DIR=$(LP_DIR)/sim

# LAYOUT
# The block's own flow from synthesis on the 2.0 sources, with the 1.1
# floorplan, macro, pin and grid scripts. Only the clock tree stage differs:
# it places the unit gates before the tree is built.
LP_VARS = FLOW_DIR=$(LP_FLOW) VIEWS_DIR=$(LP_VIEWS) RTL_FILES="$(lp_rtl_files)" CTS_SCRIPT=rev/low_power/cts.tcl

.PHONY: lp lp-layout lp-views lp-place
lp-place: lp-sources
	$(MAKE) --no-print-directory $(LP_VARS) detail

lp-layout: lp-sources
	$(MAKE) --no-print-directory $(LP_VARS) layout

lp-views: lp-layout
	$(MAKE) --no-print-directory $(LP_VARS) views

lp: lp-views
