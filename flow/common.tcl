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

# SLOW CORNER
# Standard cells are timed with the platform's Liberty, as sign-off times
# them. The RAMs' views come from the kit.
proc read_timing_libraries {} {
    global kit_dir platform_dir ray_ram bank_ram
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit_dir/sg13g2_sram/lib/${ray_ram}_slow_1p08V_125C.lib
    read_liberty $kit_dir/sg13g2_sram/lib/${bank_ram}_slow_1p08V_125C.lib

    # Repair and resizing use no latches, clock gates or three-state cells;
    # the delay cells stay free for hold.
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
