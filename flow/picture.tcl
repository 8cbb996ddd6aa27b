source [file dirname [info script]]/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 3 $::env(PICTURE)
