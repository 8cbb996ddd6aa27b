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

# LONE REGISTERS
# A flow that sets lone_register_reach (um) looks at each register that a
# leaf buffer of the tree clocks alone and whose clock arrives outside the
# spread of the shared leaves at the slow corner. It moves it onto the leaf
# net of the same gate (or of the free tree) with room for it, a register
# within that reach and the arrival nearest the middle of that spread, and
# takes the emptied branch out. The round routes the clock nets that this
# changes.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"}]
}

proc iterm_arrival {iterm} {
    return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk slow]
}

# The net above a tree's buffers: a gate's output or the clock port's net.
proc tree_root {net} {
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

set lone_moves {}
set late_resizes {}
if {[info exists lone_register_reach]} {
    if {[info exists eco_aim]} {
        set_signoff_aim
    }
    set reach [expr {$lone_register_reach * [$block getDbUnitsPerMicron]}]
    set leaves {}
    foreach net [$block getNets] {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set loads [clock_loads $net]
        if {[llength $loads] && [llength [lsearch -all -inline -not [lmap iterm $loads {is_register_clock $iterm}] 1]] == 0} {
            set arrival [iterm_arrival [lindex $loads 0]]
            if {$arrival ne ""} {
                lappend leaves $net
                set arrival_of([$net getName]) $arrival
                set root_of([$net getName]) [[tree_root $net] getName]
            }
        }
    }
    set shared {}
    foreach leaf $leaves {
        if {[llength [clock_loads $leaf]] > 1} {
            lappend shared $arrival_of([$leaf getName])
        }
    }
    set low [tcl::mathfunc::min {*}$shared]
    set high [tcl::mathfunc::max {*}$shared]
    set middle [expr {($low + $high) / 2.0}]
    puts [format "shared leaves of clk: %d, arrivals %.4f to %.4f ns" [llength $shared] $low $high]
    foreach leaf $leaves {
        set loads [clock_loads $leaf]
        set arrival $arrival_of([$leaf getName])
        if {[llength $loads] != 1 || ($arrival >= $low && $arrival <= $high)} {
            continue
        }
        set register [[lindex $loads 0] getInst]
        lassign [$register getLocation] register_x register_y
        set best NULL
        foreach other $leaves {
            set others [clock_loads $other]
            if {$other eq $leaf || [llength $others] < 2 || [llength $others] >= 8
                || $root_of([$other getName]) ne $root_of([$leaf getName])} {
                continue
            }
            set near 0
            foreach iterm $others {
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $register_x) + abs($y - $register_y) <= $reach} {
                    set near 1
                }
            }
            set offset [expr {abs($arrival_of([$other getName]) - $middle)}]
            if {$near && ($best eq "NULL" || $offset < $best_offset)} {
                set best $other
                set best_offset $offset
            }
        }
        if {$best ne "NULL"} {
            lappend lone_moves $register $leaf $best $arrival $arrival_of([$best getName])
        } else {
            puts [format "%s (%.4f ns) keeps its own branch: no shared leaf within %s um" [$register getName] \
                $arrival $lone_register_reach]
        }
    }

    # A flow that also sets late_leaf_margin (ns) gives the buffer of every
    # shared leaf that arrives within that margin of the latest the next
    # drive strength.
    if {[info exists late_leaf_margin]} {
        set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                       sg13g2_buf_8 sg13g2_buf_16}
        foreach leaf $leaves {
            set driver [driver_inst $leaf]
            set master [[$driver getMaster] getName]
            if {[llength [clock_loads $leaf]] > 1 && $arrival_of([$leaf getName]) >= $high - $late_leaf_margin
                && [dict exists $next_size $master]} {
                lappend late_resizes $driver [dict get $next_size $master] $arrival_of([$leaf getName])
            }
        }
    }
    if {[info exists eco_aim]} {
        set_signoff_aim -off
    }
}

set hold_margin 0.05
if {$setup < 0 || $hold < $hold_margin || $markers > 0 || [llength $lone_moves] || [llength $late_resizes]} {
    # ECO ROUND
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set before([$net getName]) [net_layout $net]
        }
    }

    remove_fillers
    foreach {register leaf best arrival target} $lone_moves {
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $best
        set net $leaf
        while {[llength [clock_loads $net]] == 0} {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
        puts [format "%s (%.4f ns) moved onto %s (%.4f ns)" [$register getName] $arrival [$best getName] $target]
    }
    foreach {driver master arrival} $late_resizes {
        puts [format "%s (%s, leaf at %.4f ns) becomes %s" [$driver getName] [[$driver getMaster] getName] \
            $arrival $master]
        $driver swapMaster [[ord::get_db] findMaster $master]
    }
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
