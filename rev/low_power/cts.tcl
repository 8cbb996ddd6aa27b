source flow/common.tcl

read_db $flow_dir/7_detail.odb
read_corner_libraries
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# UNIT GATES
# Each unit gate drives a subtree of about a nanosecond, so it is placed
# halfway between the centroid of the registers behind it and the clock pin,
# before the tree is built. The way from the root to the gate is then short
# enough to absorb the subtree's delay. At a fifth of the way the tree came
# out 0.35 ns later with 40 ps more skew. Leaf gates stay beside their
# registers, where placement put them. Spare flops are left out of the
# centroid, so that spare cells do not move the unit gates.
set block [ord::get_db_block]

proc gated_sinks {iterm} {
    set sinks {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend sinks {*}[gated_sinks [$inst findITerm GCLK]]
        } elseif {![string match spare_* [$inst getName]]} {
            lappend sinks $inst
        }
    }
    return $sinks
}

set root [[$block findBTerm clk] getBBox]
set root_x [expr {([$root xMin] + [$root xMax]) / 2}]
set root_y [expr {([$root yMin] + [$root yMax]) / 2}]
foreach unit {point column splat drain bist} {
    set gate [$block findInst u_${unit}_gate.u_cell]
    if {$gate eq "NULL"} {
        error "unit gate u_${unit}_gate is missing"
    }
    set sinks [gated_sinks [$gate findITerm GCLK]]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    set x [expr {round(0.5 * $sum_x / $count + 0.5 * $root_x)}]
    set y [expr {round(0.5 * $sum_y / $count + 0.5 * $root_y)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "unit gate u_%s_gate: %d sinks, placed at (%.1f, %.1f)" $unit $count \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
detailed_placement

# CLOCK TREES
# The tree builder balances the branches behind the unit gates against the
# free registers. Clusters take at most eight sinks, the kit's fanout limit.
# The bound stays at 1.1's 0.15 ns. At 0.08 ns the registers of clk spread
# over 0.24 ns at sign-off instead of 0.29, but the free branches then carry
# the delay buffers that match them to the gated ones, and idle power rose
# from 4.94 to 5.13 mW (run record "Power revision layout").

# A flow that sets tree_buffers before sourcing this script names the cells.
if {[info exists tree_buffers]} {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -buf_list $tree_buffers
} else {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
}

# SPARE FLOPS ON THE TREE
# Where no register shares a spare flop's cluster, the tree builder gives the
# spare flops a branch of their own: four buffers that clocked a pair 9 ps
# before every register of clk (run record "Spare cells"). Such spare flops
# join the leaf net with room for them, below the same gate, whose register
# lies nearest and within 100 um, and their branch is taken out.
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend loads $inst
        }
    }
    return $loads
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc leaf_nets {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    if {[llength [register_loads $net]]} {
        lappend leaves $net
    }
    return $leaves
}

set spare_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set rehung 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set leaves [lmap net [leaf_nets [[$gate findITerm GCLK] getNet]] {$net getName}]
    foreach leaf_name $leaves {
        set leaf [$block findNet $leaf_name]
        if {$leaf eq "NULL"} {
            continue
        }
        set spares [register_loads $leaf]
        if {![llength $spares] || [llength [lsearch -all -inline -not -glob [lmap inst $spares {$inst getName}] spare_*]]} {
            continue
        }
        lassign [[lindex $spares 0] getLocation] spare_x spare_y
        set best NULL
        set best_distance {}
        foreach name $leaves {
            set net [$block findNet $name]
            if {$net eq "NULL" || $name eq $leaf_name || [input_count $net] + [llength $spares] > 8} {
                continue
            }
            foreach inst [register_loads $net] {
                if {[string match spare_* [$inst getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$distance <= $spare_reach && ($best_distance eq "" || $distance < $best_distance)} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} {
            puts "spare flops on $leaf_name keep their own branch: no leaf net with room within 100 um"
            continue
        }
        foreach spare $spares {
            [$spare findITerm CLK] disconnect
            [$spare findITerm CLK] connect $best
            incr rehung
        }
        set net $leaf
        while {[input_count $net] == 0} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
        puts [format "spare flops of %s moved to %s, %.1f um from its nearest register" $leaf_name \
            [$best getName] [expr {$best_distance / 1000.0}]]
    }
}
puts "spare flops moved off branches of their own: $rehung"

# The tree builder can leave a clock of ten registers or fewer with no tree.
foreach clock {clk ring_clk} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm $clock] getNet] getName]]] {
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] > 64} {
        error "$clock has no tree for its [llength $sinks] registers"
    }
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $sinks $first [expr {$first + 7}]] \
            -buffer_name ${clock}_leaf_buffer -net_name ${clock}_leaf
    }
    if {[llength $sinks]} {
        puts "$clock drove [llength $sinks] registers with no tree: [expr {([llength $sinks] + 7) / 8}] buffers added"
    }
}

# LATE BRANCHES
# Behind a unit gate the registers wait for two gates, and the tree builder
# drives a leaf gate, or the subtree behind it, from a cell of drive 1 or 2
# where that gate sits far from the unit gate. On the routed 2.0 layout these
# cells made P5 and the fill output the last registers of clk. Each such cell
# is given drive 4.
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver $load
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

proc weak_clock_cell {inst} {
    return [regexp {^sg13g2_(inv|buf)_[12]$} [[$inst getMaster] getName]]
}

proc stronger {inst} {
    regsub {_[12]$} [[$inst getMaster] getName] _4 name
    return [[ord::get_db] findMaster $name]
}

set resized {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    if {[clock_gate_above [$gate findITerm CLK]] eq "NULL"} {
        continue
    }
    set cells {}
    set feed [[$gate findITerm CLK] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [llength [$feed getITerms]] == 2} {
            lappend cells [$iterm getInst]
        }
    }
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        if {[weak_clock_cell $inst]} {
            lappend resized "[$inst getName] [[$inst getMaster] getName]"
            $inst swapMaster [stronger $inst]
        }
    }
}
puts "late branches: [llength $resized] clock cells given drive 4"
foreach line $resized {
    puts "  $line"
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# LEGALIZATION
detailed_placement
check_placement
global_connect

# CHECKS
check_constraints {}
check_supplies
check_clock_sinks
check_scan_enable_tree

# SPARE FLOPS
# With the tree built and repaired and the chains stitched, spare flops are
# kept from resizing and removal like the other spare cells.
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "spare flops held: $held"

estimate_parasitics -placement
report_corner_timing cts
report_tree_balance cts_balance

save_stage 8_cts
