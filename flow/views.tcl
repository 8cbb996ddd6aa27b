source [file dirname [info script]]/common.tcl

set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb
read_timing_libraries
set ::clock_tree_built 1

# NETLIST
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/glasseye_ldc.v

# CONSTRAINTS
# One SDC a mode, with scan_en and scan_mode held as sign-off holds them.
# Each mode gets a scene of its own on the routed parasitics, so that its
# port budgets count from the register nearest the routed tree's mean.
read_spef -name routed $flow_dir/final.slow.spef
set ::env(SDC_HOLD_CONTROLS) 1
foreach mode $::env(VIEW_MODES) {
    set ::env(SDC_MODE) $mode
    set_mode $mode
    define_scene $mode -mode $mode -liberty [liberty_files slow] -spef routed
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views_dir/glasseye_ldc_$mode.sdc
}

# ABSTRACT
# The routing obstructions kept the router out of the keep-out and of the
# pin access bands. The chip places its sensor in the keep-out and meets the
# pins in the bands, so the obstructions are taken off before the abstract
# is written. The database on disk keeps them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The keep-out is the one hard placement blockage. A layout read back from
# DEF lists its blockages in another order.
set hard_blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : $blockage}}]
if {[llength $hard_blockages] != 1} {
    error "[llength $hard_blockages] hard placement blockages, not the keep-out alone"
}
set keepout [[lindex $hard_blockages 0] getBBox]
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$corners ne $keepout_box && $corners ni $bands} {
        lappend bands $corners
    }
    odb::dbObstruction_destroy $obstruction
}

# A band is the full box that the obstructions on the other layers give; the
# pieces between the pins on the pin's own layer lie inside it.
proc contains {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}
set bands [lmap box $bands {
    set inside 0
    foreach other $bands {
        if {$other ne $box && [contains $other $box]} {
            set inside 1
        }
    }
    expr {$inside ? [continue] : $box}
}]
write_abstract_lef $views_dir/glasseye_ldc.lef

# The Metal1 rail on the keep-out's top edge is centred on that edge, so on
# Metal1 a band of half the rail's width (0.22 um) is taken from the free
# corner. Every other layer leaves the whole keep-out free.
set rail_band [expr {round(0.22 * $dbu)}]
lassign $keepout_box left bottom right top
set free_keepout $keepout_box
set free_keepout_metal1 [list $left $bottom $right [expr {$top - $rail_band}]]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc subtract {boxes cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach box $boxes {
        if {![overlaps $box $cut]} {
            lappend result $box
            continue
        }
        lassign $box x1 y1 x2 y2
        if {$x1 < $cx1} {lappend result [list $x1 $y1 $cx1 $y2]}
        if {$cx2 < $x2} {lappend result [list $cx2 $y1 $x2 $y2]}
        set middle_left [expr {max($x1, $cx1)}]
        set middle_right [expr {min($x2, $cx2)}]
        if {$y1 < $cy1} {lappend result [list $middle_left $y1 $middle_right $cy1]}
        if {$cy2 < $y2} {lappend result [list $middle_left $cy2 $middle_right $y2]}
    }
    return $result
}

# The writer's own obstructions follow the block's shapes and leave gaps
# between them, through which the chip could route over the cells, and they
# merge the router's wires on the pins into shapes across whole groups. They
# are replaced by one cover of every layer that they name, over the die but
# for the free areas. The floorplan check holds the routed layout's wires
# out of the pin bands, but for a pin's own wire inside the pin, so the
# cover hides no metal. Nothing of the writer's abstract, pins included,
# may reach into the keep-out.
set handle [open $views_dir/glasseye_ldc.lef]
set lef [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obs_range]} {
    error "the abstract has no OBS section"
}
set layers {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$obs_range]] {
    if {$layer ni $layers} {
        lappend layers $layer
    }
}
set in_keepout 0
set layer ""
foreach line [split $lef \n] {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        set shape [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        incr in_keepout [overlaps $shape [expr {$layer eq "Metal1" ? $free_keepout_metal1 : $free_keepout}]]
    }
}
if {$in_keepout} {
    error "$in_keepout shapes of the abstract lie in the keep-out"
}

# So every layer that the block uses is obstructed over the whole die but
# for the free areas.
set obs "\n  OBS\n"
foreach layer $layers {
    set cover [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach area [concat [list [expr {$layer eq "Metal1" ? $free_keepout_metal1 : $free_keepout}]] $bands] {
        set cover [subtract $cover $area]
    }
    append obs "    LAYER $layer ;\n"
    foreach box $cover {
        append obs "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
    }
}
append obs "  END\n"
set handle [open $views_dir/glasseye_ldc.lef w]
puts -nonewline $handle [string replace $lef {*}$obs_range $obs]
close $handle
puts [format "abstract written: %d layers obstructed, keep-out (%.2f %.2f %.2f %.2f) and %d pin bands free" \
    [llength $layers] {*}[lmap value $free_keepout {expr {double($value) / $dbu}}] [llength $bands]]
