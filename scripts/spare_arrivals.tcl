source [file dirname [info script]]/../flow/common.tcl

# A session of one corner has no scene named slow, which clock_arrival
# asks for, so that corner is named before the layout is read.
define_corners slow
read_routed_layout slow

# SPARE FLOPS
set spare_pattern {^spare_\d\d_\d\d_flop_\d+$}
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $spare_pattern [$inst getName]]} {
        lappend spare_flops [$inst getName]
    }
}

set handle [open $::env(SPARE_ARRIVALS) w]
puts $handle "instance\tarrival_ns"
foreach name [lsort $spare_flops] {
    set arrival [clock_arrival [get_pins $name/CLK] clk slow]
    if {$arrival ne {}} {
        set arrival [format %.4f $arrival]
    } else {
        set arrival none
    }
    puts $handle "$name\t$arrival"
}

# REGISTERS OF CLK
# The clock pins are those of the tree balance report, without the clock
# gates. A pin that clk does not reach stops the run, since it would leave
# the spread short.
set all_arrivals {}
set others {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[is_clock_gate $pin]} {
        continue
    }
    set arrival [clock_arrival $pin clk slow]
    if {$arrival eq {}} {
        error "clk has no arrival at [get_full_name $pin]"
    }
    lappend all_arrivals $arrival
    if {![regexp $spare_pattern [get_full_name [$pin instance]]]} {
        lappend others $arrival
    }
}
if {![llength $others]} {
    error "no registers of clk"
}
foreach {label arrivals} [list all $all_arrivals "without the spare flops" $others] {
    puts $handle [format "# clk registers %d %s: earliest %.4f latest %.4f ns" [llength $arrivals] $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $handle
puts "spare arrivals: [llength $spare_flops] spare flops, [llength $all_arrivals] register clock pins of clk"
