# PORT CELLS OF RELEASE 1.1
# With LP_PORT_CELLS=$(LP_DIR)/port_cells_1.1.tsv, the power revision's
# detailed placement holds each port's cell to the one on the same port in
# 1.1's routed layout. The release is built without it: 89 pins still
# differed from 1.1's abstract, and setup slack fell from 0.309 to 0.006 ns
# (run record "Release 2.1"). The rule exists only in the revision's own
# make, where 1.1's layout has no rule of its own, so that it is read as it
# stands and never rebuilt.
LP_PORT_CELLS ?=
LP_PORT_LAYOUT := build/flow/final.def

ifneq ($(PORT_CELLS),)
$(PORT_CELLS): $(LP_PORT_LAYOUT) flow/common.tcl rev/low_power/port_cells.tcl
	@mkdir -p $(@D)
	PORT_CELLS_LAYOUT=$(LP_PORT_LAYOUT) PORT_CELLS=$@.new \
	    openroad -no_splash -threads $(THREADS) -exit rev/low_power/port_cells.tcl > $(basename $@).log 2>&1 \
	    || { tail -5 $(basename $@).log; rm -f $@.new; exit 1; }
	@grep -v '^\[INFO' $(basename $@).log || true
	@mv $@.new $@
endif

# ANTENNA FIGURES AGAINST 1.1
# Every pin's antenna figures in the 2.0 abstract against those of 1.1's,
# with the pins that are worse for the chip's own antenna check. The
# abstracts are compared as they stand, so that no layout is rebuilt here:
# run lp first.
ANTENNA_COMPARE := python3 scripts/antenna_compare.py

.PHONY: lp-antenna-compare lp-antenna-compare-selftest
lp-antenna-compare:
	@mkdir -p $(LP_ABSTRACT)
	$(ANTENNA_COMPARE) $(VIEWS_DIR)/glasseye_ldc.lef $(LP_VIEWS)/glasseye_ldc.lef \
	    --out $(LP_ABSTRACT)/antenna_compare.tsv

# A copy of 1.1's abstract with half the gate area on depth_data[0] and one
# more square micron of Metal3 on point_data[0] must come out with exactly
# those two pins worse. A statement without its semicolon, a pin taken out
# and a missing file must each fail the comparison.
ANTENNA_SELFTEST = $(LP_ABSTRACT)/antenna_selftest

antenna_must_fail = $(ANTENNA_COMPARE) $(VIEWS_DIR)/glasseye_ldc.lef $(1) --out $(ANTENNA_SELFTEST)/$(2).tsv \
    > $(ANTENNA_SELFTEST)/$(2).txt; test $$? -eq 1 && grep -q '^ANTENNA COMPARE FAIL: .*$(3)' $(ANTENNA_SELFTEST)/$(2).txt

lp-antenna-compare-selftest:
	@mkdir -p $(ANTENNA_SELFTEST)
	awk '/^ *PIN / { pin = $$2 } \
	    pin == "depth_data[0]" && $$1 == "ANTENNAGATEAREA" { $$2 = sprintf("%.6f", $$2 / 2) } \
	    pin == "point_data[0]" && $$1 == "ANTENNAPARTIALMETALAREA" && $$4 == "Metal3" { $$2 = sprintf("%.6f", $$2 + 1) } \
	    { print }' $(VIEWS_DIR)/glasseye_ldc.lef > $(ANTENNA_SELFTEST)/worse.lef
	$(ANTENNA_COMPARE) $(VIEWS_DIR)/glasseye_ldc.lef $(ANTENNA_SELFTEST)/worse.lef \
	    --out $(ANTENNA_SELFTEST)/worse.tsv | tee $(ANTENNA_SELFTEST)/worse.txt
	grep -q 'pins differing 2, pins worse 2 (0 ' $(ANTENNA_SELFTEST)/worse.txt
	test "$$(awk -F '\t' '$$7 == "yes" { print $$1 }' $(ANTENNA_SELFTEST)/worse.tsv | sort -u | paste -sd ' ')" \
	    = "depth_data[0] point_data[0]"
	sed '0,/ANTENNAGATEAREA/ { /ANTENNAGATEAREA/ s/ *;$$// }' $(VIEWS_DIR)/glasseye_ldc.lef > $(ANTENNA_SELFTEST)/unparseable.lef
	$(call antenna_must_fail,$(ANTENNA_SELFTEST)/unparseable.lef,unparseable,cannot parse: ANTENNAGATEAREA)
	awk '$$1 == "PIN" && $$2 == "scan_out[7]" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "scan_out[7]" { skip = 0 }' \
	    $(VIEWS_DIR)/glasseye_ldc.lef > $(ANTENNA_SELFTEST)/missing_pin.lef
	$(call antenna_must_fail,$(ANTENNA_SELFTEST)/missing_pin.lef,missing_pin,pin scan_out\[7\] is missing)
	$(call antenna_must_fail,$(ANTENNA_SELFTEST)/no_such.lef,missing_file,no file)
	@echo "antenna comparison self-test: 4 bad inputs caught"

# The integration notes list every pin whose figures differ, from the
# comparison of the released abstract. The list is committed with its
# generator.
ANTENNA_NOTES := doc/abstract_antenna.rst

.PHONY: lp-antenna-notes
lp-antenna-notes: lp-antenna-compare
	python3 scripts/antenna_notes.py $(LP_ABSTRACT)/antenna_compare.tsv --release 2.1 --out $(ANTENNA_NOTES)
