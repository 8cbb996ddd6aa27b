Spare cells
===========

Release 2.2 is release 2.1 with 69 groups of spare cells over the
standard-cell area, for metal-only changes after tape-out (specification,
"Spare cells"). The RTL, floorplan, pins, grid and bench are 2.1's. The
spare stage runs after global placement and before scan stitching, and the
clock tree stage treats the spare flops as the specification says. This
record gives what sign-off made of the spare cells, the layout runs that
led to the released one, and its figures against 2.1.

Every run below used the committed flow of its time at 8 threads unless
said (``make sp-layout``, or ``SP_DIR=...`` for a trial folder), and was
judged on the routed layout by sign-off's ``clocks`` and ``slack`` checks
(``signoff run signoff/glasseye_ldc_spare.toml --only clocks,slack``), the
project's spare report (``make sp-spare-report``) and ``make idle-power``.
The released layout also had a whole sign-off run and the own checks
(``make sp-own-checks``).

.. image:: ../doc/images/spare_cells_placed.png
   :width: 600

The placed 2.2 layout (``make sp-picture``), with each spare cell framed a
little larger than itself: flops yellow, gates red, ties cyan.

Sign-off and the spare cells
----------------------------

Before the whole layout, sign-off's logic checks ran on the placed
database of the first 2.2 layout (``-D stage=7_detail --only
constrained,rtl,equiv,structure``) and its constraint checks as an early
run on the same DEF (``--early build/spare/flow/7_detail.def``). None
needed an entry for the spare cells:

::

    PASS  structure    6 of 6 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 11 s
    PASS  rtl          7 of 7 items passed, 309 s
            note: not a full proof: 464 of 15967 compare points rest on 20000 random cycles
    PASS  constrained  26 of 26 items passed, 76 s
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  sdc          33 of 33 items passed, 76 s

``constrained`` in the plain run stopped with an error (extraction found no
routed net on a placed DEF), which is why the constraints were judged by the
early run. The constant, unloaded spare outputs pass ``structure``, and the
spare flops, which the RTL lacks, pass ``rtl`` and ``equiv`` since they
feed no output in functional mode. So the groups stay in the layout and not
in the RTL. The whole sign-off of the released layout passed the same
checks (below).

Layout runs
-----------

=====  ===============================================  =======  ======  =======  ======  =================
run    spare stage and clock tree                       skew     setup   hold     reach   outcome
=====  ===============================================  =======  ======  =======  ======  =================
1      groups at the free sites nearest each tile's     --       --      --       --      global route
       centre, flops on the nearest gated net                                             overflowed (1 edge)
2      as 1, with a 40 um strip in front of each        0.2254   +0.109  +0.067   296.8   skew over the goal
       RAM's pins counted as taken
3      as 2, with a spare-only leaf hung onto a         0.1946   +0.352  +0.065   296.8   reach over 200 um
       neighbouring leaf net at the tree stage
4      as 3, with a 20 um strip                         --       --      --       203.1   reach over 200 um
5      as 4, groups at the centroid of each tile's      0.2175   +0.411  +0.037   185.7   released
       rows
=====  ===============================================  =======  ======  =======  ======  =================

Skew, setup and hold are sign-off's (ns). Reach is the largest distance
from a logic cell to a group centre (um) on the routed layout. Run 4 was
routed at 6 threads and judged by the spare report alone. Idle power was
4.632 mW on run 2 and 4.760 mW on run 5 (limit 5.0 mW).

Run 1. The groups of tile row 4, whose centres fall on banks 2 and 3,
landed right below the banks' pins, and global routing overflowed one edge
there::

    violation type: Horizontal congestion
        srcs: net:_00338_ ... net:u_window.g_bank\[3\].u_port.b_write_data\[26\]
        comment: capacity:21 usage:22 congestion:1
        bbox = (1836.0000, 748.8000) - (1843.2000, 756.0000) on Layer -

Run 2. With a 40 um strip in front of each RAM's pins counted as taken, the
layout routed, but sign-off's skew read 0.2254 ns. The earliest registers
of ``clk`` were the two spare flops of group 06_04 at 1.9255 ns, 9 ps before
the first real register (1.9346 ns). The tree builder had found no register
for their cluster and given them a branch of their own: three ``buf_1``
and a ``buf_4`` that drove them alone. Without them the spread was
0.2163 ns.

