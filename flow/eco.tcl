source [file dirname [info script]]/common.tcl

read_db $flow_dir/10_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_corner_parasitics $flow_dir/10_route

set block [ord::get_db_block]

proc routing_markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

# Each net's pins and the places of their cells, to find what a round touched.
proc net_layout {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

# ROUTED LAYOUT
# A round runs only where the routed layout misses: negative setup slack,
# hold slack under the round's own hold margin of 50 ps at either corner, or
# a marker of the router's checker. The scan controls are free, as the flow
# repairs them. Extraction takes most of the placement-time margin from the
# short paths into the RAMs, so these are the ends that the round repairs.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set markers [routing_markers $flow_dir/reports/eco_start_drc.rpt]
puts [format "routed layout: worst setup slack %.3f, worst hold slack %.3f, %d router markers" $setup $hold $markers]

set hold_margin 0.05
if {$setup < 0 || $hold < $hold_margin || $markers > 0} {
    # ECO ROUND
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set before([$net getName]) [net_layout $net]
        }
    }

    remove_fillers
    set_routing_capacity
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement

    # Nets with a new pin or a moved cell lose their wires and are routed
    # again from new guides. The others keep theirs.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![info exists before($name)] || $before($name) ne [net_layout $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "ECO round: $touched nets to route again"
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal5 \
        -output_drc $flow_dir/reports/eco_drc.rpt \
        -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
} else {
    puts "routed layout meets timing and the router's rules: no ECO round"
}
read_corner_parasitics $flow_dir/final

# CHECKS
check_placement
check_supplies
check_antennas -report_file $flow_dir/reports/final_antennas.txt
if {[ant::antenna_violation_count]} {
    error "[ant::antenna_violation_count] antenna violations remain, listed in $flow_dir/reports/final_antennas.txt"
}
set markers [routing_markers $flow_dir/reports/final_drc.rpt]
if {$markers > 0} {
    error "$markers router markers remain, listed in $flow_dir/reports/final_drc.rpt"
}
report_corner_timing final
report_tree_balance final_balance
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < 0 || $hold < 0} {
    error [format "the final layout misses timing: worst setup slack %.3f, worst hold slack %.3f" $setup $hold]
}

save_stage final
