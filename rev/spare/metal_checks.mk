# METAL-ONLY CHANGE CHECKS (RELEASE 2.3)
# A layout changed on its metals alone against the layout it was changed
# from: every timing arc within MC_TOLERANCE ns, no layer but the wires and
# vias of Metal1 to Metal5 changed, every cell below the top the same and
# the abstract the same byte for byte. Both sides are read as they stand,
# so that no layout is rebuilt here. The defaults compare 2.1 with 2.2,
# which differ on every count.
MC_REF_VIEWS ?= build/low_power/views
MC_VIEWS     ?= build/spare/views
MC_REF_GDS   ?= build/low_power/flow/final.gds
MC_GDS       ?= build/spare/flow/final.gds
MC_REF_LEF   ?= $(MC_REF_VIEWS)/glasseye_ldc.lef
MC_LEF       ?= $(MC_VIEWS)/glasseye_ldc.lef
MC_OUT       ?= build/metal_checks
MC_TOLERANCE ?= 0.001

MC_VIEWS_COMPARE := python3 scripts/compare_views.py
MC_GDS_LAYERS    := python3 scripts/gds_layers.py
MC_SELFTEST       = $(MC_OUT)/selftest

.PHONY: metal-checks metal-checks-selftest
.PHONY: metal-views-compare metal-views-compare-selftest metal-gds-layers metal-gds-layers-selftest
.PHONY: metal-lef-compare metal-lef-compare-selftest

metal-checks: metal-views-compare metal-gds-layers metal-lef-compare

metal-checks-selftest: metal-views-compare-selftest metal-gds-layers-selftest metal-lef-compare-selftest

# TIMING MODELS
metal-views-compare:
	@mkdir -p $(MC_OUT)
	$(MC_VIEWS_COMPARE) $(MC_REF_VIEWS) $(MC_VIEWS) --tolerance $(MC_TOLERANCE) --out $(MC_OUT)/views.txt

# The bad models are copies of MC_VIEWS, each compared with MC_VIEWS. The
# first value of the first table of one pin raised by 2 ps must be the one
# miss. Raised by 0.5 ps, it must pass as one difference within tolerance.
# A statement outside the subset read, a file cut short and a missing file
# must each stop the comparison with status 2.
MC_SELFTEST_LIB ?= glasseye_ldc_func_slow.lib
MC_SELFTEST_PIN ?= depth_eol
mc_views_selftest = $(MC_SELFTEST)/views

define mc_raise_value
	rm -rf $(mc_views_selftest)/$(1)
	mkdir -p $(mc_views_selftest)/$(1)
	cp $(MC_VIEWS)/glasseye_ldc_*.lib $(mc_views_selftest)/$(1)/
	awk -v pin='$(MC_SELFTEST_PIN)' -v step=$(2) -v values=$(mc_views_selftest)/$(1).values ' \
	    index($$0, "pin(\"" pin "\")") { inside = 1 } \
	    inside && !done && match($$0, /^ *values\("-?[0-9.]+/) { \
	        start = index($$0, "(\"") + 2; size = RSTART + RLENGTH - start; \
	        old = sprintf("%.5f", substr($$0, start, size)); new = sprintf("%.5f", old + step); \
	        $$0 = substr($$0, 1, start - 1) new substr($$0, start + size); done = 1; \
	        print old, new > values } \
	    { print }' $(MC_VIEWS)/$(MC_SELFTEST_LIB) > $(mc_views_selftest)/$(1)/$(MC_SELFTEST_LIB)
	test -s $(mc_views_selftest)/$(1).values
	! cmp -s $(MC_VIEWS)/$(MC_SELFTEST_LIB) $(mc_views_selftest)/$(1)/$(MC_SELFTEST_LIB)
endef

define mc_views_must_stop
	$(MC_VIEWS_COMPARE) $(MC_VIEWS) $(1) --out $(mc_views_selftest)/$(2).txt 2> $(mc_views_selftest)/$(2).err; \
	    test $$? -eq 2
	grep -F '$(3)' $(mc_views_selftest)/$(2).err
endef

