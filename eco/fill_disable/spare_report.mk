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
