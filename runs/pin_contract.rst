Pin contract
============

Release 1.0 took its pins from the pin placer, which orders them for wire
length. On that layout the depth bus ran ``depth_data[0]``, ``[10]`` to
``[15]``, ``[1]`` to ``[9]``, in the names' string order, the point and
rectified bits came in no order with eleven ``point_data`` bits among the
``rect_*`` pins, and ``mbist_*`` and ``scan_out`` sat inside the ring
buses. A neighbour that abuts the west edge, or a bus that the chip routes
to the east edge, could not be planned against that.

The specification's floorplan section now states a pin contract, and the
floorplan script places every signal pin from its file
(``constraints/glasseye_ldc_pins.csv``). The RTL did not change, and
synthesis gave the same netlist. The floorplan, the power grid and the RAMs
are those of 1.0.

Contract
--------

Every bus runs from bit 0 with its valid, sof, eol and ready after its top
bit, four tracks apart (1.68 um on Metal3, 1.92 um on Metal4), with gaps of
10.08 um between the east groups and 9.60 um between the north groups. The
depth pins sit between the bank channel's floor and ray RAM 0, the outputs
in the mouth of the bank channel, and the north groups over the corridor
east of the ray RAMs. The excerpt below is from the new LEF (pin centres
in um).

=====================  =====  ======  ====================  =====================
first and last pin     edge   layer   first                 last
=====================  =====  ======  ====================  =====================
``depth_data[0]``,     west   Metal3  y 619.50              y 651.42
``depth_ready``
``point_data[0]``,     east   Metal3  y 616.98              y 702.66
``point_ready``
``rect_data[0]``,      east   Metal3  y 712.74              y 744.66
``rect_ready``
``ring_in_data[0]``,   north  Metal4  x 398.40              x 429.12
``ring_in_valid``
``ring_out_data[0]``,  north  Metal4  x 438.72              x 469.44
``ring_out_valid``
``ring_clk``, ``clk``  north  Metal4  x 479.04              x 484.80
``scan_in[0]``,        north  Metal4  x 494.40              x 507.84
``scan_in[7]``
``scan_out[0]``,       north  Metal4  x 517.44              x 534.72
``scan_mode``
``mbist_en``,          north  Metal4  x 544.32              x 548.16
``mbist_fail``
=====================  =====  ======  ====================  =====================

The floorplan check holds every pin of the layout, and of the LEF once the
views are built, to the contract: edge, layer, size and centre, which fixes
order, pitch and the first position. It also compares the contract file
with the specification's table. Its self-tests fail on ``point_data[20]``
and ``[21]`` swapped in the stitched layout and on ``rect_data[2]`` and
``[9]`` swapped in the LEF, with exactly those two misses each. Run on the
1.0 layout it finds 150 of the 151 pins misplaced.

Runs
----

The first run placed only the pins. It routed with no overflow and no
marker, at setup +0.670 ns and hold +0.090 ns in the flow's own final
timing, but the placer still balanced the port registers between their
pins and the logic behind them. P0's skid buffer and input register lay
about 300 um from the depth pins, and P5 about 870 um from the east edge,
as in 1.0.

The second run held those registers, and the fill stage's output register
and skid buffer, in placement regions beside their pins. Global routing
then overflowed::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   Error: route_global.tcl, 37 global route overflows on 8 gcell edges

The edges lie in the gap between banks 0 and 1, (1310, 554) to (1332,
583) um, on vertical tracks. With only its output registers at the east
edge the fill stage was split across the channel: the rest of it, and the
drain, moved west to x 900 to 1,300 um. The bank ports followed the
window's slot logic into the south strip (median y 352 um, below banks 0
and 1, against 612 um in 1.0), and their nets to the bank pins climbed
through the gap. We took the whole fill stage into the east region and
made it 200 um deep. Global routing then ended with no overflow at the
first try, its tightest area in the ray channel (96%), the bank ports back
in the channel (median y 677 um), and P0's and P5's port registers at a
median of 50 um and 93 um from their pins. This is commit c7f6c62, whose
``make signoff`` from a clean clone ended SIGNOFF PASS (29 checks, the
figures recorded), as did ``make signoff`` and ``signoff run --release`` on
a clean clone of the documents that followed (commit 4905639, 30 checks,
record 17 of 17).

Pin access
----------

