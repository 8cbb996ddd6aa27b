source [file dirname [info script]]/../flow/common.tcl

# The routed layout in func mode at one corner, in a session of its own.
set corner $::env(CORNER)
read_routed_layout $corner

# ARRIVALS
# A pin's arrival is the mean of its early and late rising arrivals, so that
# the on-chip variation derates cancel. Port registers are those that take
# an input port or drive an output port, through logic or not.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc port_registers {patterns} {
    global flops
    set registers [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            dict set registers [get_full_name $cell] $cell
        }
    }
    set found {}
    foreach flop $flops {
        if {[dict exists $registers [get_full_name $flop]]} {
            lappend found $flop
        }
    }
    return $found
}

proc row {name clock pins} {
    if {![llength $pins]} {
        error "$name has no clock pins"
    }
    set values [lsort -real [lmap pin $pins {arrival $pin}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $name $clock [llength $values] \
        [lindex $values 0] $mean [lindex $values end]]
}

proc on_clock {pins clock} {
    return [lsearch -all -inline -exact -not [lmap pin $pins {
        expr {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0 ? $pin : ""}
    }] ""]
}

# The RAMs' clock and BIST clock pins are counted apart from the registers.
set rams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $rams] != 6} {
    error "found [llength $rams] RAMs"
}
set ram_clock_pins {}
foreach ram $rams {
    lappend ram_clock_pins {*}[get_pins -of_objects $ram -filter "name =~ *CLK"]
}
set flops [lsearch -all -inline -not -regexp [lmap cell [all_registers -edge_triggered] {
    expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "" : $cell}
}] {^$}]

puts "sinks\tclock\tpins\tmin_ns\tmean_ns\tmax_ns"
set all_port_pins {}
foreach {name patterns} {
    {port registers, depth_*} {depth_*}
    {port registers, point_*} {point_*}
    {port registers, rect_*} {rect_*}
    {port registers, BIST status} {mbist_done mbist_fail}
} {
    set pins [on_clock [clock_pins_of [port_registers $patterns]] clk]
    row $name clk $pins
    lappend all_port_pins {*}$pins
}
row {port registers, all} clk $all_port_pins
row {RAM CLK and BIST_CLK pins} clk [on_clock $ram_clock_pins clk]
row {every register} clk [on_clock [clock_pins_of $flops] clk]
row {port registers, ring_*} ring_clk [on_clock [clock_pins_of [port_registers {ring_in_* ring_out_*}]] ring_clk]
row {every register} ring_clk [on_clock [clock_pins_of $flops] ring_clk]
