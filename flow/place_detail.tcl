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
