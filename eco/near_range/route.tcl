source flow/common.tcl

read_db $flow_dir/eco_3_scan.odb

set block [ord::get_db_block]

proc flagged {object flag} {
    return [expr {[odb::dbBoolProperty_find $object $flag] ne "NULL"}]
}

# TOUCHED NETS
# The incremental global route takes the nets whose pins change in its own
# session. Each touched net loses its wires and has its pins connected
# again, so that the router sees it as changed; every other net keeps its
# wires and guides.
set_routing_capacity
global_route -start_incremental

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![flagged $net eco_touched]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr touched
}
# The router writes the congestion report only where there is overflow, so
# the step stops on any edge in it.
set congestion_report $flow_dir/reports/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$edges > 0} {
        error "the ECO's global route overflows on $edges gcell edges, listed in $congestion_report"
    }
}

puts "ECO route: $touched touched nets routed again"
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/reports/eco_route_drc.rpt \
    -verbose 1

save_stage eco_4_route
