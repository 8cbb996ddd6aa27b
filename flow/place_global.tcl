source [file dirname [info script]]/common.tcl

read_db $flow_dir/4_pdn.odb
read_timing_libraries
read_constraints

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 (Metal1 only inside the cells), so that
# TopMetal1 carries the supply and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL PLACEMENT
# The target density lies a little above the plan's utilization, so the
# logic gathers round the RAM pins that it serves.
global_placement -timing_driven -density 0.60
global_connect

# CHECKS
# The flow stops on an unconstrained endpoint, other than the scan inputs,
# which stay open until the chains are stitched.
check_constraints {*/SCD}
check_supplies

estimate_parasitics -placement
report_placement_timing place

save_stage 5_place
