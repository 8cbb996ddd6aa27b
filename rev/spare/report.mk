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

# SPARE CELL REPORT (RELEASE 2.3)
# The 2.3 layout with the connections that its metal change cut and made.
# The spares that they name are reported as used and checked against them
# in place of the flops and ties checks. The arrivals come from the 2.3
# layout through the rule above.
FD_SPARE_DIR = $(FD_DIR)/spare
FD_CONNECTIONS = $(FD_FLOW)/reports/metal_connections.tsv
fd_spare_layout = --def $(FD_FLOW)/final.def --chains $(FD_FLOW)/scan_chains.tsv

.PHONY: fd-spare-report fd-spare-report-selftest

fd-spare-report: $$(FD_SPARE_DIR)/arrivals.tsv $$(FD_FLOW)/final.def $$(FD_FLOW)/scan_chains.tsv $$(FD_CONNECTIONS) \
        $(LAYOUT_LEFS) scripts/spare_report.py
	@window=$$(awk '/^# clk registers [0-9]+ without the spare flops:/ { print $$(NF-3), $$(NF-1) }' $<); \
	test -n "$$window" || { echo "$< gives no spread of the registers of clk"; exit 1; }; \
	echo "arrival window $$window ns"; \
	$(SPARE_REPORT) $(fd_spare_layout) --used $(FD_CONNECTIONS) \
	    --arrivals $< --arrival-window $$window --out $(FD_SPARE_DIR)/report.txt

# SELF-TEST (RELEASE 2.3)
# Each bad input is made from the 2.3 layout or its connections and is
# judged by the 2.2 macro, with its folder moved to this one. A make row on
# the wrong net, an input of a used gate taken off its net, and a cut input
# put back on its tie net must each fail the used check. A used gate and
# the used flop left out of the file must fail the ties and flops checks,
# and the used check where a net made by the file reaches them. So must a
# pin of a used gate whose rows are dropped, since it is left on logic. A
# line that cannot be read and a missing file must stop the report with
# status 2.
FD_SELFTEST = $(FD_SPARE_DIR)/selftest

fd-spare-report-selftest: SP_SELFTEST = $(FD_SELFTEST)
fd-spare-report-selftest: $$(FD_FLOW)/final.def $$(FD_FLOW)/scan_chains.tsv $$(FD_CONNECTIONS) $(LAYOUT_LEFS) \
        scripts/spare_report.py
	@mkdir -p $(FD_SELFTEST)
	$(SPARE_REPORT) $(fd_spare_layout) --used $(FD_CONNECTIONS) --out $(FD_SELFTEST)/layout.txt > /dev/null; \
	    test $$? -le 1
	grep '^MISS' $(FD_SELFTEST)/layout.txt || true

	awk -F '\t' -v OFS='\t' '$$1 == "make" && $$2 == "spare_09_04_and2_0" && $$3 == "B" { $$4 = "fill_enable"; changed++ } \
	    { print } END { exit changed != 1 }' $(FD_CONNECTIONS) > $(FD_SELFTEST)/wrong_net.tsv
	$(call spare_must_miss,$(fd_spare_layout) --used $(FD_SELFTEST)/wrong_net.tsv,wrong_net,used,\
	    spare_09_04_and2_0/B is on fill_enable_far and not on fill_enable as the file makes it)

	sed -E 's/\( spare_01_03_or2_0 A \) ?//' $(FD_FLOW)/final.def > $(FD_SELFTEST)/floating.def
	! grep -qF '( spare_01_03_or2_0 A )' $(FD_SELFTEST)/floating.def
	$(call spare_must_miss,--def $(FD_SELFTEST)/floating.def --chains $(FD_FLOW)/scan_chains.tsv \
	    --used $(FD_CONNECTIONS),floating,used,spare_01_03_or2_0/A floats on no net)

	sed -E -e 's/\( spare_01_03_buf_0 A \) ?//' -e 's/(\( spare_01_03_tielo_3 L_LO \))/\1 ( spare_01_03_buf_0 A )/' \
	    $(FD_FLOW)/final.def > $(FD_SELFTEST)/uncut.def
	test "$$(grep -c '( spare_01_03_buf_0 A )' $(FD_SELFTEST)/uncut.def)" -eq 1 && \
	    grep -qF 'L_LO ) ( spare_01_03_buf_0 A )' $(FD_SELFTEST)/uncut.def
	$(call spare_must_miss,--def $(FD_SELFTEST)/uncut.def --chains $(FD_FLOW)/scan_chains.tsv \
	    --used $(FD_CONNECTIONS),uncut,used,spare_01_03_buf_0/A is still on spare_01_03_lo3 although the file cuts it)

	grep -v -P '\tspare_09_04_and2_0\t' $(FD_CONNECTIONS) > $(FD_SELFTEST)/unlisted_gate.tsv
	$(call spare_must_miss,$(fd_spare_layout) --used $(FD_SELFTEST)/unlisted_gate.tsv,unlisted_gate,ties used,\
	    spare_09_04_and2_0/X drives fill_left_valid)
	grep -xF '    the made net fill_left_valid reaches spare_09_04_and2_0/X although the file does not name spare_09_04_and2_0' \
	    $(FD_SELFTEST)/unlisted_gate.txt

	grep -v -P '\tspare_01_03_flop_0\t' $(FD_CONNECTIONS) > $(FD_SELFTEST)/unlisted_flop.tsv
	$(call spare_must_miss,$(fd_spare_layout) --used $(FD_SELFTEST)/unlisted_flop.tsv,unlisted_flop,flops used,\
	    spare_01_03_flop_0 has D on fill_disable_next not on its Q net spare_01_03_flop_0_q)
	grep -xF '    the made net fill_disable_next reaches spare_01_03_flop_0/D although the file does not name spare_01_03_flop_0' \
	    $(FD_SELFTEST)/unlisted_flop.txt

	awk -F '\t' '!($$2 == "spare_01_03_and2_0" && $$3 == "B")' $(FD_CONNECTIONS) > $(FD_SELFTEST)/unrecorded_pin.tsv
	$(call spare_must_miss,$(fd_spare_layout) --used $(FD_SELFTEST)/unrecorded_pin.tsv,unrecorded_pin,used,\
	    spare_01_03_and2_0/B is unused and on _02295_ not on a tie net of group 01_03)

	sed '2s/^make\t/join\t/; 2s/^cut\t/join\t/' $(FD_CONNECTIONS) > $(FD_SELFTEST)/unreadable.tsv
	$(SPARE_REPORT) $(fd_spare_layout) --used $(FD_SELFTEST)/unreadable.tsv 2> $(FD_SELFTEST)/unreadable.txt; \
	    test $$? -eq 2
	grep '$(FD_SELFTEST)/unreadable.tsv:2: cannot read: join' $(FD_SELFTEST)/unreadable.txt
	$(SPARE_REPORT) $(fd_spare_layout) --used $(FD_SELFTEST)/no_such.tsv 2> $(FD_SELFTEST)/missing.txt; \
	    test $$? -eq 2
	grep 'cannot read connections $(FD_SELFTEST)/no_such.tsv' $(FD_SELFTEST)/missing.txt
	@echo "spare report self-test (2.3): 8 bad inputs caught"
