source [file dirname [info script]]/../../flow/common.tcl

# The patched layout, with the changed nets' wires encoded into it. A
# read of the spliced DEF would list pins and blockages in another order,
# which the abstract would show, so the DEF serves as the check.
read_db $flow_dir/eco_1_metal.odb
set block [ord::get_db_block]
set tech [$block getTech]
set encoder [odb::dbWireEncoder]
set handle [open $flow_dir/eco_3_wires.txt]
set net ""
foreach line [split [read $handle] "\n"] {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            if {$net ne ""} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                error "no net [lindex $words 1]"
            }
            # A net that kept its wire gets it back whole, with the router's
            # branches, as the routed DEF lists it.
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $encoder begin [odb::dbWire_create $net]
        }
        path {
            $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
        }
        point {
            $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via eq "NULL"} {
                error "no technology via [lindex $words 1]"
            }
            $encoder addTechVia $via
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        "" {}
        default {
            error "unread line in the wire list: $line"
        }
    }
}
if {$net ne ""} {
    $encoder end
}
close $handle
write_def $flow_dir/eco_3_encoded.def
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_corner_parasitics $flow_dir/final

proc routing_markers {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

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
