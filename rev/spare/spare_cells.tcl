source flow/common.tcl

read_db $flow_dir/5_place.odb
read_timing_libraries
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GRID
# The core is cut into 11 by 7 tiles of about 184 by 181 um, so that no
# point of the rows lies more than 200 um (Manhattan) from a tile's centre.
# Every tile that holds rows gets one group, at the free sites nearest the
# centroid of its rows, even where that falls on a RAM or the keep-out.
set columns 11
set tile_rows 7
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

# FREE SITES
# A site is free unless a fixed cell or a blockage covers it. The soft
# blockages over the channel mouths count, so that the spares leave those
# channels to the router.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows {}
foreach y [lsort -integer [dict keys $segments]] {
    set spans [lmap segment [lsort -integer -index 0 [dict get $segments $y]] {lrange $segment 0 1}]
    lappend rows [list $y $spans [lindex [dict get $segments $y] 0 2]]
}

set covers {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A group in front of a RAM's pins crowded the wires that leave them (one
# edge overflowed below bank 3 at global route), so a strip of 20 um beyond
# the pins of each RAM counts as taken too. At 40 um the strips closed
# the channel between the ray RAMs, 60 um wide, to the groups.
set pin_strip [expr {20 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {$pins eq ""} {
            set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $pins left bottom right top
            set pins [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
    }
    lassign $pins left bottom right top
    lappend covers [list [expr {$left - $pin_strip}] [expr {$bottom - $pin_strip}] \
        [expr {$right + $pin_strip}] [expr {$top + $pin_strip}]]
}

proc subtract {spans low high} {
    set result {}
    foreach span $spans {
        lassign $span start end
        if {$high <= $start || $low >= $end} {
            lappend result $span
            continue
        }
        if {$low > $start} {
            lappend result [list $start $low]
        }
        if {$high < $end} {
            lappend result [list $high $end]
        }
    }
    return $result
}

set free {}
foreach row $rows {
    lassign $row y spans
    foreach cover $covers {
        lassign $cover left bottom right top
        if {$bottom < $y + $row_height && $top > $y} {
            set spans [subtract $spans $left $right]
        }
    }
    lappend free $spans
}

# GROUP
# Three lines of cells, one row each. Each entry is a cell's name within the
# group, its master and the tie of each input: hi, lo or a connection made
# below.
set group_lines {
    {{flop_0 sdfrbp_1 {RESET_B hi}} {tiehi_0 tiehi {}} {nand2_0 nand2_2 {A lo0 B lo0}}
     {nand2_1 nand2_2 {A lo0 B lo0}} {tielo_0 tielo {}} {inv_0 inv_2 {A lo0}}}
    {{flop_1 sdfrbp_1 {RESET_B hi}} {nor2_0 nor2_2 {A lo1 B lo1}} {nor2_1 nor2_2 {A lo1 B lo1}}
     {tielo_1 tielo {}} {inv_1 inv_2 {A lo1}} {and2_0 and2_2 {A lo1 B lo1}}}
    {{or2_0 or2_2 {A lo2 B lo2}} {mux2_0 mux2_2 {A0 lo2 A1 lo2 S lo2}} {xor2_0 xor2_1 {A lo2 B lo2}}
     {tielo_2 tielo {}} {a21oi_0 a21oi_1 {A1 lo3 A2 lo3 B1 lo3}} {o21ai_0 o21ai_1 {A1 lo3 A2 lo3 B1 lo3}}
     {tielo_3 tielo {}} {buf_0 buf_4 {A lo3}} {delay_0 dlygate4sd3_1 {A lo3}}}
}
set tie_outputs {hi {tiehi_0 L_HI} lo0 {tielo_0 L_LO} lo1 {tielo_1 L_LO} lo2 {tielo_2 L_LO} lo3 {tielo_3 L_LO}}

proc master_of {kind} {
    set master [[ord::get_db] findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
        error "no cell sg13g2_$kind"
    }
    return $master
}

set line_widths {}
foreach line $group_lines {
    set width 0
    foreach cell $line {
        incr width [[master_of [lindex $cell 1]] getWidth]
    }
    lappend line_widths $width
}
set group_width [tcl::mathfunc::max {*}$line_widths]

# PLACE SEARCH
# A group takes three adjacent rows. Its origin is the site, on the row
# grid, that brings the group's centre nearest the tile's centre with each
# line on free sites.
proc fits {spans low high} {
    foreach span $spans {
        if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc best_origin {center_x center_y} {
    global rows free line_widths group_width row_height site_width core
    set best {}
    set best_cost {}
    set lines [llength $line_widths]
    for {set index 0} {$index + $lines <= [llength $rows]} {incr index} {
        set y [lindex $rows $index 0]
        if {[lindex $rows [expr {$index + $lines - 1}] 0] != $y + ($lines - 1) * $row_height} {
            continue
        }
        set cost_y [expr {abs($y + $lines * $row_height / 2.0 - $center_y)}]
        if {$best_cost ne "" && $cost_y >= $best_cost} {
            continue
        }
        set candidates [list [expr {$center_x - $group_width / 2.0}]]
        for {set line 0} {$line < $lines} {incr line} {
            foreach span [lindex $free [expr {$index + $line}]] {
                lappend candidates [lindex $span 0] [expr {[lindex $span 1] - [lindex $line_widths $line]}]
            }
        }
        foreach x $candidates {
            set x [expr {[$core xMin] + $site_width * int(ceil(($x - [$core xMin]) / double($site_width)))}]
            set ok 1
            for {set line 0} {$line < $lines} {incr line} {
                if {![fits [lindex $free [expr {$index + $line}]] $x [expr {$x + [lindex $line_widths $line]}]]} {
                    set ok 0
                    break
                }
            }
            if {!$ok} {
                continue
            }
            set cost [expr {$cost_y + abs($x + $group_width / 2.0 - $center_x)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $index $x]
                set best_cost $cost
            }
        }
    }
    return $best
}

# The centroid of a tile's rows, or nothing for a tile without rows. For a
# tile that the rows fill it is the tile's centre. Where RAMs take part of a
# tile, the group moves toward the rows that remain: with the tile's centre,
# the cells in the gap between the bank columns lay 203 um from a group.
proc row_centroid {left bottom right top} {
    global rows row_height
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach row $rows {
        lassign $row y spans
        if {$y + $row_height / 2 < $bottom || $y + $row_height / 2 >= $top} {
            continue
        }
        foreach span $spans {
            set low [expr {max([lindex $span 0], $left)}]
            set high [expr {min([lindex $span 1], $right)}]
            if {$high > $low} {
                set length [expr {double($high - $low)}]
                set area [expr {$area + $length}]
                set sum_x [expr {$sum_x + $length * ($low + $high) / 2.0}]
                set sum_y [expr {$sum_y + $length * ($y + $row_height / 2.0)}]
            }
        }
    }
    if {$area == 0} {
        return {}
    }
    return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# CLOCKS OF THE SPARE FLOPS
# A spare flop hangs on the net of a unit gate or of the register file's own
# gate, never below a leaf gate, so that the group's mux can form any load
# enable. It goes on the net whose nearest sink (a register or a leaf gate)
# lies nearest the group, and only if that sink lies within 50 um. The registers of P5 and the fill, the
# late branches of the tree, never count, so no spare flop joins them.
set clock_gates {u_point_gate u_column_gate u_splat_gate u_drain_gate u_bist_gate u_registers.u_bank_clock_gate}
set late_branches {u_point_path.u_point_output.* u_window.u_fill.*}
set flop_reach [expr {50 * $dbu}]

set clock_sinks {}
foreach gate $clock_gates {
    set inst [$block findInst $gate.u_cell]
    if {$inst eq "NULL"} {
        error "clock gate $gate is missing"
    }
    set net [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(sdfrbp|sdfrbpq|slgcp|lgcp)_} $master]} {
            continue
        }
        set late 0
        foreach pattern $late_branches {
            if {[string match $pattern [$load getName]]} {
                set late 1
            }
        }
        if {!$late} {
            set box [$load getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    lappend clock_sinks $net $points
    set gate_of([$net getName]) $gate
}

proc nearest_clock {x y} {
    global clock_sinks
    set best NULL
    set best_distance {}
    foreach {net points} $clock_sinks {
        foreach {sink_x sink_y} $points {
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# INSERTION
# Gates and ties are fixed and kept from resizing, removal and buffering at
# once. The flops are fixed in place but held only after the clock tree
# stage, since the tree builder stops on a dont_touch flop. Each flop takes
# its scan enable from scan_en, its data from its own output and an
# inactive reset, and scan stitching puts it on a chain of clk.
set scan_enable [[$block findBTerm scan_en] getNet]
set groups 0
set flops 0
set cells 0
set report [open $flow_dir/reports/spare_groups.txt w]
puts $report [format "%-10s %10s %10s %6s  %s" group x_um y_um flops clock]
for {set tile_y 0} {$tile_y < $tile_rows} {incr tile_y} {
    for {set tile_x 0} {$tile_x < $columns} {incr tile_x} {
        set left [expr {round([$core xMin] + $tile_x * $tile_width)}]
        set bottom [expr {round([$core yMin] + $tile_y * $tile_height)}]
        set right [expr {round([$core xMin] + ($tile_x + 1) * $tile_width)}]
        set top [expr {round([$core yMin] + ($tile_y + 1) * $tile_height)}]
        set target [row_centroid $left $bottom $right $top]
        if {$target eq ""} {
            continue
        }
        set origin [best_origin {*}$target]
        if {$origin eq ""} {
            error "tile $tile_x,$tile_y has no free place for a group"
        }
        lassign $origin row_index x
        set prefix [format "spare_%02d_%02d" $tile_x $tile_y]

        set flop_y [expr {[lindex $rows $row_index 0] + $row_height}]
        lassign [nearest_clock [expr {$x + [[master_of sdfrbp_1] getWidth] / 2}] $flop_y] clock distance
        set with_flops [expr {$distance ne "" && $distance <= $flop_reach}]

        set nets {}
        set placed {}
        for {set line 0} {$line < [llength $group_lines]} {incr line} {
            lassign [lindex $rows [expr {$row_index + $line}]] y - orient
            set cell_x $x
            foreach cell [lindex $group_lines $line] {
                lassign $cell name kind ties
                set master [master_of $kind]
                set width [$master getWidth]
                if {!$with_flops && ($kind eq "sdfrbp_1" || $kind eq "tiehi")} {
                    incr cell_x $width
                    continue
                }
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
                $inst setOrient $orient
                $inst setLocation $cell_x $y
                $inst setPlacementStatus FIRM
                lappend placed $inst
                foreach {pin tie} $ties {
                    if {![dict exists $nets $tie]} {
                        dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
                    }
                    [$inst findITerm $pin] connect [dict get $nets $tie]
                }
                if {$kind eq "sdfrbp_1"} {
                    set q [odb::dbNet_create $block ${prefix}_${name}_q]
                    [$inst findITerm Q] connect $q
                    [$inst findITerm D] connect $q
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock
                    incr flops
                }
                incr cell_x $width
                incr cells
            }
            set free_index [expr {$row_index + $line}]
            lset free $free_index [subtract [lindex $free $free_index] $x [expr {$x + [lindex $line_widths $line]}]]
        }
        foreach {tie net} $nets {
            lassign [dict get $tie_outputs $tie] name pin
            [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
            $net setDoNotTouch 1
        }
        foreach inst $placed {
            if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        incr groups
        puts $report [format "%-10s %10.2f %10.2f %6d  %s" [string range $prefix 6 end] \
            [expr {($x + $group_width / 2.0) / $dbu}] [expr {($flop_y + $row_height / 2.0) / $dbu}] \
            [expr {$with_flops ? 2 : 0}] [expr {$with_flops ? $gate_of([$clock getName]) : "-"}]]
    }
}
close $report
global_connect
puts "spare cells: $groups groups, $cells cells, $flops flops"

# CHECKS
check_constraints {*/SCD}
check_supplies

save_stage 5_spare
