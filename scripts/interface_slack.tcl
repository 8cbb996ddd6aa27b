source [file dirname [info script]]/../flow/common.tcl

# The routed layout at one corner and in one mode, each in a session of its
# own, as sign-off times them, with the scan controls held in each mode.
set corner $::env(CORNER)
read_routed_layout $corner

# WORST SLACK BY INTERFACE
# Setup and hold over the paths that start at an interface's inputs and over
# those that end at its outputs. A dash marks a direction that the interface
# lacks or whose ports this mode holds or leaves untimed.
proc worst {pins direction delay} {
    set paths [find_timing_paths -$direction $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts "interface\tcorner\tmode\tsetup_in_ns\tsetup_out_ns\thold_in_ns\thold_out_ns"
foreach row [read_pin_contract] {
    lassign $row interface edge layer first pitch ports
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set figures {}
    foreach delay {max min} {
        foreach {direction pins} [list from $inputs to $outputs] {
            set slack ""
            if {[llength $pins]} {
                set slack [worst $pins $direction $delay]
            }
            lappend figures [expr {$slack eq "" ? "--" : $slack}]
        }
    }
    puts "$interface\t$corner\t$::env(SDC_MODE)\t[join $figures \t]"
}
puts "all\t$corner\t$::env(SDC_MODE)\t[format %.3f [sta::worst_slack -max]]\t--\t[format %.3f [sta::worst_slack -min]]\t--"
