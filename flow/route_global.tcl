source [file dirname [info script]]/common.tcl

read_db $flow_dir/8_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# GLOBAL ROUTE
# Overflow left by the first route is rerouted with the repaired nets below.
global_route -congestion_report_file $flow_dir/reports/congestion_first.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Wires seen along their routes move hold at both corners, so both are
# repaired again before the routes of the touched nets are redone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement

# The router goes on past overflow that leaves free tracks, and writes the
# congestion report only when there is some, so the flow stops on any edge
# in a fresh report.
set congestion_report $flow_dir/reports/congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$edges} {
        error "global route overflows on $edges gcell edges, listed in $congestion_report"
    }
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect

# CHECKS
check_supplies
estimate_parasitics -global_routing
check_antennas -report_file $flow_dir/reports/groute_antennas.txt
report_corner_timing groute

save_stage 9_groute
