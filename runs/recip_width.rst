Reciprocal width
================

We synthesized the block at every legal ``RECIP_WIDTH`` from the same RTL
(commit e7b4cb5, with only the parameter's default changed), with the
project's synthesis script in func mode at the slow corner. The cell count
includes the six RAMs. Slack is synthesis's own estimate with ideal clocks and
fan-out wires, before any repair, so only the cell counts decide here.

=====  ======  ============  ==================
width  cells   area (um2)    estimated slack
=====  ======  ============  ==================
16     26,798  1,174,546     -1.31 ns
17     27,176  1,181,796     -1.11 ns
18     27,367  1,183,785     -0.98 ns
19     27,694  1,187,308     -1.09 ns
20     28,096  1,195,436     -1.10 ns
=====  ======  ============  ==================

Every width holds one result per cycle, so throughput does not move. The
planned size is 31,000 cells, and 20 bits come nearest it, so we set
``RECIP_WIDTH`` to 20 and regenerated the cases at that width. The rectified
output of the workload differs in 43 pixels from the 18-bit one, because a
wider reciprocal moves some points across a pixel boundary. The bench passed
all eleven runs at 20 bits (``signoff run --only design,bench``, 16 s).

The estimated slack does not bind: the 18-bit netlist placed with +0.79 ns of
worst slack in func mode (run record "Placement of the trial netlist").
