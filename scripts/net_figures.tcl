# Length, slew, capacitance, slack and antenna share of listed nets in a
# routed layout at the slow corner. A net that the layout lacks gets a row
# of dashes.
source [file dirname [info script]]/../flow/common.tcl

read_routed_layout slow
set block [ord::get_db_block]

proc worst_antenna_ratio {name} {
    set report [file join $::flow_dir reports antenna_[string map {/ _ \\ {} [ _ ] _} $name].txt]
    check_antennas -verbose -net $name -report_file $report
    set handle [open $report]
    set worst 0
    set layer ""
    set ratio 0
    foreach line [split [read $handle] "\n"] {
        regexp {Layer: (\S+)} $line -> layer
        regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio
        # The figure is the worst share of the cumulative area bound, which
        # a driver's diffusion raises. The side area ratios print a bound of 0.
        if {[regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> bound] && [string match Metal* $layer]
            && $bound > 0 && $ratio / $bound > $worst} {
            set worst [expr {$ratio / $bound}]
        }
    }
    close $handle
    file delete $report
    return $worst
}

set listing [open $::env(NET_FIGURES) w]
puts $listing "net\tlength_um\tslew_ns\tcapacitance_pf\tslack_ns\tantenna_share"
set handle [open $::env(NET_LIST)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $listing "$name\t-\t-\t-\t-\t-"
        continue
    }
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [ord::dbu_to_microns [[$net getWire] getLength]]
    }
    set slew 0
    set slack ""
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew ne "" && $pin_slew > $slew} {
            set slew $pin_slew
        }
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$slack eq ""} {
        set slack "-"
    }
    set capacitance [get_property [get_nets $name] capacitance]
    puts $listing [format "%s\t%.1f\t%.3f\t%.4f\t%s\t%.3f" $name $length $slew $capacitance $slack [worst_antenna_ratio $name]]
}
close $handle
close $listing