Run 3. The clock tree stage now moves the spare flops of a leaf net that
drives spare flops alone onto the leaf net below the same gate, with room
for them, whose register lies nearest and within 100 um, and takes their
branch out (one pair moved). Skew fell to 0.1946 ns. The spare report then
showed 392 logic cells more than 200 um from a group, up to 296.8 um, all in
the 60 um channel between the ray RAMs, which the two 40 um strips closed to
the groups. An earlier version of the flow that held each spare flop off its
net during the tree and hung it on a leaf afterwards was dropped before
routing: the leaf nets near most flops were full (eight loads), and one
flop went to a leaf net 1,420 um away.

Run 4. With a 20 um strip the ray channel took groups (00_04 to 00_06 at
x = 166.6 um), and two cells in the gap between the bank columns lay 200.5
and 203.1 um from a group: the groups of tiles 07_04 and 07_05 stood at the
tile's x centre, 74 um east of the gap.

Run 5. Each group now goes to the free sites nearest the centroid of its
tile's rows, which is the tile's centre for a full tile and moves toward the
rows that remain where RAMs take part of a tile. Every check of the spare
report passed (largest distance 185.7 um), and sign-off's skew read
0.2175 ns. The routed tree's repair ends where it did with a tighter bound:
trial folders with ``-max_skew`` 0.10 ns (4 rounds) and 0.08 ns (6 rounds)
gave a final DEF byte for byte the same as 0.15 ns, so the bound stays.

The released tree
-----------------

Sign-off's arrivals at the slow corner span 2.1028 to 2.3203 ns. The
earliest registers are the reciprocal's stage 0 (behind the point unit gate
and its stage gate, at the east side of the die), the latest the window
sweep's counter behind ``u_count_gate`` (2.320 ns) and P0's frame registers
behind ``u_frame_gate`` (2.313 ns), both leaf gates on the root tree. The
spare flops arrive at 2.1153 to 2.2098 ns by the flow's timer, inside the
other registers' spread at that timer (2.0781 to 2.2363 ns), so no spare
flop sets either end.

=====================================  =================================
figure                                 run 5
=====================================  =================================
groups                                 69 (14 with flops)
spare cells                            1,284: 28 flops, 966 gates, 290 ties
spare area                             15,303 um2
largest distance, logic cell to group  185.7 um (``fanout8108``, 07_04)
largest distance, logic cell to flop   704.7 um
free sites                             547,152 of 874,858 (62.5%)
=====================================  =================================

Against 2.1
-----------

===========================  ===============  ===============
figure                       2.1              2.2 (run 5)
===========================  ===============  ===============
clock skew, ``clk`` (slow)   0.2146 ns        0.2175 ns
idle power (typical)         4.787 mW         4.760 mW
workload power (typical)     30.05 mW         30.84 mW
setup WNS (slow)             +0.147 ns        +0.411 ns
hold WNS (fast)              +0.062 ns        +0.037 ns
static IR drop, worst rail   0.20%            0.21%
utilization (sign-off)       51.50%           52.36%
utilization (floorplan       52.8%            53.4%
check, placed)
cell area                    572,494 um2      594,590 um2
wire length                  1,905,845 um     1,912,952 um
===========================  ===============  ===============

The 2.2 figures are sign-off's whole run of run 5 (and ``make
idle-power``); it passed every check but ``record``, since
``runs/signoff.csv`` had no 2.2 rows yet. The 2.1 figures are those of the
run record "Release 2.1". The cell area grew by 22,096 um2: 15,303 um2 of
spare cells and the rest in the repair and tree cells of a new placement.

Not done
--------

- The skew margin is 2.5 ps. Balancing the root tree's leaf-gate branches
  against the point unit's reciprocal stages was not tried.
- The flow's own timer reads the routed tree's spread as 0.158 ns where
  sign-off reads 0.2175 ns, so the spare report's arrival window is the
  flow's and only screens.
- Run 4's skew, setup and hold, and run 3's idle power, were not measured.
