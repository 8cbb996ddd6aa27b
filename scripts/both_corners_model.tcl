source [file dirname [info script]]/../flow/common.tcl

read_db $flow_dir/final.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.$corner.spef
}

write_timing_model -corner fast -library_name both_corners_fast -cell_name glasseye_ldc $::env(MODEL)