A review of the contract against that release's LEF then found the pins
hard to reach. The router had run wrong-way jogs across the outer part of
many pins (``depth_data[0]`` on Metal3 from y 619.50 to 619.08 at x 0.48),
and the abstract writer merges the block's shapes into obstructions. One
Metal3 obstruction crossed all 20 depth pins at x 0.38 to 0.58, and the
Via3 on ``scan_out[6]`` left that pin obstructed over its whole area. The
writer's obstructions also followed the shapes alone, so 0.73 to 0.99 mm2
of each layer stayed open over the cells, where the integration notes said
the block was obstructed.

Each pin group now has an access band along the edge, as deep as the pins
and half a pitch longer than the group at each end, in which routing
obstructions keep the block's wires off Metal2 to Metal5 except on each
pin's own track. The abstract takes the writer's pins and replaces its
obstructions by a cover of every layer over the die, less the bands and the
keep-out. The floorplan check holds the routed layout's wires out of the
bands (a pin's own wire inside the pin excepted) and the abstract's cover to
the die less those areas, with a self-test for each. On the layout and LEF
of c7f6c62 it finds 250 wires and vias in the bands, 151 pins obstructed at
the edge and every signal layer open over 0.73 to 0.99 mm2.

Two attempts failed first:

- Bands made at the floorplan over the whole pins stopped the last check of
  the ECO stage with 151 shorts, one for each pin, since an obstruction on
  a pin counts as a short::

     Error: eco.tcl, 98 151 router markers remain, listed in build/flow/reports/final_drc.rpt
     violation type: Short   srcs: net:depth_data[0] obstruction:

- With the bands stopping the least spacing short of each pin, and the pins
  made 2.00 um long so that the bands could stop 0.80 um short of their inner
  end, the layout routed clean. But the longer pins moved each pin's centre
  0.64 um into the die, and global placement, which follows such changes
  chaotically, added 155 cells. The floorplan check measured 53.03%
  utilization against the 53% of the outline. The extra cells are placement
  buffers, not a cause in the pins, so we kept the pins at 0.72 um and made
  the bands at global route, where placement never sees them.

The final run places exactly as c7f6c62 (the stitched DEF equal byte for
byte, 52.9%) and routes every pin from its inner end on its own track, with
no overflow and no marker.

A second review of that abstract found its cover 0.22 um too wide at the
keep-out: strips along the keep-out's west edge (x 1,625.28 to 1,625.50) and
north edge (y 328.64 to 328.86) were obstructed on all six layers, 163 um2 a
layer, where only Metal1 holds half a rail along the north edge. The cover
now leaves the whole keep-out free on every layer but that Metal1 band, and
the check takes the keep-out from the layout's own hard blockage, not from
the outline with a margin. On the earlier abstract it reports the keep-out
obstructed on each of the six layers. The layout did not change.

.. image:: ../doc/images/routed.png
   :width: 600

.. image:: ../doc/images/congestion_pins.png
   :width: 600

The pictures are ``make routed-picture`` and ``make congestion-picture`` of
the final layout: the pins on the west edge below ray RAM 0, in the mouth of
the bank channel and over the corridor on the north edge, and the global
route's use of the tracks, busiest in the bank channel and the ray channel.

Figures
-------

The 1.0 column is the layout of commit fcaf422 (release 1.0, run record
"Sign-off on the Metal5 mesh") and the 1.1 column the layout of commit
ff65a3d, whose ``make signoff`` from a clean clone of commit 4d2bec0 is
quoted below. The interface figures are ``make interface-slack`` (the 1.0
layout read by the same script), the worst over inputs and outputs, in func
mode, from the router's timer on the flow's extraction. Mode mbist gives
the same figures, and scan_shift the same hold figures with more setup
margin. WNS, skew, drop and power come from sign-off.

=========================================  ==================  ==================
figure                                     1.0                 1.1
=========================================  ==================  ==================
``depth_*`` setup in / out, slow (ns)      +1.217 / +3.967     +1.138 / +4.156
``depth_*`` hold in / out, fast (ns)       +0.145 / +0.162     +0.105 / +0.161
``point_*`` setup in / out, slow (ns)      +1.739 / +2.019     +1.788 / +2.961
``point_*`` hold in / out, fast (ns)       +0.267 / +0.345     +0.202 / +0.158
``rect_*`` setup in / out, slow (ns)       +1.766 / +2.855     +0.879 / +2.909
``rect_*`` hold in / out, fast (ns)        +0.134 / +0.195     +0.205 / +0.212
``ring_*`` setup in / out, slow (ns)       +11.046 / +10.998   +11.088 / +10.903
``ring_*`` hold in / out, fast (ns)        +0.098 / +0.139     +0.109 / +0.148
``scan_in``, ``scan_out`` hold, fast (ns)  +0.115 / +0.146     +0.107 / +0.147
``mbist_*`` setup out, slow (ns)           +2.818              +2.569
setup WNS, slow, all modes (ns)            +0.853              +0.689
hold WNS, fast, all modes (ns)             +0.095              +0.071
hold into the RAMs, fast (ns)              +0.101              +0.088
clock skew, slow (ns)                      0.17                0.22
port skew, ``clk``, slow (ns)              0.078               0.100
global route overflow                      0                   0
router markers                             0                   0
wire length (um)                           1,863,710           1,872,113
cell area (um2)                            579,554             576,769
power on the workload (mW)                 35.43               35.37
static drop, VDD / VSS                     0.186% / 0.167%     0.17% / 0.16%
=========================================  ==================  ==================

The point outputs gained about 0.94 ns of clock-to-output, since P5 now
drives its pins from about 90 um away. ``rect_ready`` lost 0.9 ns: its path
into the fill stage's skid buffer is ten small cells with fanout (2.7 ns),
not wire, and keeps 0.88 ns within its 4.35 ns budget. The worst setup path
is still a bank's read data into its BIST comparator, now bank 3 bit 27:
7.0 ns of RAM clock-to-data and 0.4 ns of logic beside the pins, with the
RAM clocked after the comparator, where 1.0 had it clocked earlier. The
tree builder's skew rose with the moved registers. The worst hold end is a
scan link into the drain, which the ECO round, whose margin is 50 ps,
left at +0.071 ns. Every budget (depth 3.5 ns, both outputs 4.35 ns, ring
8 ns) is met at the slow, typical and fast corners in all three modes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 4d2bec0
(8 threads, beside the lock) rebuilt everything from synthesis in 21
minutes, with a final DEF equal byte for byte to that of the final run
above (its LEF still had the cover 0.22 um too wide at the keep-out)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  slack        57 of 57 items passed, 126 s
   PASS  routing      6 of 6 items passed, 210 s
   PASS  clocks       24 of 24 items passed, 225 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.7677e+05 wire_length_um=1.8721e+06 power_mw=35.371 period_ns=8.7 setup_slack_ns=0.6888 hold_slack_ns=0.070532 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slack items name the worst ends::

   setup/func/slow_1p08V_125C pass 0.6888 ns (at least 0), g_bank_ram[3].u_bank_ram.u_macro/A_DOUT[27] to u_mbist.g_bank_comparator[3].u_comparator.captured_data[27]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C pass 0.070532 ns (at least 0), u_point_path.u_projector.u_reciprocal.g_stage[4].tag_q[14]$_DFF_PP0_/Q to u_window.u_drain.entry_row_end[0]$_DFFE_PP0P_/SCD
   port_skew/func/slow_1p08V_125C/clk pass 0.099951 ns (at most 0.5), u_window.u_fill.rect_data[0]$_DFFE_PP0P_/CLK at 1.668, mean 1.568; 0 of 193 port registers over

The project's own checks passed after it::

   pin access bands: 9, 0 wires or vias of the block inside them
   abstract: 6 layers obstructed but for the keep-out and 9 pin bands, 151 of 151 pins clear at the edge
   floorplan check: 0 misses
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   build/views/glasseye_ldc_func_fast.lib against build/flow/reports/port_timing_func_fast.tsv: 580 figures compared, 0 misses, 2 arcs in the model only

with the scan shift through all eight chains, the four-state run and every
self-test. ``make ci`` on a clean clone of the same commit with an empty
HOME passed 13 of 13 steps in 328 s.

The release run on the final tree is in the run record "Release 1.1".

Not checked
-----------

The contract's pitch suits a neighbour whose tracks start on the same grid
as ours, with the block unturned. We did not route a neighbour or a
chip-level bus to the pins, so pin access rests on the bands and the
checks above, not on a chip router's run.
