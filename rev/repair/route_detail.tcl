# Sign-off read the routed 2.4 tree's spread as 0.291 ns where the repair's
# own reading, without the coupling between wires, gave 0.194 ns. Read as
# sign-off does, the repair kept two rounds of four and stopped, 1 ps over
# the goal, so rounds that a clock loses are made again.
set clock_repair_aim 1
source rev/low_power/route_detail.tcl
