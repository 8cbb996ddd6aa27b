source flow/route_detail.tcl

# ROUTED CLOCK TREE
# Sign-off reads the arrival spread of clk on the routed layout, and the
# estimate at the tree stage misreads it by more than the margin to the
# goal. The routed tree is evened out here, on extracted wires, before the
# ECO round repairs what it moved.
set clock_repair_skew 0.15
set clock_repair_rounds 4
source tools/clock_repair.tcl

check_placement
check_antennas -report_file $flow_dir/reports/clock_repair_antennas.txt

read_corner_parasitics $flow_dir/10_route
report_corner_timing clock_repair

save_stage 10_route
