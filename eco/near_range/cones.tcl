source flow/common.tcl

read_db $::env(ECO_START)
source $flow_dir/change.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The layout escapes brackets in instance and net names.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the layout"
    }
    return $inst
}

# Nets and cells that the ECO creates or changes carry a flag, which the
# later steps read.
proc mark {object flag} {
    if {[odb::dbBoolProperty_find $object $flag] eq "NULL"} {
        odb::dbBoolProperty_create $object $flag 1
    }
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    mark $net eco_touched
    return $net
}

# An input port's own net feeds only its port buffer; logic reads the
# buffer's output.
proc port_net {name} {
    global block
    set net [[$block findBTerm [layout_name $name]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set tie_count 0
proc source_net {source} {
    global block db tie_count
    lassign $source kind first second
    switch $kind {
        net {
            return [new_net $first]
        }
        cell {
            set iterm [[find_inst $first] findITerm $second]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "[layout_name $first]_$second"]
            }
            set net [$iterm getNet]
            mark $net eco_touched
            return $net
        }
        new_register {
            return [new_net [layout_name [dict get $::register_q $first]]]
        }
        port {
            set net [port_net $first]
            mark $net eco_touched
            return $net
        }
        const {
            set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_near_tie_[incr tie_count]]
            mark $tie eco_new
            set net [new_net eco_near_tie_net_$tie_count]
            [$tie findITerm $pin] connect $net
            return $net
        }
    }
    error "unknown source $source"
}

# NEW REGISTERS
# Each new flop is the scan flop of its synthesized cell. Its clock, reset
# and scan pins are connected once it is placed.
set register_q {}
foreach register $eco_registers {
    lassign $register name master q_net
    dict set register_q $name $q_net
}

set added_cells 0
set new_registers 0
foreach register $eco_registers {
    lassign $register name master q_net d_source
    set scan_master [regsub {^sg13g2_} $master sg13g2_s]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [layout_name $name]]
    mark $inst eco_new
    mark $inst eco_register
    [$inst findITerm Q] connect [new_net [layout_name $q_net]]
    [$inst findITerm D] connect [source_net $d_source]
    incr new_registers
}

# CONES
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    mark $inst eco_new
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [source_net [lrange $pin 1 end]]
    }
    incr added_cells
}

# RECONNECTED PINS
set freed {}
foreach item $eco_reconnect {
    lassign $item name pin to
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $to]
    mark $old eco_touched
    lappend freed [$old getName]
}

# DEAD GATES
# A gate whose outputs no longer reach a load goes, and so may the gates
# that fed only it. Registers, clock gates and RAMs stay.
set removed_report [open $flow_dir/reports/eco_removed.txt w]
set removed 0
while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loaded || [llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(s?dfrb|s?lgcp|slgcp)} $master] || [[$driver getMaster] getType] eq "BLOCK"} {
        continue
    }
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    puts $removed_report "[string map {\\ {}} [$driver getName]]\t$master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    foreach input $inputs {
        mark $input eco_touched
        lappend freed [$input getName]
    }
}
close $removed_report

global_connect
check_supplies

puts "ECO cones: $new_registers new registers, $added_cells cone cells and $tie_count tie cells added, $removed cells removed"
save_stage eco_1_cones
