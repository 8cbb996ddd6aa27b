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
views are built, to the contract: edge, layer, width and centre, which fixes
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
median of 50 um and 93 um from their pins.

.. image:: ../doc/images/routed.png
   :width: 600

.. image:: ../doc/images/congestion_pins.png
   :width: 600

The pictures are ``make routed-picture`` and ``make congestion-picture`` of
the layout: the pins on the west edge below ray RAM 0, in the mouth of the
bank channel and over the corridor on the north edge, and the global route's
use of the tracks, busiest in the bank channel and the ray channel.

Figures
-------

The 1.0 column is the layout of commit fcaf422 (release 1.0, run record
"Sign-off on the Metal5 mesh") and the 1.1 column the layout of commit
c7f6c62, whose ``make signoff`` from a clean clone is quoted below. Skew and
drop come from the sign-off's clocks and ir checks. The interface figures are ``make interface-slack``
(the 1.0 layout read by the same script), the worst over inputs and
outputs, in func mode. Mode mbist gives the same figures, and scan_shift
the same hold figures with more setup margin.

=========================================  ==================  ==================
figure                                     1.0                 1.1
=========================================  ==================  ==================
``depth_*`` setup in / out, slow (ns)      +1.217 / +3.967     +1.132 / +4.143
``depth_*`` hold in / out, fast (ns)       +0.145 / +0.162     +0.107 / +0.161
``point_*`` setup in / out, slow (ns)      +1.739 / +2.019     +1.738 / +2.964
``point_*`` hold in / out, fast (ns)       +0.267 / +0.345     +0.223 / +0.153
``rect_*`` setup in / out, slow (ns)       +1.766 / +2.855     +0.969 / +2.912
``rect_*`` hold in / out, fast (ns)        +0.134 / +0.195     +0.195 / +0.209
``ring_*`` setup in / out, slow (ns)       +11.046 / +10.998   +11.088 / +10.912
``ring_*`` hold in / out, fast (ns)        +0.098 / +0.139     +0.109 / +0.148
``scan_in``, ``scan_out`` hold, fast (ns)  +0.115 / +0.146     +0.106 / +0.149
``mbist_*`` setup out, slow (ns)           +2.818              +2.600
setup WNS, slow, all modes (ns)            +0.853              +0.686
hold WNS, fast, all modes (ns)             +0.095              +0.090
hold into the RAMs, fast (ns)              +0.101              +0.090
clock skew, slow (ns)                      0.17                0.25
port skew, ``clk``, slow (ns)              0.078               0.118
global route overflow                      0                   0
router markers                             0                   0
wire length (um)                           1,863,710           1,872,593
cell area (um2)                            579,554             576,830
power on the workload (mW)                 35.43               35.38
static drop, VDD / VSS                     0.186% / 0.167%     0.14% / 0.16%
=========================================  ==================  ==================

The point outputs gained about 0.95 ns of clock-to-output, since P5 now
drives its pins from 93 um away. ``rect_ready`` lost 0.8 ns: its path into
the fill stage's skid buffer is ten small cells with fanout (2.66 ns),
not wire, and keeps 0.97 ns within its 4.35 ns budget. The worst setup
path is still a bank's read data into its BIST comparator, now bank 3 bit
27: 7.0 ns of RAM clock-to-data and 0.4 ns of logic beside the pins, with
the RAM clocked 55 ps after the comparator, where 1.0 had it clocked
earlier. The tree builder's skew rose with the moved registers, and the
port registers of the east region are clocked last (``rect_data[0]``
0.118 ns after the mean). The worst hold end is a write-data input of
bank 3 (``B_DIN[28]``), which the repair brought to +0.090 ns with a delay
cell and two buffers. In 1.0 the RAM inputs stood at +0.101 ns and a scan
path was the worst end. Every
budget (depth 3.5 ns, both outputs 4.35 ns, ring 8 ns) is met at the
slow, typical and fast corners in all three modes.

Sign-off
--------

``make signoff`` from a clean clone of commit c7f6c62 (8 threads, beside
the lock) rebuilt everything from synthesis, with a final DEF and GDS equal
byte for byte to those of the runs above, and took 22 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  slack        57 of 57 items passed, 149 s
   PASS  clocks       24 of 24 items passed, 347 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  lvs          11 of 11 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.7683e+05 wire_length_um=1.8726e+06 power_mw=35.376 period_ns=8.7 setup_slack_ns=0.68554 hold_slack_ns=0.090074 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slack items name the worst ends::

   setup/func/slow_1p08V_125C pass 0.68554 ns (at least 0), g_bank_ram[3].u_bank_ram.u_macro/A_DOUT[27] to u_mbist.g_bank_comparator[3].u_comparator.captured_data[27]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C pass 0.090074 ns (at least 0), u_window.g_bank[3].u_port.b_write_data[28]$_DFF_PP0_/Q to g_bank_ram[3].u_bank_ram.u_macro/B_DIN[28]
   port_skew/func/slow_1p08V_125C/clk pass 0.11795 ns (at most 0.5), u_window.u_fill.rect_data[0]$_DFFE_PP0P_/CLK at 1.675, mean 1.557; 0 of 193 port registers over

The project's own checks passed after it: the floorplan check with the pin
contract on the layout (the check of the LEF came in a later commit), the
scan shift through all eight chains, the four-state run, the exception
accounting (390 endpoints, none outside its reason) and the view check
(every figure within 1.8 ps) with their self-tests. ``make ci`` on a clean
clone with an empty HOME passed 13 of 13 steps in 335 s.

The release run on the final tree is in the run record "Release 1.1".

Not checked
-----------

The contract's pitch suits a neighbour whose tracks start on the same
grid as ours. We did not route a neighbour or a chip-level bus to the pins.
