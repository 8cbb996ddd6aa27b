source [file dirname [info script]]/common.tcl

read_db $flow_dir/8_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# PIN ACCESS
# Every pin is kept clear of the block's own wires on every signal layer,
# over its whole length and the span of its group, half a pitch beyond. On
# the pin's own layer the band stops the least spacing short of each pin,
# since an obstruction on a pin counts as a short, and leaves the pin's own
# track free. The router therefore meets each pin at its inner end, on its
# own layer, and the chip meets it at the edge or from above with nothing of
# the block beside it. The abstract leaves these bands free. They are made
# here, since placement's wire estimates would go round them.
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set access_depth [ord::microns_to_dbu 0.72]
set pin_half_width [ord::microns_to_dbu 0.10]

proc add_band {layer edge along_low along_high} {
    global block tech die access_depth
    switch $edge {
        west {set box [list [$die xMin] $along_low [expr {[$die xMin] + $access_depth}] $along_high]}
        east {set box [list [expr {[$die xMax] - $access_depth}] $along_low [$die xMax] $along_high]}
        north {set box [list $along_low [expr {[$die yMax] - $access_depth}] $along_high [$die yMax]]}
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

foreach row [read_pin_contract] {
    lassign $row interface edge layer first pitch ports
    set pitch [ord::microns_to_dbu $pitch]
    set first [ord::microns_to_dbu $first]
    set last [expr {$first + ([llength $ports] - 1) * $pitch}]
    set band_low [expr {$first - $pitch / 2}]
    set band_high [expr {$last + $pitch / 2}]
    foreach other {Metal2 Metal3 Metal4 Metal5} {
        if {$other ne $layer} {
            add_band $other $edge $band_low $band_high
        }
    }
    set clearance [expr {$pin_half_width + [[$tech findLayer $layer] getSpacing]}]
    set gap_low $band_low
    for {set position $first} {$position <= $last} {incr position $pitch} {
        add_band $layer $edge $gap_low [expr {$position - $clearance}]
        set gap_low [expr {$position + $clearance}]
    }
    add_band $layer $edge $gap_low $band_high
}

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
