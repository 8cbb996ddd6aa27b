source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, the fast model takes figures of
# the slow corner.
set corner $::env(CORNER)
set mode $::env(MODEL_MODE)
set views_dir $::env(VIEWS_DIR)

read_routed_layout $corner

write_timing_model -library_name glasseye_ldc_${mode}_$corner -cell_name glasseye_ldc \
    $views_dir/glasseye_ldc_${mode}_$corner.lib
