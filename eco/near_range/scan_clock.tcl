source flow/common.tcl

read_db $flow_dir/eco_2_place.odb
source $flow_dir/change.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

proc flagged {object flag} {
    return [expr {[odb::dbBoolProperty_find $object $flag] ne "NULL"}]
}

proc mark {object flag} {
    if {[odb::dbBoolProperty_find $object $flag] eq "NULL"} {
        odb::dbBoolProperty_create $object $flag 1
    }
}

proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre_of $first] x1 y1
    lassign [centre_of $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# LEAF NETS
# A new flop's clock, reset or scan enable comes from the leaf net of an
# existing flop whose pin carries the same signal in the synthesized
# netlist: the one with the nearest load that still has room under the
# fanout limit.
proc nearest_leaf {flop pin twins} {
    global block fanout_limit
    set best {}
    set best_distance {}
    foreach twin $twins {
        set inst [$block findInst [layout_name $twin]]
        if {$inst eq "NULL" || [flagged $inst eco_new]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [load_count $net] >= $fanout_limit || [llength [$net getBTerms]]} {
            continue
        }
        set gap [distance $flop $inst]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no leaf net with room for [$flop getName]/$pin"
    }
    return [list $best $best_distance]
}

# The leaf net of the nearest existing flop with the same signal, full or not.
proc nearest_full_leaf {flop twins} {
    global block
    set best {}
    foreach twin $twins {
        set inst [$block findInst [layout_name $twin]]
        if {$inst eq "NULL" || [flagged $inst eco_new]} {
            continue
        }
        set gap [distance $flop $inst]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [[$inst findITerm CLK] getNet] $gap]
        }
    }
    return $best
}

# Buffers between a clock net and its root. A leaf with room at another
# depth than its neighbours' would clock the flop far off their arrival.
proc tree_depth {net} {
    set depth 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $depth
        }
        set net [[$driver findITerm A] getNet]
        incr depth
    }
}

set clock_reach 40000
set report [open $flow_dir/reports/eco_registers.txt w]
puts $report "register\tpin\tnet\tdistance_um"
set scan_flops {}
foreach inst [$block getInsts] {
    if {![flagged $inst eco_new] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops [string map {\\ {}} [$inst getName]]
    }
}

set far_flops {}
foreach register $eco_registers {
    lassign $register name master q_net d_source clock_twins reset_twins
    set flop [$block findInst [layout_name $name]]
    foreach {pin twins} [list CLK $clock_twins RESET_B $reset_twins SCE $scan_flops] {
        lassign [nearest_leaf $flop $pin $twins] net gap
        if {$pin eq "CLK" && ($gap > $clock_reach
                || [tree_depth $net] != [tree_depth [lindex [nearest_full_leaf $flop $twins] 0]])} {
            dict lappend far_flops $clock_twins $flop
            continue
        }
        [$flop findITerm $pin] connect $net
        mark $net eco_touched
        puts $report [format "%s\t%s\t%s\t%.1f" $name $pin [string map {\\ {}} [$net getName]] [expr {$gap / 1000.0}]]
    }
}

# CLOCK BUFFERS
# Clock leaves are full near most new flops. Those flops take new leaf
# buffers of the nearest leaf's kind, eight flops at most each, hung one
# level above the leaves so that they see the same number of buffers as
# their neighbours.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc input_net {inst} {
    return [[$inst findITerm A] getNet]
}

proc nets_at_depth {root depth} {
    set level [list $root]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set level $next
    }
    return $level
}

set buffer_count 0
set buffers {}
dict for {twins flops} $far_flops {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [centre_of $a] 0] - [lindex [centre_of $b] 0]}}}} $flops]
    set groups [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $sorted] / $groups}]
        set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
        set members [lrange $sorted $first $last]
        set xs [lmap flop $members {lindex [centre_of $flop] 0}]
        set ys [lmap flop $members {lindex [centre_of $flop] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # The nearest full leaf gives the buffer's kind and the tree's depth.
        set leaf [lindex [nearest_full_leaf [lindex $members 0] $twins] 0]
        set leaf_driver [driver_of $leaf]
        set depth 0
        set net [input_net $leaf_driver]
        while {[is_tree_buffer [driver_of $net]]} {
            set net [input_net [driver_of $net]]
            incr depth
        }
        set best {}
        foreach candidate [nets_at_depth $net $depth] {
            if {[load_count $candidate] >= $fanout_limit} {
                continue
            }
            lassign [centre_of [driver_of $candidate]] cx cy
            set gap [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $candidate $gap]
            }
        }
        if {$best eq ""} {
            error "no clock net with room at depth $depth above [$leaf getName]"
        }
        set parent [lindex $best 0]

        set name eco_near_clock_buffer_[incr buffer_count]
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        mark $buffer eco_new
        mark $buffer eco_clock_buffer
        set master [$buffer getMaster]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        mark $parent eco_touched
        mark $leaf_net eco_touched
        foreach flop $members {
            [$flop findITerm CLK] connect $leaf_net
            puts $report [format "%s\tCLK\t%s\t%.1f" [string map {\\ {}} [$flop getName]] $name \
                [expr {[distance $flop $buffer] / 1000.0}]]
        }
        puts $report [format "%s\tA\t%s\t%.1f" $name [string map {\\ {}} [$parent getName]] \
            [expr {[lindex $best 1] / 1000.0}]]
        lappend buffers $buffer
    }
}

# The buffers find free sites with every other cell locked.
if {[llength $buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
global_connect

# SCAN CHAINS
# A new flop joins the chain of its own clock whose flop lies nearest, just
# ahead of that flop, so that no chain changes its ends. The ring_clk chain
# takes no new flop, since every new flop is on clk.
set handle [open $::env(ECO_CHAINS)]
gets $handle header
set chains {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position instance
    dict lappend chains $chain [list $clock $instance]
}
close $handle

foreach register $eco_registers {
    lassign $register name
    set flop [$block findInst [layout_name $name]]
    set best {}
    foreach chain [dict keys $chains] {
        set members [dict get $chains $chain]
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [lindex $members $index] clock member
            if {$clock ne "clk"} {
                continue
            }
            set inst [$block findInst [layout_name $member]]
            set gap [distance $flop $inst]
            if {$best eq "" || $gap < [lindex $best 2]} {
                set best [list $chain $index $gap $inst]
            }
        }
    }
    lassign $best chain index gap next
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    mark $scan_in eco_touched
    mark [[$flop findITerm Q] getNet] eco_touched
    dict set chains $chain [linsert [dict get $chains $chain] $index [list clk $name]]
    puts $report [format "%s\tSCD\tchain %d ahead of %s\t%.1f" $name $chain \
        [string map {\\ {}} [$next getName]] [expr {$gap / 1000.0}]]
}
close $report

set handle [open $flow_dir/scan_chains.tsv w]
puts $handle $header
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        lassign $member clock instance
        puts $handle "$chain\t$clock\t$position\t$instance"
        incr position
    }
}
close $handle

# CHECKS
foreach inst [$block getInsts] {
    if {![flagged $inst eco_new]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
read_timing_libraries
read_constraints
check_clock_sinks
check_scan_enable_tree

puts "ECO scan and clocks: [llength $eco_registers] new flops on clock leaves and chains"
save_stage eco_3_scan
