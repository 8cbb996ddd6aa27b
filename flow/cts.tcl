source [file dirname [info script]]/common.tcl

read_db $flow_dir/7_detail.odb
read_corner_libraries
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no cluster takes
# more sinks. The RAM clock pins and the bank read registers hang on the
# same tree as every other register, and the skew bound keeps them level.
# No bound is set on the distance between tree buffers, since the tree
# builder then cut every branch into short hops and more than doubled the
# latency of clk.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# The tree builder can leave a clock of ten registers or fewer with no tree.
# Its registers then get buffers of their own, eight to a buffer.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm $clock] getNet] getName]]] {
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] > 64} {
        error "$clock has no tree for its [llength $sinks] registers"
    }
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $sinks $first [expr {$first + 7}]] \
            -buffer_name ${clock}_leaf_buffer -net_name ${clock}_leaf
    }
    if {[llength $sinks]} {
        puts "$clock drove [llength $sinks] registers with no tree: [expr {([llength $sinks] + 7) / 8}] buffers added"
    }
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both. Hold gets 0.1 ns in
# hand, since the RAM inputs lost up to 90 ps of it between these estimates
# and the extracted wires.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# LEGALIZATION
detailed_placement
check_placement
global_connect

# CHECKS
check_constraints {}
check_supplies
check_clock_sinks
check_scan_enable_tree

estimate_parasitics -placement
report_corner_timing cts
report_tree_balance cts_balance

save_stage 8_cts
