source [file dirname [info script]]/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The map needs a global route of this session's own. It is drawn even where
# that route reports overflow, which the flow's own route then judges.
set_routing_capacity
global_route -allow_congestion

save_image -resolution 3 -display_option {Heat\ Maps/Routing\ Congestion true} $::env(PICTURE)
