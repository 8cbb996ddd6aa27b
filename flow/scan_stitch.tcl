source [file dirname [info script]]/common.tcl

# A layout with spare cells stitches the placement that holds them.
read_db $flow_dir/$::env(STITCH_FROM).odb
read_timing_libraries
read_constraints

set block [ord::get_db_block]

# DOMAINS
# Chains 0 to 6 take the flops on clk and chain 7 those on ring_clk, so that
# no chain crosses a domain. The clock gates count as registers too, and are
# left out for their lack of a scan input.
proc flops_of {clock} {
    global block
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [flops_of clk]
set ring_flops [flops_of ring_clk]
foreach inst [concat $core_flops $ring_flops] {
    incr clocks_of($inst)
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    if {![info exists clocks_of($inst)] || $clocks_of($inst) != 1} {
        error "scan flop [$inst getName] is not on exactly one of clk and ring_clk"
    }
}

# ORDER BY PLACE
# Each chain takes a column of the die. It runs south along the column's
# west half and back north along its east half, so that both of its ends lie
# near the scan ports on the north edge.
proc sorted_by {flops axis {order -increasing}} {
    set keyed [lmap flop $flops {
        set box [$flop getBBox]
        list $flop [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
    }]
    return [lmap entry [lsort -integer $order -index 1 $keyed] {lindex $entry 0}]
}

proc serpentine {flops} {
    set sorted [sorted_by $flops x]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sorted_by [lrange $sorted 0 $half-1] y -decreasing] [sorted_by [lrange $sorted $half end] y]]
}

# A chain never ends on a synchronizer stage ahead of the last, whose
# output would then reach a port. The wrappers name those stages stage1 and,
# in the three-stage pointer synchronizers, stage2. The reset synchronizers'
# stage2 is their last, and is kept off the chain's end all the same.
proc end_clear_of_synchronizers {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage\[12\]* [[lindex $chain $index] getName]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "chain holds only synchronizer stages"
}

set chains {}
set core_sorted [sorted_by $core_flops x]
set core_chains 7
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_sorted] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_sorted] / $core_chains - 1}]
    lappend chains clk [end_clear_of_synchronizers [serpentine [lrange $core_sorted $first $last]]]
}
lappend chains ring_clk [end_clear_of_synchronizers [serpentine $ring_flops]]

# STITCH
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

# The scan outputs were tied low until now. Their tie cells and buffers go
# once nothing reads them.
proc remove_if_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_if_unread $input
        }
    }
}

# Placement may have buffered scan_en already: follow its buffers and
# inverter pairs back to the port.
proc reaches_scan_enable {net} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && $inversions % 2 == 0}]
}

set chain_file [open $flow_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tinstance"
set index 0
foreach {clock flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach flop $flops {
        if {![reaches_scan_enable [[$flop findITerm SCE] getNet]]} {
            error "scan flop [$flop getName] is not on scan_en"
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
        puts $chain_file "$index\t$clock\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_if_unread $tied
    puts "chain $index on $clock: $position flops"
    incr index
}
close $chain_file

# CHECKS
# With the chains stitched, every endpoint must be constrained.
check_constraints {}
check_supplies

estimate_parasitics -placement
report_placement_timing stitch

save_stage 6_stitch
