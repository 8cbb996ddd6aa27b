# NEAR-RANGE CUT (RELEASE 1.2)
# The change is a set of patches to the frozen sources. Make applies them to
# copies under build/, so that rtl/, tb/, model/ and tests/ stay as release
# 1.1 has them and the 1.1 database is still built from them.
ECO_NAME    := near_range
ECO_DIR     ?= build/eco/near_range
ECO_SRC     := $(ECO_DIR)/src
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

.PHONY: eco-sources eco-sim
eco-sources: $(ECO_SRC)/applied.txt

# The patched bench on the patched RTL, in Verilator as sign-off runs it.
eco-sim: eco-sources
	$(MAKE) --no-print-directory sim-verilator DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_DIR)/sim
