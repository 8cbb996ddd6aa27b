# NEAR-RANGE CUT (RELEASE 1.2)
# The change is a set of patches to the frozen sources. Make applies them to
# copies under build/, so that rtl/, tb/, model/ and tests/ stay as release
# 1.1 has them and the 1.1 database is still built from them.
ECO_NAME    := near_range
ECO_DIR     ?= build/eco/near_range
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_VIEWS   := $(ECO_DIR)/views
ECO_PATCHES := $(wildcard $(addprefix eco/near_range/,rtl.patch model.patch tb.patch cases.patch))
ECO_JSON    := eco/near_range/design.json

eco_src_inputs := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO_PATCHES)

$(ECO_DIR)/stamps/%.sha: $$(eco_$$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "mode $(SDC_MODE)"; sha256sum $(eco_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each patch must apply exactly, with no fuzz and no offset left unnoticed.
$(ECO_SRC)/applied.txt: $(ECO_DIR)/stamps/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	    echo $$patch >> $@; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { rm -rf $(ECO_SRC); exit 1; } || true

.PHONY: eco-sources eco-sim eco-cases-patch eco-model eco-cases-check
eco-sources: $(ECO_SRC)/applied.txt

# The cases patch is generated from the patched model; write it again after
# a change to the model patch. The check fails when the committed patch is
# stale or edited.
eco-cases-patch: eco-sources
	scripts/eco_cases_patch.sh $(ECO_SRC) eco/near_range/cases.patch

eco-cases-check: eco-sources
	scripts/eco_cases_patch.sh $(ECO_SRC) $(ECO_DIR)/cases.patch
	diff -q eco/near_range/cases.patch $(ECO_DIR)/cases.patch

# The patched model's self-checks, in the patched tree.
eco-model: eco-sources
	cd $(ECO_SRC) && python3 -m pytest model -q -p no:cacheprovider

# The patched bench on the patched RTL, in Verilator as sign-off runs it.
eco-sim: eco-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_DIR)/sim

# FROZEN EXCEPTIONS
# The ECO configuration names every new flop, new clock buffer and removed
# gate. The committed list is generated from the layout's reports and must
# equal a fresh one.
ECO_FROZEN := eco/near_range/frozen.toml
ECO_REPORTS = $(ECO_FLOW)/reports

.PHONY: eco-frozen eco-frozen-check eco-frozen-selftest eco-picture
eco-frozen: $(ECO_FLOW)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO_REPORTS)/eco_cells.txt --removed $(ECO_REPORTS)/eco_removed.txt \
	    --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_FLOW)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO_REPORTS)/eco_cells.txt --removed $(ECO_REPORTS)/eco_removed.txt \
	    --out $(ECO_REPORTS)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_REPORTS)/frozen.toml

# A removed gate missing from the layout's report must fail the check.
eco-frozen-selftest: $(ECO_FLOW)/final.odb
	sed 1d $(ECO_REPORTS)/eco_removed.txt > $(ECO_REPORTS)/eco_removed_short.txt
	python3 scripts/eco_frozen.py --cells $(ECO_REPORTS)/eco_cells.txt --removed $(ECO_REPORTS)/eco_removed_short.txt \
	    --out $(ECO_REPORTS)/frozen_short.toml
	! diff $(ECO_FROZEN) $(ECO_REPORTS)/frozen_short.toml

# OWN CHECKS ON THE ECO LAYOUT
# The block's own checks, with its scan chains, its RTL and its views, and
# the equivalence of the ECO's netlist with the patched RTL.
eco_check_vars = FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) CHECK_DIR=$(ECO_DIR)/checks \
    CHECK_LAYOUT=$(ECO_FLOW)/final.odb CHECK_DEF=$(ECO_FLOW)/final.def CHECK_CHAINS=$(ECO_FLOW)/scan_chains.tsv \
    RTL_FILES="$(eco_rtl_files)" -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/1_synth.v \
    -o $(ECO_FLOW)/scan_chains.tsv

eco_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')

.PHONY: eco-own-checks
eco-own-checks: eco-views
	$(MAKE) --no-print-directory $(eco_check_vars) own-checks equivalence
	$(MAKE) --no-print-directory eco-frozen-check eco-frozen-selftest

# PICTURE
# The ECO layout with its cells framed by kind: new cones red, new flops
# yellow, their clock buffers cyan, the timing round's buffers magenta.
eco: eco-picture

eco-picture: eco-layout
	python3 scripts/eco_picture.py --gds $(ECO_FLOW)/final.gds --def $(ECO_FLOW)/final.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --cells $(ECO_FLOW)/reports/eco_cells.txt --out $(ECO_FLOW)/eco_cells.png

# Clock insertion and interface slack of the ECO layout, for the
# integration notes.
.PHONY: eco-interface
eco-interface: eco-views
	$(MAKE) --no-print-directory $(eco_check_vars) clock-insertion interface-slack

# The patched sources come with applied.txt, so that a clean checkout knows
# how to make them.
$(eco_rtl_files): $(ECO_SRC)/applied.txt ;
