# SPARE CELL REPORT (RELEASE 2.2)
# The groups, their reach, the free sites and the spare flops' clocks, read
# from the layout as it stands in SP_DIR: run sp-place or sp-layout first.
# This file is read before spare.mk, so the tree's files are named through
# the stem of a pattern rule or through second expansion.
SPARE_REPORT = python3 scripts/spare_report.py $(addprefix --lef ,$(LAYOUT_LEFS))
SP_REPORT_DIR = $(SP_DIR)/spare

# Unless given as LOW HIGH in ns, the window of the spare flops' arrivals
# is the spread of the other registers of clk.
SP_ARRIVAL_WINDOW ?=

.PHONY: sp-spare-report sp-spare-placed sp-spare-report-selftest

# ARRIVALS
# The rising edge of clk at every spare flop at the slow corner, with the
# spread over the registers of clk as comment lines.
%/spare/arrivals.tsv: %/flow/final.odb %/flow/final.slow.spef $(SDC_FILE) flow/common.tcl scripts/spare_arrivals.tcl
	@mkdir -p $(@D)
	@FLOW_DIR=$*/flow SPARE_ARRIVALS=$@.new $(LAYPNR) -log $(@D)/arrivals.log scripts/spare_arrivals.tcl > /dev/null \
	    || { tail -5 $(@D)/arrivals.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -h '^# clk registers' $@

# REPORTS
sp-spare-report: $$(SP_REPORT_DIR)/arrivals.tsv $$(SP_FLOW)/final.def $$(SP_FLOW)/scan_chains.tsv \
        $(LAYOUT_LEFS) scripts/spare_report.py
	@window="$(SP_ARRIVAL_WINDOW)"; \
	test -n "$$window" || window=$$(awk '/^# clk registers [0-9]+ without the spare flops:/ { print $$(NF-3), $$(NF-1) }' $<); \
	test -n "$$window" || { echo "$< gives no spread of the registers of clk"; exit 1; }; \
	echo "arrival window $$window ns"; \
	$(SPARE_REPORT) --def $(SP_FLOW)/final.def --chains $(SP_FLOW)/scan_chains.tsv \
	    --arrivals $< --arrival-window $$window --out $(SP_REPORT_DIR)/report.txt

sp-spare-placed: $$(SP_FLOW)/7_detail.def $$(SP_FLOW)/scan_chains.tsv $(LAYOUT_LEFS) scripts/spare_report.py
	@mkdir -p $(SP_REPORT_DIR)
	$(SPARE_REPORT) --def $(SP_FLOW)/7_detail.def --chains $(SP_FLOW)/scan_chains.tsv --out $(SP_REPORT_DIR)/placed.txt

# SELF-TEST
# Each bad input is made from the placed layout and must fail with its own
# miss, which the layout itself must not show, and with no check missed
# that the layout passes, other than those given: arguments, name, checks,
# miss.
SP_SELFTEST = $(SP_REPORT_DIR)/selftest
SP_SELFTEST_GROUP ?= 05_01
SP_SELFTEST_NEIGHBOURS ?= 04_01|05_00|06_01
SP_SELFTEST_FLOP ?= spare_03_02_flop_0
SP_LEAF_GATE := u_point_path.u_point_output.u_output_gate
sp_selftest_chains = --chains $(SP_FLOW)/scan_chains.tsv

define spare_must_miss
	$(SPARE_REPORT) $(1) --out $(SP_SELFTEST)/$(2).txt > /dev/null; test $$? -eq 1
	grep -xF '    $(strip $(4))' $(SP_SELFTEST)/$(2).txt
	! grep -qxF '    $(strip $(4))' $(SP_SELFTEST)/layout.txt
	extra=$$(sed -n 's/^MISS \([a-z]*\):.*/\1/p' $(SP_SELFTEST)/$(2).txt | grep -vxF -e '' \
	    $(foreach check,$(3),-e $(check)) $$(sed -n 's/^MISS \([a-z]*\):.*/-e \1/p' $(SP_SELFTEST)/layout.txt)); \
	test -z "$$extra" || { echo "$(2) also misses $$extra"; exit 1; }
endef

# A group taken out with its cells and connections leaves its tile empty
# and the logic around its centre out of reach of the groups beside it. One
# spare flop moved onto the net of a leaf gate in the point output must fail
# the clock check alone. So must a gate output joined to its group's tie
# net, a spare cell left PLACED, a flop missing from the chains and an
# arrival outside the window. A line that cannot be read and a missing file
# must stop the report with status 2.
sp-spare-report-selftest: $$(SP_FLOW)/7_detail.def $$(SP_FLOW)/scan_chains.tsv $(LAYOUT_LEFS) scripts/spare_report.py
	@mkdir -p $(SP_SELFTEST)
	$(SPARE_REPORT) --def $(SP_FLOW)/7_detail.def $(sp_selftest_chains) --out $(SP_SELFTEST)/layout.txt > /dev/null; \
	    test $$? -le 1
	grep '^MISS' $(SP_SELFTEST)/layout.txt || true

	removed=$$(grep -cE '^ *- spare_$(SP_SELFTEST_GROUP)_[a-z0-9_]+ sg13g2_' $(SP_FLOW)/7_detail.def); \
	test "$$removed" -ge 18 && \
	awk -v removed=$$removed -v group=spare_$(SP_SELFTEST_GROUP)_ ' \
	    $$1 == "COMPONENTS" { $$2 -= removed } \
	    $$1 == "-" && index($$2, group) == 1 && $$3 ~ /^sg13g2_/ { next } \
	    { gsub("\\( " group "[a-z0-9_]+ [A-Z0-9_]+ \\) ?", ""); print }' \
	    $(SP_FLOW)/7_detail.def > $(SP_SELFTEST)/no_group.def
	$(call spare_must_miss,--def $(SP_SELFTEST)/no_group.def $(sp_selftest_chains),no_group,tiles distance,\
	    tile $(SP_SELFTEST_GROUP) holds rows and has no group)
	grep -m 3 -E '^    .* from the nearest group centre \(($(SP_SELFTEST_NEIGHBOURS))\), over' \
	    $(SP_SELFTEST)/no_group.txt

	sed -E -e 's/\( $(SP_SELFTEST_FLOP) CLK \) ?//' \
	    -e 's/(\( $(subst .,\.,$(SP_LEAF_GATE))\.u_cell GCLK \))/\1 ( $(SP_SELFTEST_FLOP) CLK )/' \
	    $(SP_FLOW)/7_detail.def > $(SP_SELFTEST)/leaf_clock.def
	test "$$(grep -c '( $(SP_SELFTEST_FLOP) CLK )' $(SP_SELFTEST)/leaf_clock.def)" -eq 1
	$(call spare_must_miss,--def $(SP_SELFTEST)/leaf_clock.def $(sp_selftest_chains),leaf_clock,clocks,\
	    $(SP_SELFTEST_FLOP) is clocked by the leaf gate $(SP_LEAF_GATE))

	sed -E 's/(\( spare_$(SP_SELFTEST_GROUP)_tielo_0 L_LO \))/\1 ( spare_$(SP_SELFTEST_GROUP)_inv_0 Y )/' \
	    $(SP_FLOW)/7_detail.def > $(SP_SELFTEST)/driven_tie.def
	$(call spare_must_miss,--def $(SP_SELFTEST)/driven_tie.def $(sp_selftest_chains),driven_tie,ties,\
	    spare_$(SP_SELFTEST_GROUP)_inv_0/Y drives spare_$(SP_SELFTEST_GROUP)_lo0)

	sed -E '/^ *- spare_$(SP_SELFTEST_GROUP)_buf_0 / s/\+ FIXED/+ PLACED/' \
	    $(SP_FLOW)/7_detail.def > $(SP_SELFTEST)/placed_spare.def
	$(call spare_must_miss,--def $(SP_SELFTEST)/placed_spare.def $(sp_selftest_chains),placed_spare,contents,\
	    spare_$(SP_SELFTEST_GROUP)_buf_0 is PLACED not FIXED)

	grep -v -P '\t$(SP_SELFTEST_FLOP)$$' $(SP_FLOW)/scan_chains.tsv > $(SP_SELFTEST)/unchained.tsv
	$(call spare_must_miss,--def $(SP_FLOW)/7_detail.def --chains $(SP_SELFTEST)/unchained.tsv,unchained,flops,\
	    $(SP_SELFTEST_FLOP) is on no scan chain)

	{ printf 'instance\tarrival_ns\n'; \
	  grep -oE '^ *- spare_[0-9]{2}_[0-9]{2}_flop_[0-9]+ ' $(SP_FLOW)/7_detail.def | awk '{ print $$2 "\t1.0000" }' \
	      | sed 's/^\($(SP_SELFTEST_FLOP)\)\t.*/\1\t1.6000/'; } > $(SP_SELFTEST)/late.tsv
	$(call spare_must_miss,--def $(SP_FLOW)/7_detail.def $(sp_selftest_chains) \
	    --arrivals $(SP_SELFTEST)/late.tsv --arrival-window 0.9 1.1,late,arrivals,\
	    $(SP_SELFTEST_FLOP) arrives at 1.6000 ns outside 0.9000 to 1.1000 ns)

	sed -E '/^ *- spare_$(SP_SELFTEST_GROUP)_inv_0 / s/\+ FIXED/+ FIXD/' \
	    $(SP_FLOW)/7_detail.def > $(SP_SELFTEST)/unreadable.def
	$(SPARE_REPORT) --def $(SP_SELFTEST)/unreadable.def $(sp_selftest_chains) 2> $(SP_SELFTEST)/unreadable.txt; \
	    test $$? -eq 2
	grep 'component spare_$(SP_SELFTEST_GROUP)_inv_0 has the option FIXD' $(SP_SELFTEST)/unreadable.txt
	$(SPARE_REPORT) --def $(SP_SELFTEST)/no_such.def $(sp_selftest_chains) 2> $(SP_SELFTEST)/missing.txt; \
	    test $$? -eq 2
	grep 'cannot read DEF $(SP_SELFTEST)/no_such.def' $(SP_SELFTEST)/missing.txt
	@echo "spare report self-test: 8 bad inputs caught"
