# ROW-START GAP (RELEASE 1.3)
# The change is a set of patches applied after the near-range patches to
# copies under build/, so that rtl/, tb/, model/, tests/ and eco/near_range/
# stay as releases 1.1 and 1.2 have them, and their databases are still
# built from them.
RS_DIR     ?= build/eco/row_start
RS_SRC     := $(RS_DIR)/src
RS_FLOW    := $(RS_DIR)/flow
RS_VIEWS   := $(RS_DIR)/views
RS_PATCHES := $(wildcard $(addprefix eco/row_start/,rtl.patch model.patch tb.patch))
RS_JSON    := eco/row_start/design.json

rs_src_inputs := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO_PATCHES) $(RS_PATCHES)

$(RS_DIR)/stamps/%.sha: $$(rs_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $(rs_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each patch must apply exactly, with no fuzz and no offset left unnoticed:
# first those of release 1.2, then those of release 1.3.
$(RS_SRC)/applied.txt: $(RS_DIR)/stamps/src.sha
	@rm -rf $(RS_SRC)
	@mkdir -p $(RS_SRC)
	cp -r rtl tb model tests $(RS_SRC)/
	@for patch in $(ECO_PATCHES) $(RS_PATCHES); do \
	    patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(RS_SRC) < $$patch > $(RS_DIR)/patch.log 2>&1 \
	        || { cat $(RS_DIR)/patch.log; rm -rf $(RS_SRC); exit 1; }; \
	    echo $$patch >> $@; \
	done
	@find $(RS_SRC) -name '*.orig' -o -name '*.rej' | grep . && { rm -rf $(RS_SRC); exit 1; } || true

rs_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RS_JSON)"))["files"]))')

# The patched sources come with applied.txt, so that a clean checkout knows
# how to make them.
$(rs_rtl_files): $(RS_SRC)/applied.txt ;

.PHONY: rs-sources rs-sim rs-model
rs-sources: $(RS_SRC)/applied.txt

# The model's self-checks, in the patched tree.
rs-model: rs-sources
	cd $(RS_SRC) && python3 -m pytest model -q -p no:cacheprovider

# The release 1.3 bench on the release 1.3 RTL, in Verilator as sign-off runs it.
rs-sim: rs-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(RS_JSON) SIM_DIR=$(RS_DIR)/sim

# FROZEN EXCEPTIONS
# The configuration names every new flop, new clock buffer and removed gate
# of this ECO. The committed list is generated from the layout's reports and
# must equal a fresh one.
RS_FROZEN  := eco/row_start/frozen.toml
RS_REPORTS  = $(RS_FLOW)/reports
rs_frozen   = python3 scripts/eco_frozen.py --eco "the row-start ECO's" --target rs \
    --removed-reason 'gates were left without load by the patch and removed.' \
    --removed $(RS_REPORTS)/eco_removed.txt

.PHONY: rs-frozen rs-frozen-check rs-frozen-selftest rs-picture
rs-frozen: $(RS_FLOW)/final.odb
	$(rs_frozen) --cells $(RS_REPORTS)/eco_cells.txt --out $(RS_FROZEN)

rs-frozen-check: $(RS_FLOW)/final.odb
	$(rs_frozen) --cells $(RS_REPORTS)/eco_cells.txt --out $(RS_REPORTS)/frozen.toml
	diff $(RS_FROZEN) $(RS_REPORTS)/frozen.toml

# A new flop missing from the committed list must fail the check.
rs-frozen-selftest: $(RS_FLOW)/final.odb
	{ cat $(RS_REPORTS)/eco_cells.txt; printf 'u_window.u_drain.extra_flop\tsg13g2_sdfrbpq_1\tregister\n'; } \
	    > $(RS_REPORTS)/eco_cells_extra.txt
	$(rs_frozen) --cells $(RS_REPORTS)/eco_cells_extra.txt --out $(RS_REPORTS)/frozen_extra.toml
	! diff $(RS_FROZEN) $(RS_REPORTS)/frozen_extra.toml

# OWN CHECKS ON THE ECO LAYOUT
# The block's own checks, with its scan chains, its RTL and its views, and
# the equivalence of the ECO's netlist with the patched RTL.
rs_check_vars = FLOW_DIR=$(RS_FLOW) VIEWS_DIR=$(RS_VIEWS) CHECK_DIR=$(RS_DIR)/checks \
    CHECK_LAYOUT=$(RS_FLOW)/final.odb CHECK_DEF=$(RS_FLOW)/final.def CHECK_CHAINS=$(RS_FLOW)/scan_chains.tsv \
    RTL_FILES="$(rs_rtl_files)" -o $(RS_FLOW)/final.odb -o $(RS_FLOW)/final.def -o $(RS_FLOW)/1_synth.v \
    -o $(RS_FLOW)/scan_chains.tsv

.PHONY: rs-own-checks rs-interface
rs-own-checks: rs-views
	$(MAKE) --no-print-directory $(rs_check_vars) own-checks equivalence
	$(MAKE) --no-print-directory rs-frozen-check rs-frozen-selftest

# Clock insertion and interface slack of the ECO layout, for the
# integration notes.
rs-interface: rs-views
	$(MAKE) --no-print-directory $(rs_check_vars) clock-insertion interface-slack

# PICTURE
# The ECO layout with its cells framed by kind, as for release 1.2.
rs: rs-picture

rs-picture: rs-layout
	python3 scripts/eco_picture.py --gds $(RS_FLOW)/final.gds --def $(RS_FLOW)/final.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --cells $(RS_FLOW)/reports/eco_cells.txt --out $(RS_FLOW)/eco_cells.png

# DIAGNOSIS
# The drain's state on every edge before the gaps of backpressure seeds 8
# and 14, on the 1.2 RTL and bench, as the run record "Row-start gap" shows
# it. Outside CI; the build takes about ten minutes.
TRACE_DIR := $(RS_DIR)/trace
TRACE_SOURCES = $(SIM_MODELS) $(shell python3 -c 'import json; d = json.load(open("$(ECO_JSON)")); \
    print(" ".join(d["files"] + d["bench"]["files"]))') eco/row_start/drain_trace.sv

.PHONY: rs-trace
rs-trace: eco-sources
	@mkdir -p $(TRACE_DIR)
	verilator --binary --timing --x-initial unique --x-assign unique -j $(THREADS) -Wno-fatal -DFUNCTIONAL \
	    --top-module drain_trace --Mdir $(TRACE_DIR)/obj -o ../drain_trace $(TRACE_SOURCES) \
	    > $(TRACE_DIR)/build.log 2>&1 || { tail -n 20 $(TRACE_DIR)/build.log; exit 1; }
	$(TRACE_DIR)/drain_trace +test=backpressure +seed=8 +cases=$(ECO_SRC)/tests/cases +verilator+rand+reset+2 \
	    +verilator+seed+8 +verilator+quiet +period_ns=8.7 +trace_from_ns=3061134 +trace_to_ns=3061231 \
	    | grep -E 'TRACE|ERROR' > $(TRACE_DIR)/seed_8.txt; cat $(TRACE_DIR)/seed_8.txt
	$(TRACE_DIR)/drain_trace +test=backpressure +seed=14 +cases=$(ECO_SRC)/tests/cases +verilator+rand+reset+2 \
	    +verilator+seed+14 +verilator+quiet +period_ns=8.7 +trace_from_ns=1587093 +trace_to_ns=1587190 \
	    | grep -E 'TRACE|ERROR' > $(TRACE_DIR)/seed_14.txt; cat $(TRACE_DIR)/seed_14.txt
