if {[info exists ::env(PORT_CELLS_LAYOUT)]} {
    # RELEASE 1.1 CELLS
    # Run alone on 1.1's routed DEF, the script writes the cell on each
    # signal port's net to PORT_CELLS, with its place in microns. OpenROAD
    # cannot read the router's own database, so the DEF that the same stage
    # wrote is read instead.
    source [file dirname [info script]]/../../flow/common.tcl
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $::env(PORT_CELLS_LAYOUT)
    set block [ord::get_db_block]

    set table [open $::env(PORT_CELLS) w]
    puts $table [join {port instance master x y orientation} \t]
    foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set bterm [$block findBTerm $name]
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set cells {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] != 1} {
            puts "[$bterm getName]: [llength $cells] cells on its net, left out"
            continue
        }
        set inst [lindex $cells 0]
        lassign [$inst getLocation] x y
        puts $table [join [list [$bterm getName] [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient]] \t]
    }
    close $table
} else {
    # PORT CELLS
    # The antenna figures of each pin in the abstract come from the cell on
    # its net. Sourced from detailed placement, the script gives each port's
    # cell the master, place and orientation that it had in release 1.1,
    # whose abstract the chip was built against. The cell is placed FIRM and
    # marked dont_touch, so that no later repair resizes or moves it. Its
    # supply pins are joined first, because global_connect passes over
    # dont_touch cells. The clock ports drive the roots of their trees and
    # are left to them.
    set block [ord::get_db_block]
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set clock_ports [lmap port [all_inputs] {
        expr {[get_full_name $port] in $data_inputs ? [continue] : [get_full_name $port]}
    }]

    set table [open $::env(PORT_CELLS)]
    gets $table
    set held {}
    set held_ports {}
    set swapped 0
    while {[gets $table line] >= 0} {
        lassign [split $line \t] port instance master_name x y orientation
        if {$port in $clock_ports} {
            puts "port cells: $port is a clock port, left to its tree"
            continue
        }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "port cells: no port $port"
        }
        set cells [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]]
        if {[llength $cells] != 1} {
            error "port cells: $port has [llength $cells] cells on its net"
        }
        set inst [lindex $cells 0]
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "port cells: no master $master_name for $port"
        }

        # The input buffers made dont_touch above must be released to change.
        $inst setDoNotTouch 0
        if {[$inst getMaster] ne $master} {
            if {![$inst swapMaster $master]} {
                error "port cells: [$inst getName] on $port cannot take $master_name"
            }
            incr swapped
        }
        $inst setOrient $orientation
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        lappend held $inst
        lappend held_ports $port
    }
    close $table

    foreach port [concat $data_inputs [lmap port [all_outputs] {get_full_name $port}]] {
        if {$port ni $held_ports} {
            error "port cells: $::env(PORT_CELLS) has no row for $port"
        }
    }

    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "port cells: [llength $held] ports held to release 1.1's cells, $swapped of them with another master"
}
