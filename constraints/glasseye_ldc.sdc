# MODE
# Sign-off names the mode. The flow reads func timing but leaves scan_en and
# scan_mode free, so that shift paths are timed and get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set hold_scan_controls 1
} else {
    set mode func
    if {[info exists ::env(SDC_MODE)]} {
        set mode $::env(SDC_MODE)
    }
    set hold_scan_controls 0
}

# HAND-OFF VIEWS
# The views are timed as sign-off times their mode. SDC_HOLD_CONTROLS=1
# holds scan_en and scan_mode in the mode that SDC_MODE names.
if {[info exists ::env(SDC_HOLD_CONTROLS)] && $::env(SDC_HOLD_CONTROLS)} {
    set hold_scan_controls 1
}

if {$mode ni {func mbist scan_shift}} {
    error "unknown mode $mode"
}

# Registers are found by clock and name, and a name that finds none stops
# the read, since a timer would only warn.
proc registers_on {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register on $clock matches $pattern"
    }
    return $found
}

# CLOCKS
if {$mode eq "scan_shift"} {
    set core_period 40.0
    set ring_period 40.0
} else {
    set core_period 8.70
    set ring_period 20.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST AND BIST CONTROLS
# Case analysis holds each mode's controls at their levels.
switch $mode {
    func {
        set_case_analysis 0 [get_ports mbist_en]
        if {$hold_scan_controls} {
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 0 [get_ports scan_mode]
        }
    }
    mbist {
        set_case_analysis 1 [get_ports mbist_en]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
    scan_shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
        set_case_analysis 0 [get_ports mbist_en]
    }
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
if {$mode ne "scan_shift"} {
    set_load 0.010 [get_ports depth_ready]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc set_port_budget {clock budget inputs outputs} {
    set edge [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget $inputs
        set_input_delay {*}$edge -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0.0 $outputs
    }
}

# Ports without a budget of their own take a share of their clock's period.
# In scan shift every port does.
set shift [expr {$mode eq "scan_shift"}]
set share [expr {$shift ? 0.40 : 0.50}]

# CLK PORTS
# DEPTH IN
set_port_budget clk [expr {$shift ? $share * $core_period : 3.5}] \
    [get_ports {depth_data[*] depth_valid depth_sof depth_eol}] \
    [get_ports depth_ready]

# POINT AND RECTIFIED OUT
set_port_budget clk [expr {$shift ? $share * $core_period : 4.35}] \
    [get_ports {point_ready rect_ready}] \
    [get_ports {point_data[*] point_valid point_sof point_eol rect_data[*] rect_valid rect_sof rect_eol}]

# BIST STATUS
set_port_budget clk [expr {$share * $core_period}] {} [get_ports {mbist_done mbist_fail}]

# SCAN CHAINS 0 TO 6
# In shift both clocks have the same edges, so the controls are timed from
# clk alone, although they reach both domains.
set_port_budget clk [expr {$share * $core_period}] \
    [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING_CLK PORTS
# RING
set_port_budget ring_clk [expr {$shift ? $share * $ring_period : 8.0}] \
    [get_ports {ring_in_data[*] ring_in_valid}] \
    [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN CHAIN 7
set_port_budget ring_clk [expr {$share * $ring_period}] [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# SCAN CONTROLS IN THE FLOW
# At the func periods a clk edge can come 0.1 ns before a ring_clk edge, so
# the flow times the free scan controls into each domain from that domain's
# own clock, as in shift, where both clocks have the same edges.
if {!$hold_scan_controls} {
    set scan_controls [get_ports {scan_en scan_mode}]
    set ring_edge [at_mean_arrival ring_clk]
    set_input_delay {*}$ring_edge -add_delay -max [expr {$share * $ring_period}] $scan_controls
    set_input_delay {*}$ring_edge -add_delay -min 0.0 $scan_controls
    set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through $scan_controls -to [get_clocks clk]
}

# ASYNCHRONOUS INPUTS
# With scan_mode low the resets reach only their synchronizers' flops. Their
# delay to any clocked end is bounded by one core period and carries no hold
# check. The bound names the clocks so that it leaves out the reset bypass
# gates, where case analysis stops the raw resets. In shift scan_mode hands
# the raw resets to every flop, and the tester holds them released, as it
# holds mbist_en low, so case analysis replaces the bound.
set crossing_bound 8.70
if {!$shift} {
    set asynchronous_inputs [get_ports {rst_n ring_rst_n}]
    set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs -to [all_clocks]
    set_false_path -hold -from $asynchronous_inputs -to [all_clocks]
}

# CLK AND RING_CLK CROSSINGS
# Only the reset copies and the two ring FIFOs cross. Each crossing is
# bounded by one core period and has no hold check.

# Each domain takes a copy of the other's synchronized reset.
foreach {source from to} {u_core_reset.stage2* clk ring_clk u_ring_reset.stage2* ring_clk clk} {
    set registers [registers_on $from $source]
    set_max_delay $crossing_bound -ignore_clock_latency -from $registers -to [get_clocks $to]
    set_false_path -hold -from $registers -to [get_clocks $to]
}

# A FIFO crosses by its Gray pointers, into their first synchronizer stage,
# and by its words, which the read mux takes while the synchronized pointer
# holds them. Both leave the FIFO's registers of one domain for the other.
foreach fifo {u_request_fifo u_answer_fifo} {
    foreach {from to} {clk ring_clk ring_clk clk} {
        set registers [registers_on $from u_ring_node.$fifo.*]
        set_max_delay $crossing_bound -ignore_clock_latency -from $registers -to [get_clocks $to]
        set_false_path -hold -from $registers -to [get_clocks $to]
    }
}
