source [file dirname [info script]]/common.tcl

read_db $flow_dir/9_groute.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -verbose 1

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHECKS
check_placement
check_supplies
check_antennas -report_file $flow_dir/reports/route_antennas.txt

read_corner_parasitics $flow_dir/10_route
report_corner_timing route

save_stage 10_route
