# The tree builder took inverters for the 2.4 netlist (skew 0.298 ns, and
# ways to two registers that differ in 18 cells), where 2.2's tree kept to
# buffers. The 2.4 tree is held to the buffers.
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source rev/low_power/cts.tcl
