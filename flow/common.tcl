set flow_dir $::env(FLOW_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ray_ram RM_IHPSG13_1P_256x48_c2_bm_bist
set bank_ram RM_IHPSG13_2P_512x32_c2_bm_bist

# Sign-off reads the layout with the flow platform's LEF views, whose via
# rules are named otherwise than the kit's, so the layout is built on them.
# The platform has no view of the two-port RAM, which comes from the kit.
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/$ray_ram.lef \
    $kit_dir/sg13g2_sram/lef/$bank_ram.lef]

# LIBRARIES
# Standard cells are timed with the platform's Liberty, as sign-off times
# them. The RAMs' views come from the kit, whose fast views are at -55 C.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc liberty_files {corner} {
    global kit_dir platform_dir ray_ram bank_ram corner_views
    lassign [dict get $corner_views $corner] cells rams
    return [list $platform_dir/lib/$cells.lib \
        $kit_dir/sg13g2_sram/lib/${ray_ram}_$rams.lib \
        $kit_dir/sg13g2_sram/lib/${bank_ram}_$rams.lib]
}

# Placement times the slow corner alone, and each timing model its own.
proc read_timing_libraries {{corner slow}} {
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    restrict_cells
}

# The routed layout with its extracted wires at one corner, for views and
# reports that take one corner a session.
proc read_routed_layout {corner} {
    global flow_dir
    read_db $flow_dir/final.odb
    read_timing_libraries $corner
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $flow_dir/final.$corner.spef
}

# From the clock tree on, both corners are loaded in one session, so that
# repair sees setup at the slow corner and hold at both.
proc read_corner_libraries {} {
    global corner_views
    define_corners {*}[dict keys $corner_views]
    foreach corner [dict keys $corner_views] {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    restrict_cells
}

# Repair and resizing use no latches, clock gates or three-state cells;
# the delay cells stay free for hold.
proc restrict_cells {} {
    set_dont_use {
        sg13g2_dfrbp_2
        sg13g2_sdfrbp_2
        sg13g2_dlh*
        sg13g2_dll*
        sg13g2_lgcp_1
        sg13g2_slgcp_1
        sg13g2_sighold
        sg13g2_ebufn_*
        sg13g2_einvn_*
    }
}

# A query that matches nothing only warns in the timer, so the messages of
# the constraints are kept and such a warning stops the flow.
proc read_constraints {} {
    global platform_dir
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {STA-0(349|351|361|363|366|471)} $line]} {
            error "the constraints name nothing: $line"
        }
    }
    source $platform_dir/setRC.tcl
}

# PIN CONTRACT
# One row an interface: edge, layer, centre of the first pin along the edge
# from the die's south-west corner, pitch, and the ports in order. A bus is
# written as name[low:high] and runs from bit low.
set pin_contract_file [file normalize [file dirname [info script]]/../constraints/glasseye_ldc_pins.csv]

proc read_pin_contract {} {
    global pin_contract_file
    set handle [open $pin_contract_file]
    gets $handle
    set rows {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] interface edge layer first pitch field
        set ports {}
        foreach word $field {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus low high]} {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend ports "$bus\[$bit\]"
                }
            } else {
                lappend ports $word
            }
        }
        lappend rows [list $interface $edge $layer $first $pitch $ports]
    }
    close $handle
    return $rows
}

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. Global routing keeps part of each
# layer's tracks free for the detailed router, more on Metal2 and Metal3,
# where pins are reached. Heavier cuts on those two (0.65 and 0.5, then 0.4)
# overflowed at the mouths of the ray and bank channels, and bought no time
# in detailed routing, which takes under a minute here.
proc set_routing_capacity {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.3
    if {[info exists ::metal4_adjustment]} {
        set_global_routing_layer_adjustment Metal4 $::metal4_adjustment
    } else {
        set_global_routing_layer_adjustment Metal4 0.15
    }
    set_global_routing_layer_adjustment Metal5 0.15
}

# PARASITICS
# The kit's extraction rules are nominal. The slow corner reads them with
# 12% more capacitance and the fast one with 12% less, as sign-off does.
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

proc read_corner_parasitics {stem} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stem.spef
    set handle [open $stem.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "$stem.spef gives no capacitance unit of 1 PF"
        }
        set handle [open $stem.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $stem.$corner.spef
    }
}

