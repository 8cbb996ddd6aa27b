First routed layout
===================

We took the placed netlist (RECIP_WIDTH 20) through the clock trees, global
and detailed routing, fill, the ECO check, the GDS and the hand-off views,
and ran the whole sign-off (``make signoff SIGNOFF_FLAGS=--record``, 8
threads) three times:

- on the first routed layout, with the die as the floorplan snapped it;
- after moving the die to the origin and keeping global placement off the
  two channel mouths;
- on that same layout with the kit's extra DRC rules, which the first two
  runs left out.

All three ended SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable. A whole run took 10 minutes, and
21 with the extra rules, whose DRC alone took 20. The last run's figures are
in ``runs/signoff.csv``. The project's own checks passed on each routed layout:
the floorplan check (52.8% utilization by the plan's definition, no miss),
the scan shift through all eight chains of the final netlist and the
four-state run.

Results
-------

The table is the final layout. Flow figures are the flow's own, on
extracted wires from the detailed route on, with the slow corner at 12% more
wire capacitance and the fast one at 12% less. Setup is at the slow corner
and hold at the fast one, in func mode.

===================  =========  ======  =========  ========  =====  ===========  ========
stage                WNS (ns)   TNS     hold (ns)  overflow  DRC    area (um2)   time (s)
===================  =========  ======  =========  ========  =====  ===========  ========
detailed placement   +0.036     0       --         --        --     549,495      1.6
clock trees          +0.723     0       +0.101     --        --     572,724      11.6
global route         +0.732     0       +0.101     0         --     574,415      4.6
detailed route       +0.721     0       +0.067     0         0      574,426      63.9
final (no ECO)       +0.721     0       +0.067     0         0      574,426      5.6
sign-off             +0.719     0       +0.065     --        0      574,426      --
===================  =========  ======  =========  ========  =====  ===========  ========

The GDS takes 3 s. ``clk`` has 776 tree buffers in 9 levels for 4,216
sinks, ``ring_clk`` 74 for 501. Sign-off read a mean ``clk`` arrival of
1.65 ns at the slow corner, 0.21 ns of skew, 0.09 ns of port skew and 62 ps
of clock slew at the typical corner. Power on the workload is 35.0 mW, and
the static drop is 0.05% with the supplies fed over all of the TopMetal1
pins.

From ``reports/final_timing.txt`` and ``reports/final_balance.txt``:

::

   mode         corner  setup WNS  setup TNS   hold WNS   hold TNS
   func         slow       0.721      0.000      0.143      0.000
   func         fast       3.252      0.000      0.067      0.000

   corner clock     group                      pins earliest   latest
   slow  clk       registers                  4206    1.491    1.716  mean 1.601
   slow  clk       rams                         20    1.495    1.572
   slow  clk       bank read registers         128    1.614    1.696

The RAM clock pins thus arrive at or a little before the register mean, and
the bank read registers after it, as their read paths need. The worst setup
paths are the bank RAMs' read data into the BIST comparators (+0.721 ns) and
the last reciprocal stage into the projector (+0.738 ns). The worst hold
paths end on the banks' port B addresses (+0.067 ns).

Clock tree
----------

The first tree was built with a 160 um bound on the distance between tree
buffers, as the kit's notes give for the root. The tree builder applied it
to every branch of ``clk``:

======================  ================  ================
``clk`` tree            bound 160 um      no bound
======================  ================  ================
tree buffers            1,941             815
levels                  29                10
latency (slow corner)   3.77 to 3.92 ns   1.49 to 1.62 ns
skew                    146 ps            138 ps
======================  ================  ================

The flow therefore sets no distance and bounds the skew at 0.15 ns instead.

Global route
------------

With the layer adjustments that the notes give for IHP at size (0.65 on
Metal2, 0.5 on Metal3, 0.15 above), the first route left 119 tracks of
overflow on 80 gcell edges in the bank channel. Lighter settings moved the
overflow to two places where the RAMs' nets turn out of their channels: the
south end of the ray channel and the gap between the bank columns.

=================================  ==============================
Metal2 / Metal3 adjustment         overflow after the last route
=================================  ==============================
0.65 / 0.5                         119 tracks, 80 edges (first route)
0.5 / 0.5                          9 edges
0.4 / 0.5                          4 edges
0.4 / 0.4                          0, then 2 edges once the
                                   ``mbist_en`` fix below moved cells
0.3 / 0.3                          0, then 2 edges once the die moved
0.25 / 0.25                        2 edges
=================================  ==============================

The overflow stayed at those two places however far the adjustment went, so
the floorplan now puts soft blockages over the bank gap and over the south
80 um of the ray channel. Global placement leaves both free, and repair
still places buffers there. Overflow then ended at 0 with 0.3 on Metal2 and
Metal3. The heavier cuts of the notes are there to speed up detailed
routing, which takes a minute here. The map below is drawn from OpenROAD's
own global route of the same placement (``make congestion-picture``, here on
the frozen netlist's 53% outline) and shows the bank channel and the ray
channel as the busiest places.

.. image:: ../doc/images/congestion.png
   :width: 600

The router goes on past overflow that leaves free tracks, so
``route_global.tcl`` stops on any edge in a fresh congestion report. That
stop is what ended the runs of the table.

Die at the origin
-----------------

The floorplan snapped the die to (0.08, 1.34) um. The abstract and the GDS
start at the origin, so the west pins stood 0.08 um inside the abstract's
edge, and the tracks, which count from the die's corner, missed every site
and row: 94% of the routed wire lay off them. The die now starts at the
origin, with the core where it was.

==========================  ==================  ==================
figure                      first layout        die at the origin,
                                                channel blockages
==========================  ==================  ==================
WNS after placement         +0.682 ns           +0.036 ns
WNS routed (flow)           +0.631 ns           +0.721 ns
setup slack (sign-off)      +0.755 ns           +0.719 ns
hold slack (sign-off)       +0.042 ns           +0.065 ns
flow against sign-off       -124 ps setup       +2 ps setup
                            +5 ps hold          +2 ps hold
wire off the tracks         94%                 0.1%
cell area                   582,430 um2         574,426 um2
wire length                 1,778,408 um        1,810,098 um
power                       36.1 mW             35.0 mW
==========================  ==================  ==================

With the blockages, global placement drew another placement, whose worst
path (in the projector, 37 cells deep) read +0.036 ns. The repair after the
clock tree took it to +0.723 ns. With the tracks on the rows, the flow's
slack agrees with sign-off's within 2 ps.

Hold after routing
------------------

In the first routing, before the chain fix below, hold at the fast corner
fell from +0.100 ns on global routes to +0.009 ns on extracted wires, at
the ray RAMs' ``A_BIST_ADDR[2]`` pins. The ECO stage ran its round there: 45
hold buffers, 106 nets routed again with no marker left, and +0.097 ns after
it. Both later layouts read more than the round's trigger of 20 ps, so it
did nothing.

Fixes found by sign-off
-----------------------

- ``electrical`` failed on ``mbist_en``, the only input without a port
  buffer. ``buffer_ports`` skips an input under case analysis, and timing
  repair removed the buffer added by hand as driving a constant.
  ``place_detail.tcl`` now adds it and marks it dont_touch.
- ``crossings`` failed because chain 1 ended on the second of three stages
  of the request FIFO's write pointer synchronizer:

  ::

     stage 2 of 3 (u_ring_node.u_request_fifo.u_write_pointer_sync.stage2[2])
     must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1]

  ``scan_stitch.tcl`` now keeps stage1 and stage2 of every synchronizer off
  a chain's end.

Other checks
------------

We ran the kit's antenna deck on the final GDS in a stricter form, which
gives a gate no credit for a diode that only a higher metal joins (8
minutes on one core). It found no marker.

Not checked:

- The kit's density rules. There is no metal fill.
- The inside of the six RAMs, which DRC and LVS take as black boxes.
- 376 of 15,865 compare points of the RTL check rest on random cycles, not
  on proof.
- The static drop is fed over every TopMetal1 pin, so it leaves out the
  chip's own grid above the block.
