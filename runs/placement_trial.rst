Placement of the trial netlist
==============================

The first full-size netlist went through synthesis, floorplan, scan
replacement, power grid, global placement, chain stitching and detailed
placement (``make all``, 8 threads, about 12 s in all). Timing below is
placement's own, at the slow corner in func mode with ideal clocks, 0.26 ns of
setup uncertainty and 5% derates, with the scan controls held low.

=====================  ================  ================
figure                 RECIP_WIDTH 18    RECIP_WIDTH 20
=====================  ================  ================
commit                 e7b4cb5           1c2bed4
cells after synthesis  27,367            28,096
registers              4,587             4,697
WNS after global       +0.580 ns         +0.885 ns
WNS after detailed     +0.790 ns         +0.678 ns
TNS                    0                 0
utilization            50.9%             51.5%
=====================  ================  ================

Utilization is the plan's figure (placed standard cells with scan flops plus
the six RAMs, over the core less the keep-out), from the floorplan check. The
core is 2,050 x 1,281 um and the keep-out 410 x 320 um. The floorplan check
found no miss: macro orientations, pin sides, an empty keep-out, eight chains
(seven on ``clk`` of 599 or 600 flops, one on ``ring_clk`` of 501) and the
signal layers. Its self-test, with bank 2 turned to FS, fails as it should.

At 20 bits the worst paths are inside the reciprocal, from one stage's
remainder register to the next (41 cells deep, +0.678 ns). Next come the bank
RAMs' read data into the BIST comparators (+0.83 ns, 2 cells). The RAM read
paths will move once the clock tree gives the RAMs their clock latency.

::

   slack  depth  start                                                  end
   0.678     41  u_reciprocal.g_stage[3].g_remainder.remainder_q[15]/Q  g_stage[4].g_remainder.remainder_q[13]/D
   0.826      2  g_bank_ram[1].u_bank_ram.u_macro/A_DOUT[16]            g_bank_comparator[1].u_comparator.captured_data[16]/D

.. image:: ../doc/images/placed.png
   :width: 600

No RTL change is needed for placement: the goal of worst slack no worse than
-0.435 ns is met with room. ``signoff run --early`` on the 18-bit placed DEF
ended SIGNOFF PARTIAL with lock, sdc (33 of 33), constrained (26 of 26) and
exceptions (3 of 3) passing.

Not yet run here: the clock tree, hold repair, routing and extraction, so none
of these slacks is a sign-off figure.
