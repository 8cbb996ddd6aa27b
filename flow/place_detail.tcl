source [file dirname [info script]]/common.tcl

read_db $flow_dir/6_stitch.odb
read_timing_libraries
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# REPAIR
# Every port gets a buffer of its own. Repair then buffers the long and
# heavily loaded nets, scan_en and the resets among them.
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis (mbist_en in func
# mode), so any input still without a buffer of its own gets one here.
# Timing repair would take such a buffer out again as driving a constant,
# so it is marked dont_touch.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [$master getName]]} {
        set name [string map {[ _ ] {}} [get_full_name $port]]
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name ${name}_port_buffer -net_name ${name}_port]
        set_dont_touch $buffer
        puts "buffered input $name"
    }
}

# A revision can hold the port cells to those of an earlier layout, listed
# in the table that PORT_CELLS names.
if {[info exists ::env(PORT_CELLS)] && $::env(PORT_CELLS) ne ""} {
    source [file dirname [info script]]/../rev/low_power/port_cells.tcl
}
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement
global_connect

# CHECKS
check_constraints {}
check_supplies

estimate_parasitics -placement
report_placement_timing detail

save_stage 7_detail
