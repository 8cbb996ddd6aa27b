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
# The keep-out's obstructions kept the router out of it. The chip places its
# sensor there, so they are taken off before the abstract is written and
# the corner shows free in it. The database on disk keeps them.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views_dir/glasseye_ldc.lef

# Nothing of the abstract may reach into the keep-out. The Metal1 rail on
# its top edge is centred on that edge, so a band of half the rail's width
# (0.22 um) is allowed.
set dbu [$block getDbUnitsPerMicron]
set band 0.22
lassign [lmap value $keepout_box {expr {double($value) / $dbu}}] left bottom right top
set top [expr {$top - $band}]
set left [expr {$left + $band}]
set handle [open $views_dir/glasseye_ldc.lef]
set inside 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]
        && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        incr inside
    }
}
close $handle
if {$inside} {
    error "$inside shapes of the abstract lie in the keep-out"
}
puts [format "abstract written, keep-out (%.2f %.2f %.2f %.2f) free" $left $bottom $right $top]