# FLOW CHECKS
proc check_constraints {open_pins} {
    global flow_dir
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $flow_dir/reports/check_setup.txt
    set handle [open $flow_dir/reports/check_setup.txt]
    set unconstrained {}
    foreach line [split [read $handle] \n] {
        set pin [string trim $line]
        if {[string match "Warning:*" $pin] || $pin eq "" || [string match "wrote *" $pin]} {
            continue
        }
        set expected 0
        foreach pattern $open_pins {
            if {[string match $pattern $pin]} {
                set expected 1
            }
        }
        if {!$expected} {
            lappend unconstrained $pin
        }
    }
    close $handle
    if {[llength $unconstrained]} {
        error "[llength $unconstrained] pins are unconstrained or unclocked, such as [lindex $unconstrained 0]"
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# TIMING SUMMARY
# The flow times with the scan controls free. The summary also times func
# mode as sign-off does, with scan_en and scan_mode held low, and lists its
# worst endpoints with the number of cells that each path passes.
proc report_placement_timing {stage} {
    global flow_dir
    set report [open $flow_dir/reports/${stage}_timing.txt w]
    puts $report "scan controls free: worst slack [format %.3f [sta::worst_slack -max]]"

    set scan_controls [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $scan_controls
    set worst [sta::worst_slack -max]
    puts $report "func mode: worst slack [format %.3f $worst], total negative slack [format %.3f [sta::total_negative_slack -max]]"
    puts $report ""
    puts $report [format "%8s  %5s  %-70s  %s" slack depth start end]
    foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                lappend cells [get_full_name [$pin instance]]
            }
        }
        set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
        puts $report [format "%8.3f  %5d  %-70s  %s" [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $report
    unset_case_analysis $scan_controls
    puts "worst slack in func mode [format %.3f $worst]"
}

# TIMING AT BOTH CORNERS
# Setup and hold at both corners, in func mode (scan controls held low, as
# sign-off times it) and with the scan controls free, as the flow repairs
# them. The endpoints listed are those of func mode.
proc report_corner_timing {stage} {
    global flow_dir
    set scan_controls [get_ports {scan_en scan_mode}]
    set report [open $flow_dir/reports/${stage}_timing.txt w]
    puts $report [format "%-12s %-5s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach mode {free func} {
        if {$mode eq "func"} {
            set_case_analysis 0 $scan_controls
        }
        foreach corner {slow fast} {
            set figures($mode,$corner) [list \
                [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
                [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
            puts $report [format "%-12s %-5s %10.3f %10.3f %10.3f %10.3f" $mode $corner {*}$figures($mode,$corner)]
        }
    }

    puts $report "\nfunc mode, worst setup endpoints at the slow corner"
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "%8.3f  %-70s  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach corner {slow fast} {
        puts $report "\nfunc mode, worst hold endpoints at the $corner corner"
        foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
            puts $report [format "%8.3f  %-70s  %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $report
    unset_case_analysis $scan_controls

    lassign $figures(func,slow) setup tns slow_hold
    lassign $figures(func,fast) - - fast_hold
    puts [format "worst slack in func mode %.3f (TNS %.3f), worst hold slack %.3f (slow %.3f, fast %.3f)" \
        $setup $tns [expr {min($slow_hold, $fast_hold)}] $slow_hold $fast_hold]
}

# CLOCK TREE CHECKS
# A rising edge's arrival at a pin, midway between early and late, or
# nothing where that clock does not reach the pin.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc is_clock_gate {pin} {
    return [string match sg13g2_*lgcp* [get_full_name [[$pin instance] cell]]]
}

# The RAMs and the bank read registers, which take the banks' read data,
# against the mean arrival of the registers on the same clock.
proc report_tree_balance {name} {
    global flow_dir
    set report [open $flow_dir/reports/$name.txt w]
    puts $report [format "%-5s %-9s %-24s %6s %8s %8s" corner clock group pins earliest latest]
    foreach corner {slow fast} {
        foreach clock {clk ring_clk} {
            set groups [dict create registers {} rams {} "bank read registers" {}]
            foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
                if {[is_clock_gate $pin]} {
                    continue
                }
                set arrival [clock_arrival $pin $clock $corner]
                if {[string match u_window.g_bank*.u_port.read_word* [get_full_name $pin]]} {
                    dict lappend groups "bank read registers" $arrival
                    dict lappend groups registers $arrival
                } else {
                    dict lappend groups registers $arrival
                }
            }
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getType] ne "BLOCK"} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set name [[$iterm getMTerm] getName]
                    if {[string match *CLK $name]} {
                        dict lappend groups rams {*}[clock_arrival [get_pins [$inst getName]/$name] $clock $corner]
                    }
                }
            }
            set registers [dict get $groups registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            puts $report [format "%-5s %-9s %-24s %6d %8.3f %8.3f  mean %.3f" $corner $clock registers \
                [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
            foreach group {rams "bank read registers"} {
                set arrivals [dict get $groups $group]
                if {[llength $arrivals]} {
                    puts $report [format "%-5s %-9s %-24s %6d %8.3f %8.3f" $corner $clock $group \
                        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
                }
            }
        }
    }
    close $report
}

# Every register pin hangs on a buffered tree within the fanout limit of 8.
proc check_clock_sinks {} {
    set block [ord::get_db_block]
    set crowded {}
    foreach pin [all_registers -clock_pins] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8 || [llength [$net getBTerms]]} {
            lappend crowded [$net getName]
        }
    }
    set crowded [lsort -unique $crowded]
    if {[llength $crowded]} {
        error "[llength $crowded] clock nets drive registers straight from a port or past the fanout limit, such as [lindex $crowded 0]"
    }
}

# scan_en reaches every scan flop through buffers, inverters and hold delay
# cells alone, and no net of its tree has more than 8 loads.
proc check_scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set reached 0
    set crowded {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE" && [$master findMTerm SCD] ne "NULL"} {
                incr reached
            }
        }
        if {$loads > 8} {
            lappend crowded [$net getName]
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr flops
        }
    }
    if {$reached != $flops} {
        error "scan_en reaches $reached of $flops scan flops through buffers"
    }
    if {[llength $crowded]} {
        error "[llength $crowded] nets of the scan_en tree pass the fanout limit, such as [lindex $crowded 0]"
    }
    puts "scan_en reaches $flops scan flops through a buffer tree"
}