metal-views-compare-selftest:
	@mkdir -p $(mc_views_selftest)
	$(call mc_raise_value,raised,0.002)
	$(MC_VIEWS_COMPARE) $(MC_VIEWS) $(mc_views_selftest)/raised --out $(mc_views_selftest)/raised.txt; test $$? -eq 1
	read old new < $(mc_views_selftest)/raised.values; \
	grep -x "MISS $(MC_SELFTEST_LIB): cell glasseye_ldc pin $(MC_SELFTEST_PIN) arc .* 2\.000 ps apart at ([^)]*), $$old ns in reference, $$new ns in target" \
	    $(mc_views_selftest)/raised.txt
	test "$$(grep -c '^MISS' $(mc_views_selftest)/raised.txt)" -eq 1
	grep -q '^SUMMARY .*, largest arc difference 2\.000 ps ' $(mc_views_selftest)/raised.txt

	$(call mc_raise_value,near,0.0005)
	$(MC_VIEWS_COMPARE) $(MC_VIEWS) $(mc_views_selftest)/near --out $(mc_views_selftest)/near.txt
	grep -x "DIFF $(MC_SELFTEST_LIB): cell glasseye_ldc pin $(MC_SELFTEST_PIN) arc .* 0\.500 ps apart at .*, within tolerance" \
	    $(mc_views_selftest)/near.txt
	test "$$(grep -c '^DIFF' $(mc_views_selftest)/near.txt)" -eq 1

	rm -rf $(mc_views_selftest)/unread $(mc_views_selftest)/short $(mc_views_selftest)/missing
	mkdir -p $(mc_views_selftest)/unread $(mc_views_selftest)/short $(mc_views_selftest)/missing
	cp $(MC_VIEWS)/glasseye_ldc_*.lib $(mc_views_selftest)/unread/
	cp $(MC_VIEWS)/glasseye_ldc_*.lib $(mc_views_selftest)/short/
	cp $(MC_VIEWS)/glasseye_ldc_*.lib $(mc_views_selftest)/missing/
	awk -v pin='$(MC_SELFTEST_PIN)' 'index($$0, "pin(\"" pin "\")") { inside = 1 } \
	    { print } inside && !done && /timing\(\) \{/ { print "        when : \"scan_en\";"; done = 1 }' \
	    $(MC_VIEWS)/$(MC_SELFTEST_LIB) > $(mc_views_selftest)/unread/$(MC_SELFTEST_LIB)
	$(call mc_views_must_stop,$(mc_views_selftest)/unread,unread,attribute when is not read in a timing group)
	head -n -3 $(MC_VIEWS)/$(MC_SELFTEST_LIB) > $(mc_views_selftest)/short/$(MC_SELFTEST_LIB)
	$(call mc_views_must_stop,$(mc_views_selftest)/short,short,the file ends inside a statement)
	rm $(mc_views_selftest)/missing/$(MC_SELFTEST_LIB)
	$(call mc_views_must_stop,$(mc_views_selftest)/missing,missing,no file $(mc_views_selftest)/missing/$(MC_SELFTEST_LIB))
	@echo "timing model comparison self-test: 5 bad inputs caught"

# GDS LAYERS
metal-gds-layers:
	@mkdir -p $(MC_OUT)
	$(MC_GDS_LAYERS) $(MC_REF_GDS) $(MC_GDS) --out $(MC_OUT)/gds_layers.txt

# The bad layouts are copies of MC_GDS, each compared with MC_GDS. A square
# micron of Activ in the top cell must fail as the one differing layer. The
# same square on Metal2 must pass as one routing difference. On Metal1 in
# MC_SELFTEST_CELL, it must fail as a changed library cell, and one
# instance of that cell taken out of the top must fail too. A missing file
# must stop the comparison with status 2.
MC_SELFTEST_CELL ?= sg13g2_inv_1
mc_gds_selftest = $(MC_SELFTEST)/gds

# Arguments: layout, copy, cell or - for the top, layer, datatype
mc_gds_square = python3 -c 'import sys, klayout.db as db; \
    layout = db.Layout(); layout.read(sys.argv[1]); \
    cell = layout.top_cell() if sys.argv[3] == "-" else layout.cell(sys.argv[3]); \
    centre = cell.bbox().center(); square = round(1 / layout.dbu); \
    cell.shapes(layout.layer(int(sys.argv[4]), int(sys.argv[5]))).insert( \
        db.Box(centre.x, centre.y, centre.x + square, centre.y + square)); \
    layout.write(sys.argv[2])'

# Arguments: layout, copy, cell
mc_gds_unplace = python3 -c 'import sys, klayout.db as db; \
    layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
    instance = next(instance for instance in top.each_inst() if instance.cell.name == sys.argv[3]); \
    print(sys.argv[3], "taken out at", instance.dcplx_trans); instance.delete(); layout.write(sys.argv[2])'

define mc_gds_run
	$(MC_GDS_LAYERS) $(MC_GDS) $(mc_gds_selftest)/$(1).gds --out $(mc_gds_selftest)/$(1).txt; test $$? -eq $(2)
endef

