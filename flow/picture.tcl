source [file dirname [info script]]/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/7_detail.def

save_image -resolution 3 $flow_dir/placed.png
