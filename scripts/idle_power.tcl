set out $::env(POWER_OUT)

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# CELL CLASSES
# Classes are the engine's, taken with the mode's clocks propagated through
# the tree: macros, cells whose every output is on a clock, registers, and
# the rest. The same session writes the mode's constraints for the ports.
if {$::env(POWER_STEP) eq "classes"} {
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 9 $out/mode.sdc

    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set handle [open $out/classes.tsv w]
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        set clocked [llength $outputs]
        foreach pin $outputs {
            if {![llength [get_property $pin clocks]]} {
                set clocked 0
            }
        }
        if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
            set class macro
        } elseif {$clocked} {
            set class clock
        } elseif {[dict exists $registers $name]} {
            set class sequential
        } else {
            set class combinational
        }
        puts $handle "$name\t[get_property $inst ref_name]\t$class"
    }
    close $handle
    puts "CLASSES [llength [get_cells *]]"
    exit
}

# POWER
# No clock is defined here, so that every pin, gated clocks included, takes
# the simulated activity instead of the clock's.
read_spef $::env(POWER_SPEF)
source $out/ports.sdc
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set pins 0
set annotated 0
set handle [open $out/unannotated.txt w]
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        } else {
            puts $handle [get_full_name $pin]
        }
    }
}
close $handle
puts "PINS $annotated $pins"

report_power -format json > $out/design.json
report_power -instances [get_cells *] -format json > $out/instances.json
puts "POWER DONE"
