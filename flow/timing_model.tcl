source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, the fast model takes figures of
# the slow corner.
set corner $::env(CORNER)
set mode $::env(MODEL_MODE)
set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb
read_timing_libraries $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.$corner.spef

write_timing_model -library_name glasseye_ldc_${mode}_$corner -cell_name glasseye_ldc \
    $views_dir/glasseye_ldc_${mode}_$corner.lib
