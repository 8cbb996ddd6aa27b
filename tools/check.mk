# SETTINGS
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
CHECK_LAYOUT  ?= $(FLOW_DIR)/7_detail.odb
CHECK_NETLIST ?= $(CHECK_DIR)/netlist/$(basename $(notdir $(CHECK_LAYOUT))).v
CHECK_CHAINS  ?= $(FLOW_DIR)/scan_chains.tsv

# Files made from a layout carry its name, so that a change of layout never
# finds an older netlist in place.
check_layout_name = $(basename $(notdir $(CHECK_LAYOUT)))

check_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
check_libraries := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(check_kit)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                   $(check_kit)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
check_sram_models := $(addprefix $(check_kit)/sg13g2_sram/verilog/, \
                       RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                       RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                       RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
check_cell_models := $(check_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(check_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v

check_laypnr = laypnr -no_splash -threads $(CHECK_THREADS) -exit /dev/stdin
check_poppy = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps \
              --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# A run passes on exit 0 with BENCH PASS printed.
check_bench_passed = test $$status -eq 0 && grep -qx 'BENCH PASS' $(1)

.PHONY: equivalence equivalence-selftest scan-shift scan-shift-selftest xprop xprop-selftest

# NETLISTS FROM THE LAYOUT
$(CHECK_DIR)/netlist/%.v: $(FLOW_DIR)/%.odb
	@mkdir -p $(@D)
	@rm -f $@
	printf '%s\n' 'read_db $<' 'write_verilog $@' | $(check_laypnr) > $(@D)/$*.log 2>&1 \
	    || { tail -n 5 $(@D)/$*.log; exit 1; }

# EQUIVALENCE
# eqcheck refuses a path through the build link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
eq_dir := $(CHECK_DIR)/eqcheck
eq_inputs := $(eq_dir)/in

# The flow's synthesis script takes no stages folder, so synthesis runs once
# more with -stages added to its synthesize call. The hints fit the layout
# only if this run gives the flow's netlist byte for byte.
$(eq_inputs)/stages/hints.lec: $(FLOW_DIR)/1_synth.v
	@rm -rf $(eq_inputs)/stages $(eq_dir)/synth
	@mkdir -p $(eq_inputs)/stages $(eq_dir)/synth
	gatesyn -e 'set argv [list $(eq_dir)/synth/1_synth.v $(eq_dir)/synth $(CHECK_THREADS) $(FLOW_DIR)/rtl_files.txt]' \
	    'rename synthesize flow_synthesize' \
	    'proc synthesize {args} { flow_synthesize {*}$$args -stages $(eq_inputs)/stages }' \
	    'source tools/synth.tcl' > $(eq_dir)/synth/synth.log 2>&1 \
	    || { grep ERROR $(eq_dir)/synth/synth.log; exit 1; }
	cmp $(eq_dir)/synth/1_synth.v $(FLOW_DIR)/1_synth.v

$(eq_inputs)/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	gatesyn ref --top glasseye_ldc $(addprefix --lib ,$(check_libraries)) --remove-port scan_out \
	    --findings $(eq_dir)/ref_findings.txt -o $@ $(RTL_FILES) > $(eq_dir)/ref.log 2>&1 \
	    || { cat $(eq_dir)/ref.log; exit 1; }

# The scan outputs leave the netlist as they left the reference.
$(eq_inputs)/$(check_layout_name).v: $(CHECK_LAYOUT)
	@mkdir -p $(@D)
	@rm -f $@
	printf '%s\n' 'read_db $<' \
	    'foreach bterm [[ord::get_db_block] getBTerms] {' \
	    '    if {[string match scan_out* [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' \
	    '}' \
	    'write_verilog $@' | $(check_laypnr) > $(eq_dir)/$(check_layout_name)_write.log 2>&1 \
	    || { tail -n 5 $(eq_dir)/$(check_layout_name)_write.log; exit 1; }

# One NAND turned into a NOR
$(eq_inputs)/$(check_layout_name)_gate_changed.v: $(eq_inputs)/$(check_layout_name).v
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $@
	! cmp -s $< $@

# The synthesized netlist without its scan outputs, as the reference has none.
$(eq_inputs)/synth.v: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(@D)
	sed -e 's/, scan_out, /, /' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 2

# The proof goes in two steps, each a job of its own: the RTL against the
# synthesized netlist, with synthesis's hints, and that netlist against the
# layout's. Arguments: the job's template, the candidate.
eq_run = sed -e 's|@CANDIDATE@|$(2).v|' -e 's|@NAME@|$(2)|' -e 's|@THREADS@|$(CHECK_THREADS)|' \
             -e "s|@LIBERTY@|$(foreach lib,$(check_libraries),'$(lib)',)|" -e 's|,]|]|' \
             tools/eqcheck/$(1).yaml > $(eq_dir)/$(2).yaml; \
         cd $$(realpath $(eq_dir)) && eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
         grep -h 'Verdict' $(2).out

eq_inputs_all := $(eq_inputs)/ref.v $(eq_inputs)/synth.v $(eq_inputs)/stages/hints.lec tools/eqcheck/job.yaml \
    tools/eqcheck/netlists.yaml

equivalence: $(eq_inputs)/$(check_layout_name).v $(eq_inputs_all)
	@$(call eq_run,job,synth); test $$status -eq 0
	@$(call eq_run,netlists,$(check_layout_name)); test $$status -eq 0

# One NAND turned into a NOR in the synthesized netlist too
$(eq_inputs)/synth_gate_changed.v: $(eq_inputs)/synth.v
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $< > $@
	! cmp -s $< $@

equivalence-selftest: $(eq_inputs)/$(check_layout_name)_gate_changed.v $(eq_inputs)/synth_gate_changed.v $(eq_inputs_all)
	@$(call eq_run,job,synth_gate_changed); test $$status -eq 1
	@$(call eq_run,netlists,$(check_layout_name)_gate_changed); test $$status -eq 1
	@gate=$$(diff $(eq_inputs)/$(check_layout_name).v $< | sed -n 's/^> *sg13g2_nor2_1 \([^ ]*\) .*/\1/p'); \
	grep -F "suspect: $$gate (sg13g2_nor2_1)" $(eq_dir)/$(check_layout_name)_gate_changed.out

# SCAN SHIFT
# Netlists run from X on the kit's cell models, whose timing is left out.
scan_dir := $(CHECK_DIR)/scan_shift

scan_run = lengths=$$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain in count) printf "+length%s=%d ", chain, count[chain] }' $(CHECK_CHAINS)); \
           $(check_poppy) --top scan_shift_tb -nospecify tb/scan_shift_tb.sv $(1) \
               $(check_cell_models) $(check_sram_models) $$lengths > $(2) 2>&1; status=$$?; \
           grep -E '^chain|^MISS' $(2)

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(scan_dir)
	@$(call scan_run,$(CHECK_NETLIST),$(scan_dir)/$(basename $(notdir $(CHECK_NETLIST))).log); \
	$(call check_bench_passed,$(scan_dir)/$(basename $(notdir $(CHECK_NETLIST))).log)

# Chain 0 with the scan inputs of its flops 10 and 20 swapped must fail, on
# that chain alone.
$(scan_dir)/$(check_layout_name)_swapped.v: $(CHECK_LAYOUT) $(CHECK_CHAINS)
	@mkdir -p $(@D)
	@rm -f $@
	first=$$(awk -F'\t' '$$1 == 0 && $$3 == 10 { print $$4 }' $(CHECK_CHAINS)); \
	second=$$(awk -F'\t' '$$1 == 0 && $$3 == 20 { print $$4 }' $(CHECK_CHAINS)); \
	printf '%s\n' 'read_db $<' \
	    'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] { dict set flops [string map {\\ {}} [$$inst getName]] $$inst }' \
	    'set first [[dict get $$flops $$::env(FIRST_FLOP)] findITerm SCD]' \
	    'set second [[dict get $$flops $$::env(SECOND_FLOP)] findITerm SCD]' \
	    'set first_net [$$first getNet]' \
	    'set second_net [$$second getNet]' \
	    '$$first disconnect' \
	    '$$second disconnect' \
	    '$$first connect $$second_net' \
	    '$$second connect $$first_net' \
	    'write_verilog $@' \
	| FIRST_FLOP="$$first" SECOND_FLOP="$$second" $(check_laypnr) > $(@D)/$(check_layout_name)_swapped_write.log 2>&1 \
	    || { tail -n 5 $(@D)/$(check_layout_name)_swapped_write.log; exit 1; }

scan-shift-selftest: $(scan_dir)/$(check_layout_name)_swapped.v $(CHECK_CHAINS)
	@$(call scan_run,$<,$(scan_dir)/$(check_layout_name)_swapped.log); \
	test $$status -eq 1 && grep -q 'BENCH FAIL' $(scan_dir)/$(check_layout_name)_swapped.log
	grep -Eq '^chain 0: [0-9]+ flops, [1-9][0-9]* misses' $(scan_dir)/$(check_layout_name)_swapped.log
	test "$$(grep -Ec '^chain [1-7]: [0-9]+ flops, 0 misses' $(scan_dir)/$(check_layout_name)_swapped.log)" -eq 7

# FOUR-STATE RUN
# The RTL from X, with the bench's clock-gate model and the kit's RAM models.
xprop_dir := $(CHECK_DIR)/xprop

xprop_run = $(check_poppy) --top xprop_tb tb/xprop_tb.sv tb/cell_models.sv $(check_sram_models) $(1) \
                > $(2) 2>&1; status=$$?; grep -E '^X at|BENCH|points' $(2) | head -n 12

xprop: $(RTL_FILES) tb/xprop_tb.sv tb/cell_models.sv
	@mkdir -p $(xprop_dir)
	@$(call xprop_run,$(RTL_FILES),$(xprop_dir)/rtl.log); $(call check_bench_passed,$(xprop_dir)/rtl.log)

# The same run with point_valid left out of reset must fail on that output.
# The unit is taken from the RTL files given, patched or not.
xprop_unit := $(filter %point_output.sv,$(RTL_FILES))

xprop-selftest: $(RTL_FILES) tb/xprop_tb.sv tb/cell_models.sv
	@mkdir -p $(xprop_dir)/unreset
	test -n "$(xprop_unit)"
	sed '0,/point_valid <= 1.b0;/{/point_valid <= 1.b0;/d}' $(xprop_unit) > $(xprop_dir)/unreset/point_output.sv
	! cmp -s $(xprop_unit) $(xprop_dir)/unreset/point_output.sv
	@$(call xprop_run,$(patsubst $(xprop_unit),$(xprop_dir)/unreset/point_output.sv,$(RTL_FILES)),$(xprop_dir)/unreset.log); \
	test $$status -eq 1
	grep -q 'point_valid is x' $(xprop_dir)/unreset.log

# EXCEPTION ENDPOINTS
# The router's timer lists, in each sign-off mode, the endpoints that every
# path exception of the SDC covers on the routed layout, and the script
# checks them against the reason of the exception.
.PHONY: exceptions exceptions-selftest

exceptions_dir := $(FLOW_DIR)/reports/exceptions
exception_modes := func mbist scan_shift

# CHECK_LAYOUT defaults to the placed layout for the checks above, so this
# check takes final.odb unless CHECK_LAYOUT is given.
exceptions_layout := $(if $(filter file,$(origin CHECK_LAYOUT)),$(FLOW_DIR)/final.odb,$(CHECK_LAYOUT))
exceptions_spef := $(basename $(exceptions_layout)).slow.spef

exceptions_run = mkdir -p $(2); \
    for mode in $(exception_modes); do \
        SIGNOFF_MODE=$$mode SDC_FILE=$(1) EXCEPTIONS_TABLE=$(2)/$$mode.tsv \
        EXCEPTIONS_LAYOUT=$(exceptions_layout) EXCEPTIONS_SPEF=$(exceptions_spef) \
        laypnr -no_splash -threads $(CHECK_THREADS) -exit scripts/exception_endpoints.tcl > $(2)/$$mode.log 2>&1 \
            || { tail -n 5 $(2)/$$mode.log; exit 1; }; \
    done; \
    python3 scripts/exception_endpoints.py $(2) > $(2)/accounting.txt; status=$$?; \
    sed -n '1,/^$$/p' $(2)/accounting.txt; grep -E '^(MISS|FAIL)' $(2)/accounting.txt | head -n 20; \
    tail -n 1 $(2)/accounting.txt

exceptions:
	@test -f $(exceptions_layout) && test -f $(exceptions_spef) \
	    || { echo "no routed layout $(exceptions_layout) with parasitics $(exceptions_spef)"; exit 1; }
	@$(call exceptions_run,$(SDC_FILE),$(exceptions_dir)); test $$status -eq 0

# The asynchronous-input exception widened to every path from the resets
# must fail in func, on the reset bypass gates that case analysis stops,
# and for that exception alone.
exceptions_wrong_sdc := $(exceptions_dir)/selftest/wide_resets.sdc

exceptions-selftest:
	@mkdir -p $(dir $(exceptions_wrong_sdc))
	sed -e '/-from $$asynchronous_inputs/ s/ -to \[all_clocks\]$$//' $(SDC_FILE) > $(exceptions_wrong_sdc)
	test "$$(diff $(SDC_FILE) $(exceptions_wrong_sdc) | grep -c '^[<>]')" -eq 4
	@$(call exceptions_run,$(exceptions_wrong_sdc),$(exceptions_dir)/selftest); test $$status -eq 1
	grep -q '^MISS func .*(asynchronous inputs' $(exceptions_dir)/selftest/accounting.txt
	test -z "$$(grep '^MISS' $(exceptions_dir)/selftest/accounting.txt | grep -v '(asynchronous inputs')"
	! grep -q '^FAIL' $(exceptions_dir)/selftest/accounting.txt