metal-gds-layers-selftest:
	@mkdir -p $(mc_gds_selftest)
	$(mc_gds_square) $(MC_GDS) $(mc_gds_selftest)/activ.gds - 1 0
	$(call mc_gds_run,activ,1)
	grep -xF 'MISS layer Activ.drawing 1/0 base: top shapes 0 only in reference, 1 only in target, 1.000 um2 apart' \
	    $(mc_gds_selftest)/activ.txt
	test "$$(grep -c '^MISS' $(mc_gds_selftest)/activ.txt)" -eq 1
	grep -q '^SUMMARY 1 layers differ (1 base, 0 routing, 0 top routing, 0 other)' $(mc_gds_selftest)/activ.txt

	$(mc_gds_square) $(MC_GDS) $(mc_gds_selftest)/metal2.gds - 10 0
	$(call mc_gds_run,metal2,0)
	grep -q '^DIFF layer Metal2.drawing 10/0 routing: top shapes 0 only in reference, 1 only in target, ' \
	    $(mc_gds_selftest)/metal2.txt
	test "$$(grep -c '^DIFF' $(mc_gds_selftest)/metal2.txt)" -eq 1

	$(mc_gds_square) $(MC_GDS) $(mc_gds_selftest)/library_cell.gds $(MC_SELFTEST_CELL) 8 0
	$(call mc_gds_run,library_cell,1)
	grep -xF 'MISS cell $(MC_SELFTEST_CELL) differs on Metal1.drawing 8/0' $(mc_gds_selftest)/library_cell.txt
	test "$$(grep -c '^MISS' $(mc_gds_selftest)/library_cell.txt)" -eq 1

	$(mc_gds_unplace) $(MC_GDS) $(mc_gds_selftest)/unplaced.gds $(MC_SELFTEST_CELL)
	$(call mc_gds_run,unplaced,1)
	grep -q '^MISS 1 top instances of cells with layers other than routing only in reference, such as $(MC_SELFTEST_CELL) at ' \
	    $(mc_gds_selftest)/unplaced.txt
	grep -q '^MISS layer Activ.drawing 1/0 base: instances 1 only in reference ' $(mc_gds_selftest)/unplaced.txt

	$(MC_GDS_LAYERS) $(MC_GDS) $(mc_gds_selftest)/no_such.gds 2> $(mc_gds_selftest)/missing.err; test $$? -eq 2
	grep -F 'no file $(mc_gds_selftest)/no_such.gds' $(mc_gds_selftest)/missing.err
	@echo "GDS layer comparison self-test: 5 layouts judged as expected"

# ABSTRACT
metal-lef-compare:
	@mkdir -p $(MC_OUT)
	cmp $(MC_REF_LEF) $(MC_LEF) > $(MC_OUT)/lef.txt 2>&1 || \
	    { status=$$?; cat $(MC_OUT)/lef.txt; test $$status -eq 1 && diff $(MC_REF_LEF) $(MC_LEF) | head -20; exit $$status; }
	@echo "$(MC_LEF) is the same as $(MC_REF_LEF)"

# One byte changed must fail, and so must a missing file with status 2
mc_lef_selftest = $(MC_SELFTEST)/lef

metal-lef-compare-selftest:
	@mkdir -p $(mc_lef_selftest)
	cp $(MC_LEF) $(mc_lef_selftest)/changed.lef
	printf '#' | dd of=$(mc_lef_selftest)/changed.lef bs=1 seek=1000 conv=notrunc status=none
	cmp $(MC_LEF) $(mc_lef_selftest)/changed.lef > $(mc_lef_selftest)/changed.txt; test $$? -eq 1
	grep -q 'differ: byte 1001,' $(mc_lef_selftest)/changed.txt
	$(MAKE) --no-print-directory metal-lef-compare MC_REF_LEF=$(MC_LEF) MC_LEF=$(mc_lef_selftest)/changed.lef \
	    MC_OUT=$(mc_lef_selftest)/changed > /dev/null 2>&1; test $$? -ne 0
	cmp $(MC_LEF) $(mc_lef_selftest)/no_such.lef 2> $(mc_lef_selftest)/missing.txt; test $$? -eq 2
	$(MAKE) --no-print-directory metal-lef-compare MC_REF_LEF=$(MC_LEF) MC_LEF=$(mc_lef_selftest)/no_such.lef \
	    MC_OUT=$(mc_lef_selftest)/missing > /dev/null 2>&1; test $$? -ne 0
	grep -q 'No such file' $(mc_lef_selftest)/missing/lef.txt
	$(MAKE) --no-print-directory metal-lef-compare MC_REF_LEF=$(MC_LEF) MC_LEF=$(MC_LEF) MC_OUT=$(mc_lef_selftest)/same
	@echo "abstract comparison self-test: 2 bad inputs caught"
