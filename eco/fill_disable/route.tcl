source [file dirname [info script]]/../../flow/common.tcl

# SCRATCH SESSION
# Every net that the change leaves alone is special wiring here, so that
# the router keeps it as fixed metal and routes the changed nets alone.
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/eco_2_held.def
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr open_nets
    }
}
puts "nets to route: $open_nets"

# The changed nets keep three times the usual spacing from every other
# wire, so that they couple less into the clock and port nets that they
# pass. The rule goes with the scratch session; the widths are the layers'
# own.
create_ndr -name eco_spacing -spacing *3
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        assign_ndr -ndr eco_spacing -net [$net getName]
    }
}

set_routing_capacity
global_route -verbose
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/reports/eco_route_drc.rpt \
    -verbose 1
write_def $flow_dir/eco_2_routed.def
