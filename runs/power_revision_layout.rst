Power revision layout
=====================

Release 2.0 is a new netlist and layout of the 1.3 function with the core
clock gated by activity (specification, "Clock gating"). ``make lp`` applies
the two ECO patches and ``rev/low_power/rtl.patch`` to copies under
``build/low_power/src`` and runs the block's own flow from synthesis, with
the floorplan, macro, pin and grid scripts of release 1.1. Only the clock
tree stage differs (``rev/low_power/cts.tcl``): it places the five unit
gates before the tree is built and keeps the tree builder's skew bound of
0.15 ns. All runs below used 8 threads. Power is sign-off's ``power_mw`` on
the workload run at the typical corner in func mode; idle power is
``make idle-power`` on the same routed layout (run record "Power on 1.3"
describes the script). Skew is sign-off's ``clock_skew_ns``, the spread of
clock arrivals at the registers of ``clk`` at the slow corner.

.. image:: ../doc/images/low_power_routed.png
   :width: 600

The routed 2.0 layout. The floorplan, macros, pins and grid are those of
release 1.1.

Runs
----

====  =========================================  =======  =======  ======  =====  ========  ========================
run   change                                     setup    hold     skew    power  idle      outcome
====  =========================================  =======  =======  ======  =====  ========  ========================
1.3   release 1.3 (sign-off, same engine)        +0.689   +0.071   0.22    35.52  13.74     reference
A     unit gates only, each placed a fifth of    --       --       --      33.71  --        global route overflowed
      the way from its registers' centroid                                                  on 4 gcell edges
      toward the clock pin
B     as A, gates placed halfway                 --       --       --      --     --        2 edges overflowed
C     unit and leaf gates, ``rst_n`` on the      +0.383   +0.084   0.299   30.10  --        sign-off failed
      unit gates' enables                                                                   ``crossings``
D     synchronized reset alone on the enables    +0.321   +0.062   0.295   30.40  4.94      sign-off passed but for
                                                                                            the skew goal
E     as D, tree skew bound 0.08 ns              +0.327   +0.060   0.239   31.85  5.13      idle over its target
F     as E, 200 um at most between tree          --       --       0.31*   --     --        latency 3.3 ns
      buffers
G     as E, non-default rules on every level     --       --       --      --     --        global route overflowed
====  =========================================  =======  =======  ======  =====  ========  ========================

Figures in mW and ns. Run A was routed in a scratch copy past its overflow,
so that its power could be read; it is not a valid layout. The starred skew
of run F is the flow's own timer on its extracted wires, which read 0.237 ns
for run E where sign-off read 0.239.

Gate placement
--------------

The plan places each unit gate at the centroid of its registers, toward the
root. At a fifth of the way (run A) the tree's latency was 1.96 to 2.12 ns
at the slow corner with 165 ps of skew by the builder's count. Halfway
(run B) it was 1.61 to 1.74 ns with 129 ps, close to where placement alone
had put the gates (1.62 to 1.74 ns, 123 ps). The short way from the root to
each gate lets the builder absorb the subtree's delay there, so halfway is
the setting. The overflow of runs A and B, one track on a few gcell edges in
the gap between the lower banks, went away with the leaf gates, which took
about 1,100 hold multiplexer cells out of the netlist (28,342 cells at
synthesis in 1.3, 27,222 in 2.0).

Reset on the enables
--------------------

Run C opened every unit gate from ``rst_n`` itself as well as from the
synchronized reset. Sign-off's ``crossings`` failed on it::

    fail reset/rst_n: rst_n reaches u_bist_gate.u_cell.GATE, which is no flip-flop, ...

The raw pin is an unsynchronized path into the clock network. The
synchronizer asserts ``core_rst_n`` asynchronously, and a two-state
simulation that holds ``rst_n`` from time zero still sees it low after the
first clock edge, so the gates open one edge later and the gated registers
take their reset values long before the 100 ns reset ends. Run D keeps only
``!core_rst_n``; the 1.3 bench passes on the RTL and on both netlists in
sign-off's ``bench`` and ``gatesim``, and the enables checked on 1.3 pass
with the same change (``make lp-enables``, 12 of 12).

Skew against idle power
-----------------------

The latest registers are P5's at the east edge, behind the point unit gate
and a leaf gate, across the die from the clock pin. With the builder's
bound at 0.15 ns it spent skew on timing, and the registers of ``clk``
spread over 0.295 ns at sign-off, against 0.22 ns in 1.3. A bound of
0.08 ns (run E) brought the spread to 0.239 ns, but the free branches then
carry the delay buffers that match them to the gated ones, and those toggle
in idle: the clock network's idle share rose from 1.91 to 2.10 mW and idle
power to 5.13 mW, over its 5.0 mW target. Buffers at most 200 um apart
(run F) made the tree 3.3 ns long and its spread worse, as they did in
1.1, and non-default rules on every level of the tree (run G) overflowed
global routing in the bank channel. Idle power is the revision's main
target, so the release keeps the 0.15 ns bound of run D, and the skew goal
stands open in ``signoff/pending`` with its figure.

What was not tried: moving P5's clock onto the root, which the plan puts in
the point unit, a tree of our own for the point unit, and an ECO on the
routed tree.
