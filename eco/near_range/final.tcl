source flow/common.tcl

read_db $flow_dir/eco_4_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_corner_parasitics $flow_dir/eco_4_route

set block [ord::get_db_block]

proc flagged {object flag} {
    return [expr {[odb::dbBoolProperty_find $object $flag] ne "NULL"}]
}

proc routing_markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

proc net_layout {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
}

report_corner_timing eco_route
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO routed: worst setup slack %.3f, worst hold slack %.3f" $setup $hold]

# TIMING ROUND
# Only new cells may change size and only buffers may be added, so every
# old cell is held, and so is every net that the ECO did not touch: paths
# of 1.1 that stood under the round's margins keep their layout. The round
# runs at both corners with the flow's hold
# margin of 50 ps, on the extracted wires. The setup margin of 0.4 ns lets
# it take the new loads off long old nets, such as P0's valid flag, whose
# paths into the column engine lost 0.4 ns to them; no path of 1.1 stood
# under it.
set hold_margin 0.05
set setup_margin 0.4
set old_cells {}
foreach inst [$block getInsts] {
    if {![flagged $inst eco_new]} {
        lappend old_cells $inst
        set before([$inst getName]) 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![flagged $net eco_touched]} {
        lappend held_nets [get_nets [$net getName]]
    }
}
set_dont_touch [lmap inst $old_cells {get_cells [$inst getName]}]
set_dont_touch $held_nets

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set layout([$net getName]) [net_layout $net]
    }
}
set_routing_capacity
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set inserted {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] && ![flagged $inst eco_new]} {
        odb::dbBoolProperty_create $inst eco_new 1
        odb::dbBoolProperty_create $inst eco_repair 1
        lappend inserted $inst
    }
}
set locked {}
foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
unset_dont_touch [lmap inst $old_cells {get_cells [$inst getName]}]
unset_dont_touch $held_nets

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists layout($name)] || $layout($name) ne [net_layout $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
            odb::dbBoolProperty_create $net eco_touched 1
        }
        incr rerouted
    }
}
global_route -end_incremental
puts "ECO timing round: [llength $inserted] buffers inserted, $rerouted nets routed again"
if {$rerouted} {
    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal5 \
        -output_drc $flow_dir/reports/eco_round_drc.rpt \
        -verbose 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
read_corner_parasitics $flow_dir/final

# CHECKS
check_placement
check_supplies
check_clock_sinks
check_scan_enable_tree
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
    error [format "the ECO layout misses timing: worst setup slack %.3f, worst hold slack %.3f" $setup $hold]
}

# ECO CELLS
set report [open $flow_dir/reports/eco_cells.txt w]
puts $report "cell\tmaster\tkind"
foreach inst [$block getInsts] {
    if {![flagged $inst eco_new]} {
        continue
    }
    set kind cone
    foreach {flag name} {eco_register register eco_clock_buffer "clock buffer" eco_repair "timing round"} {
        if {[flagged $inst $flag]} {
            set kind $name
        }
    }
    puts $report "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$kind"
}
close $report

save_stage final
