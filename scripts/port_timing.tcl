source [file dirname [info script]]/../flow/common.tcl

set corner $::env(CORNER)

read_routed_layout $corner

# PORT FIGURES
# Every figure counts from the clock's edge at its port. Clock uncertainty is
# left out, as the models leave it out. A reset's release is judged against
# the real clock arrival at its synchronizer, as in the models, and not
# against its set_max_delay -ignore_clock_latency bound.
proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc edge_time {clock edge} {
    lassign [sta::Clock_waveform $clock] rise fall
    return [ns [expr {$edge eq "rise" ? $rise : $fall}]]
}

set rows {}
proc add_row {args} {
    global rows
    lappend rows [join $args \t]
}

# Setup and hold of an input against each clock edge that captures it, the
# worst over its endpoints.
proc input_figures {port} {
    set name [get_full_name $port]
    foreach {delay kind} {max setup min hold} {
        foreach data_edge {rise fall} {
            foreach clock [all_clocks] {
                foreach clock_edge {rise fall} {
                    set worst {}
                    set through {}
                    foreach path [find_timing_paths -${data_edge}_from $port -${clock_edge}_to $clock \
                                      -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                        if {[$path target_clk] eq "NULL"} {
                            continue
                        }
                        set start [get_property [lindex [get_property $path points] 0] arrival]
                        set data [expr {[get_property $path arrival] - $start}]
                        set latency [ns [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
                        set margin [ns [$path margin]]
                        if {$kind eq "setup"} {
                            set figure [expr {$data - $latency + $margin}]
                        } else {
                            set figure [expr {$latency - $data + $margin}]
                        }
                        if {$worst eq "" || $figure > $worst} {
                            set worst $figure
                            set through [get_full_name [get_property $path endpoint]]
                        }
                    }
                    if {$worst ne ""} {
                        add_row $name input $kind [get_name $clock] $clock_edge $data_edge \
                            [format %.5f $worst] - $through
                    }
                }
            }
        }
    }
}

# Clock to output, latest and earliest, from each clock edge that launches it.
proc output_figures {port load} {
    set name [get_full_name $port]
    foreach delay {max min} {
        foreach data_edge {rise fall} {
            foreach clock [all_clocks] {
                foreach clock_edge {rise fall} {
                    set paths [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to $port -path_delay $delay]
                    if {![llength $paths]} {
                        continue
                    }
                    set path [lindex $paths 0]
                    set figure [expr {[get_property $path arrival] - [edge_time $clock $clock_edge]}]
                    add_row $name output $delay [get_name $clock] $clock_edge $data_edge \
                        [format %.5f $figure] [format %.5f $load] \
                        [get_full_name [get_property $path startpoint]]
                }
            }
        }
    }
}

foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    if {[sta::is_clock_src $pin]} {
        add_row $name $direction clock - - - - - -
        foreach clock [all_clocks] {
            if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                add_row $name $direction period [get_name $clock] rise rise \
                    [format %.5f [ns [sta::find_clk_min_period $clock 0]]] - -
            }
        }
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        add_row $name $direction constant - - - [sta::pin_sim_logic_value $pin] - -
    } elseif {$direction eq "input"} {
        add_row $name $direction signal - - - - - -
        input_figures $port
    } else {
        add_row $name $direction signal - - - - [format %.5f $load] -
        output_figures $port $load
    }
}

# TABLE
set handle [open $::env(PORT_TIMING) w]
puts $handle [join {port direction kind clock clock_edge data_edge figure_ns load_pf through} \t]
puts $handle [join $rows \n]
puts $handle "# end [llength $rows] rows"
close $handle
puts "port figures of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs written, [llength $rows] rows"
