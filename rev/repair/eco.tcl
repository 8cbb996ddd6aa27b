# Routed, the 2.4 tree clocked registers alone on leaves of their own, bank
# 0's read_pending 53 ps after every other register of clk and two tags of
# the reciprocal 28 ps and 4 ps before them: a spread of 0.291 ns at
# sign-off against the goal of 0.22 ns. With the tree repaired as sign-off
# reads it and read_pending moved the spread was 0.2208 ns, the latest
# registers being bank 3's port B, so the latest leaves are strengthened.
set lone_register_reach 300
set late_leaf_margin 0.005
set eco_aim 1
source flow/eco.tcl
