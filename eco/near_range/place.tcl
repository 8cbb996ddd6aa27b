source flow/common.tcl

read_db $flow_dir/eco_1_cones.odb

set block [ord::get_db_block]

proc flagged {object flag} {
    return [expr {[odb::dbBoolProperty_find $object $flag] ne "NULL"}]
}

set new_cells [lmap inst [$block getInsts] {expr {[flagged $inst eco_new] ? $inst : [continue]}}]

# START POINTS
# Each new cell starts at the mean place of the placed cells that it shares
# nets with, clock and supply nets aside. Cells whose neighbours are all new
# follow them over a few rounds.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                    continue
                }
                lassign [centre_of $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {![$inst isPlaced] || [list $x $y] ne [centre_of $inst]} {
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    if {$moved == 0} {
        break
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# LEGALIZATION
# Fill leaves the rows, and every old cell is locked while the new ones
# find free sites beside their start points.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {![flagged $inst eco_new] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Report how far legalization took each new cell from its start point.
set report [open $flow_dir/reports/eco_placement.txt w]
puts $report "cell\tmaster\tx_um\ty_um"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%s\t%s\t%.2f\t%.2f" [string map {\\ {}} [$inst getName]] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

puts "ECO placement: [llength $new_cells] new cells placed with [llength $locked] cells locked"
save_stage eco_2_place
