lassign $argv netlist report_dir threads file_list
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# The first Liberty file sets the units, so the RAMs come last. Standard
# cells take the platform's slow view, which sign-off times with.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives real wires in place of the wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
set_thread_count $threads

# CELLS
# Plain flops only: scan replacement swaps them after the floorplan. No
# latches, inferred clock gates, three-state or delay cells.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

# SOURCES
set handle [open $file_list]
set sources [split [string trim [read $handle]]]
close $handle
read_rtl -top glasseye_ldc {*}$sources

# REGISTERS
# Every register of the RTL keeps its name and value, constant and equal ones
# included, so that the RTL check can pair them while the outline is open.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An always-enabled clock gate would otherwise be folded into a plain clock.
set_dont_touch [get_cells *.u_cell]

synthesize
write_netlist $netlist

# REPORTS
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $report_dir/synth_checks.txt
