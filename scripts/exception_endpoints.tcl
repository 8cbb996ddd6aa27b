source [file dirname [file normalize [info script]]]/../flow/common.tcl

set mode $::env(SIGNOFF_MODE)
set sdc_file [file normalize $::env(SDC_FILE)]

read_db $::env(EXCEPTIONS_LAYOUT)
read_timing_libraries slow
read_spef $::env(EXCEPTIONS_SPEF)
set ::clock_tree_built 1

# EXCEPTIONS
# Every path exception is recorded with the SDC line of its own call, also
# inside a loop, and then passed on to the timer.
set exceptions {}

proc sdc_line {} {
    global sdc_file
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_file} {
            return [dict get $frame line]
        }
    }
    return 0
}

proc record_exception {command args} {
    lappend ::exceptions [list $command [sdc_line] $args]
    uplevel 1 [list timer_$command {*}$args]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command ::timer_$command
    interp alias {} ::$command {} record_exception $command
}

# The SDC is sourced rather than read with read_sdc, which runs it command
# by command and so leaves no line numbers in the frames.
utl::teeStringBegin
source $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {STA-0(349|351|361|363|366|471)} $line]} {
        error "the constraints name nothing: $line"
    }
}
set_propagated_clock [all_clocks]

# ENDPOINTS
proc object_name {object} {
    if {![sta::is_object $object]} {
        return $object
    }
    set type [sta::object_type $object]
    if {$type eq "Clock"} {
        return clock:[get_name $object]
    }
    return [string tolower $type]:[get_full_name $object]
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return -
    }
    return [get_name $clock]
}

# The paths of an exception are those that match its points, in either
# analysis. A one-sided false path leaves its paths to the other side, where
# the search still finds them.
set table [open $::env(EXCEPTIONS_TABLE) w]
puts $table [join [list mode $mode] \t]
set occurrences {}
foreach exception $exceptions {
    lassign $exception command line arguments
    dict incr occurrences $line
    set name $line.[dict get $occurrences $line]

    set filter {}
    set options {}
    set points {from {} through {} to {}}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(?:rise_|fall_)?(from|through|to)$} $word -> point]} {
            set objects [lindex $arguments [incr index]]
            lappend filter $word $objects
            dict lappend points $point {*}[lmap object $objects { object_name $object }]
        } elseif {$word eq "-comment"} {
            incr index
        } else {
            lappend options $word
        }
    }

    set endpoints {}
    set paths [find_timing_paths -path_delay min_max {*}$filter -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        if {[dict exists $endpoints $pin]} {
            continue
        }
        # A path that case analysis stops at a gate input ends there, with
        # no check and no capture clock.
        set capture [clock_name [$path target_clk]]
        set check [expr {$capture eq "-" ? "none" : [$path check_role]}]
        dict set endpoints $pin [list $check [clock_name [get_property $path startpoint_clock]] $capture]
    }

    puts $table [join [list exception $name $command $line [join $options] \
        [join [dict get $points from]] [join [dict get $points through]] [join [dict get $points to]]] \t]
    dict for {pin facts} $endpoints {
        puts $table [join [list endpoint $name $pin {*}$facts] \t]
    }
    puts "$mode: $command at line $line covers [dict size $endpoints] endpoints"
}
puts $table [join [list end [llength $exceptions]] \t]
close $table
