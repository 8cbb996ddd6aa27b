Clock skew of the power revision
================================

Release 2.0 meets both power targets and every locked limit, but the
registers of ``clk`` spread over 0.295 ns at the slow corner against the
0.22 ns goal. Release 2.1 keeps the 2.0 RTL, floorplan, pins, grid and
bench, and changes two steps of the layout: the clock tree stage gives the
weak cells behind cascaded leaf gates drive 4, and the detailed routing
stage evens out the routed tree before the ECO round. Sign-off's
``clock_skew_ns`` now reads 0.2146 ns.

Every attempt below started from the 2.0 sources and flow and ran the whole
layout at 8 threads in a trial folder (``make lp LP_DIR=...``). Each was
judged on the routed layout by sign-off's ``clocks`` check alone
(``signoff run ... --only clocks -D layout_dir=...``) and by
``make idle-power``; the survivors also by ``--only slack,power``. The flow's
own timer on the extracted wires read 0.278 ns where sign-off read 0.269 on
attempt C, close enough to screen with, but no decision below rests on it.

.. image:: ../doc/images/low_power_2_1_routed.png
   :width: 600

The routed layout of attempt D, which release 2.1 is built from.

The 2.0 tree at sign-off
------------------------

Sign-off's timing of the 2.0 layout (func mode, slow corner) gives each
register's clock arrival. Grouped by the gates in front of them:

==============================================  =====  =============  =========  ==========
registers behind                                count  arrival (ns)   x (um)     gate levels
==============================================  =====  =============  =========  ==========
``u_point_output.u_output_gate``, point unit    50     2.215 - 2.234  1982       2
``u_point_output.u_skid_gate``, point unit      50     2.159 - 2.219  1921       2
``u_fill.u_spare_gate``, drain unit             18     2.195 - 2.212  1928       2
``u_fill.u_rect_gate``, drain unit              18     2.193 - 2.204  1983       2
``u_projector.u_normal_gate``, point unit       67     2.080 - 2.187  1371       2
free registers (no gate)                        318    1.940 - 2.033  422        0
``u_column_gate`` alone                         18     1.948 - 1.955  175        1
==============================================  =====  =============  =========  ==========

The earliest sinks are free registers beside the clock pin (the window
slots' ``slot_free`` and P0's ``slot_open_mask``, 1.940 ns) at the end of 12
tree cells. The latest are P5's output registers at the east edge
(``point_data[29]``, 2.234 ns): three root cells, the point unit gate, four
cells of the unit's subtree, the last a ``buf_1``, the leaf gate
``u_output_gate``, then four inverters, the first an ``inv_1`` at 0.19 ns.
The fill's ``u_spare_gate`` subtree starts with an ``inv_2`` at 0.22 ns.

Attempts
--------

=====  ==============================================  =======  ======  =======  ======  ======  =====================
run    change from 2.0                                 skew     idle    power    setup   hold    outcome
=====  ==============================================  =======  ======  =======  ======  ======  =====================
2.0    release 2.0 (run D of "Power revision layout")  0.295    4.943   30.40    +0.321  +0.062  skew goal missed
A      P5's two data gates and the fill's output       0.242    5.193   31.19    +0.511  +0.085  idle over 5.0 mW,
       gates take the root clock, the unit enable                                                reverted
       ANDed into their own
B      a copy of the point unit gate drives P5 from    --       --      --       --      --      global route
       among its registers                                                                       overflowed, reverted
C      drive 4 for every cell of drive 1 or 2 that     0.269    4.945   30.46    +0.147  +0.054  kept; skew goal
       drives a cascaded leaf gate or heads its                                                  still missed
       subtree
D      C, and the router's repair of the routed tree   0.2146   4.787   30.05    +0.147  +0.062  kept: every target
       on the tree alone                                                                         met
=====  ==============================================  =======  ======  =======  ======  ======  =====================

Skew is sign-off's ``clock_skew_ns`` (ns), idle power is ``make
idle-power`` (mW, the wake-up bench's 17.4 us idle window), power is
sign-off's ``power_mw`` on the workload (mW), setup and hold are sign-off's
worst over every mode and corner (ns). C and D keep the 2.0 RTL, so their
ports equal 2.0's and, through it, 1.3's; ``make signoff`` compares them
again (run record "Release 2.1"). A changes the RTL; its ports were not
compared, since its idle power ruled it out first.

A: one gate level off the late branch
-------------------------------------

``u_output_gate`` and ``u_skid_gate`` in P5 and ``u_rect_gate`` and
``u_spare_gate`` in the fill took the root clock, with the point or drain
unit's enable ANDed into their own. P5's registers came forward to 2.217 to
2.227 ns, but the tree builder, which balances every branch to one latency,
raised the whole tree from 2.01 to 2.15 ns and spread the rest: the latest
registers were then the BIST comparators and the drain entries (2.26 ns),
the earliest the ray fetch registers (2.02 ns). To reach four gates at the
east edge, the root tree grew from 192 to 210 cells, and its idle share from
1.86 to 2.10 mW::

    IDLE POWER FAIL: 5.193 mW, over the limit of 5.0 mW

B: a copy of the point unit gate
--------------------------------

``u_point_east_gate``, with the point unit's enable, drove all of P5 and
was placed at its registers' centroid before the tree was built. Global
routing overflowed after repair, one track on two gcell edges in the
projector's area (1310 to 1318 um, 569 to 583 um), and the flow stops
there::

    Error: route_global.tcl, 83 global route overflows on 2 gcell edges

The attempt was not taken further.

C: the late branch's cells
--------------------------

The routed 2.0 tree drove ``u_output_gate`` through a ``buf_1`` and headed
its subtree with an ``inv_1``, and the fill's output gates' subtrees with an
``inv_2``. The clock tree stage now gives drive 4 to every such cell, the
one that drives a leaf gate under a unit gate alone and the one at the head
of that gate's subtree (35 cells). Those branches are gated in idle, so
idle power did not move (4.945 mW). P5's output group came forward from
2.234 to 2.122 ns, but the skid group (four inverter levels under the gate
for 50 registers) and the projector's ``normal`` group (six levels for 67)
stayed late, and skew fell only to 0.269 ns.

D: the routed tree evened out
-----------------------------

The router's own repair of a routed tree resizes and moves clock cells,
reroutes, extracts and keeps a round only if the clock's skew falls. It now
ends the revision's detailed routing stage, before the ECO round. With the
data paths weighed (its default) the first round took its own skew figure
from 271 to 194 ps and the second was undone, and sign-off read 0.2258 ns;
tuning the tree alone reached 153 ps and sign-off 0.2146 ns::

    [INFO CTS-0904] Round 1 kept: skew of clk 153.7 ps, slew 115.4 ps, ...
    [WARNING CTS-0929] The skew of clk is 153.2 ps (271.4 before), over -max_skew.

The repair also shortened the root tree's wires: its idle share fell from
1.86 to 1.71 mW and idle power to 4.787 mW. The routed hold margin fell to
0.038 ns, under the ECO round's 0.05 ns, and the ECO round repaired it
(359 nets routed again; +0.062 ns at sign-off). The latest registers are
now the reciprocal's stage 5 (2.206 ns) and the earliest the drain unit's
own registers (1.992 ns).

Not done
--------

- The margin on the goal is 5 ps. The repair's bound of 0.15 ns was not
  reached (153 ps by its own count), and no tighter bound was tried.
- Level balancing below the unit gates was not tried.
- Attempt A's port comparison and attempt B's layout past global routing
  were not run.
