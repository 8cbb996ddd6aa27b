Integration notes
=================

``glasseye_ldc`` is one flat hard macro in IHP SG13G2. It holds its own six
SRAMs, two ray RAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``) and four window
banks (``RM_IHPSG13_2P_512x32_c2_bm_bist``). It runs on two asynchronous
clocks, ``clk`` at 8.70 ns and ``ring_clk`` at 20 ns, and has full scan and
memory BIST. It is signed off in three modes, ``func``, ``mbist`` and
``scan_shift``. The ports and registers are described in the interface
description, and the floorplan and formats in the specification.

Each figure names its source. Figures that we read off the routed layout of
the flow (``make layout`` on commit ff65a3d, release 1.1, run record "Pin
contract") say so, and sign-off figures come from that run record. Positions are in um from the die's
south-west corner, which is also the origin of the LEF and the GDS.

Views
-----

``make views`` builds the views under ``build/views`` from a clean checkout.
The physical views and the parasitics serve every mode. Each SDC view stands
alone and holds ``scan_en`` and ``scan_mode`` as sign-off holds them in that
mode. Each Liberty model is written in a session of its own, with only its
corner loaded and without the SDC's driving cells.

====================================  ==========  ======  ===============================  ==============
view                                  mode        corner  conditions                       target
====================================  ==========  ======  ===============================  ==============
``glasseye_ldc.gds``                  all         --      routed layout, kit cells merged  ``make views``
``glasseye_ldc.lef``                  all         --      abstract, keep-out, bands free   ``make views``
``glasseye_ldc.v``                    all         --      netlist without fill cells       ``make views``
``glasseye_ldc_slow.spef``            all         slow    extracted wires, C times 1.12    ``make views``
``glasseye_ldc_fast.spef``            all         fast    extracted wires, C times 0.88    ``make views``
``glasseye_ldc_func.sdc``             func        --      clocks 8.70 ns and 20 ns         ``make views``
``glasseye_ldc_mbist.sdc``            mbist       --      as func, ``mbist_en`` high       ``make views``
``glasseye_ldc_scan_shift.sdc``       scan_shift  --      both clocks 40 ns                ``make views``
``glasseye_ldc_func_slow.lib``        func        slow    1.08 V, 125 C                    ``make views``
``glasseye_ldc_func_fast.lib``        func        fast    1.32 V, cells -40 C, RAMs -55 C  ``make views``
``glasseye_ldc_scan_shift_slow.lib``  scan_shift  slow    1.08 V, 125 C                    ``make views``
``glasseye_ldc_scan_shift_fast.lib``  scan_shift  fast    1.32 V, cells -40 C, RAMs -55 C  ``make views``
====================================  ==========  ======  ===============================  ==============

There is no mbist model. ``mbist_en`` reaches only the D pin of its
synchronizer, so case analysis changes nothing else, and models written in
mbist were equal to those of func at both corners, apart from the library
name. The func models carry a hold arc on ``rst_n`` and on ``ring_rst_n``
that the block does not time: the model writer drops exceptions that name
an end, and the resets' bound ends at the clocks. The chip can treat both
resets as asynchronous. The fast views
take the kit's RAM models at -55 C, the only fast views the kit has. The
parasitics are one nominal extraction, and each corner's scale is carried
in the SPEF's capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``),
which the chip's timer must honour.

``make check-views``, which ``make signoff`` runs, holds each model to the
flat timing of the routed layout at its mode and corner, port by port: the
setup and hold constraints of every input and the longest and shortest
clock-to-output of every output, 580 figures a func model and 578 a
scan_shift model. Both sides leave out clock uncertainty and the driving
cell, and read the tables at zero input slew. The flat clock-to-output is
derated by the SDC's 5%, since the model's arcs are nominal. What remains
is interpolation in the load tables, where the load includes the pin's
own capacitance (up to 2.9 ps), and the model timing each edge alone
where flat timing keeps the worse slew at a merge (up to 3.0 ps), so the
tolerance is 5 ps. A model from the wrong corner or with a lost derate is
off by 50 ps or more. Each clock's least period is also compared, within
5%: the model's ``ring_clk`` period read 1.3% over the flat figure on the
1.0 layout and reads 0.1% to 0.2% over on this one, for a reason we did not
find, and a fast model written with both corners loaded, which takes the
slow periods, is off by more than 100%. On this layout every figure is
within 2.1 ps (``make check-views``).

Outline
-------

The die is 2,039.44 x 1,287.64 um. The core runs from 10.08 to 2,029.44 um
east and from 11.34 to 1,277.64 um north, in rows 3.78 um high. The keep-out
takes the south-east corner, 1,625.28 to 2,039.44 um east and 0 to
328.86 um north, out to the die edge. It is left for the temperature sensor
and process monitor and holds no cells, signal wires or grid straps. The
LEF shows it free except for a 0.22 um band along its north edge, where a
Metal1 rail is centred on the edge.

Signals are routed on Metal2 to Metal5, and the supply pins are TopMetal1
straps. The LEF obstructs Metal1 to TopMetal1 over the rest of the block,
except the pin access bands (see Pins).
TopMetal2 is free over the whole block and is left to the chip.

The RAMs are placed as below (routed layout of the flow). The number is the
one that memory BIST uses.

===  ====================================  ======  ====================  ==================
RAM  instance                              orient  x (um)                y (um)
===  ====================================  ======  ====================  ==================
0    ``g_ray_ram[0].u_ray_ram.u_macro``    R90     10.08 to 128.86       680.40 to 1,276.88
1    ``g_ray_ram[1].u_ray_ram.u_macro``    R270    209.28 to 328.06      680.40 to 1,276.88
2    ``g_bank_ram[0].u_bank_ram.u_macro``  MX      617.76 to 1,303.25    370.44 to 590.21
3    ``g_bank_ram[1].u_bank_ram.u_macro``  MX      1,343.52 to 2,029.01  370.44 to 590.21
4    ``g_bank_ram[2].u_bank_ram.u_macro``  R0      617.76 to 1,303.25    771.12 to 990.89
5    ``g_bank_ram[3].u_bank_ram.u_macro``  R0      1,343.52 to 2,029.01  771.12 to 990.89
===  ====================================  ======  ====================  ==================

Pins
----

Every signal pin has the place that the specification's pin contract gives
it (section "Pin assignment"), and the floorplan check holds the layout and
the LEF to it. A pin is 0.20 um wide and reaches 0.72 um into the die. Pins
on the west and east edges are on Metal3 and those on the north edge on
Metal4. Positions are pin centres along the edge, y on the west and east
edges and x on the north edge, on the technology's track grid from the
die's south-west corner (0.42 um on Metal3, 0.48 um on Metal4). Each group
runs in the order listed, a bus from bit 0, at the pitch given, so the
position of a pin is the group's first position plus its index in the group
times the pitch.

=====================================================  =====  ======  ========  ========  =====  ============  ==============
pins, in order                                         edge   layer   first     last      pitch  clock         reset
=====================================================  =====  ======  ========  ========  =====  ============  ==============
``depth_data[0:15]``, ``depth_valid``, ``depth_sof``,  west   Metal3  y 619.50  y 651.42  1.68   ``clk``       ``rst_n``
``depth_eol``, ``depth_ready``
``point_data[0:47]``, ``point_valid``, ``point_sof``,  east   Metal3  y 616.98  y 702.66  1.68   ``clk``       ``rst_n``
``point_eol``, ``point_ready``
``rect_data[0:15]``, ``rect_valid``, ``rect_sof``,     east   Metal3  y 712.74  y 744.66  1.68   ``clk``       ``rst_n``
``rect_eol``, ``rect_ready``
``ring_in_data[0:15]``, ``ring_in_valid``              north  Metal4  x 398.40  x 429.12  1.92   ``ring_clk``  ``ring_rst_n``
``ring_out_data[0:15]``, ``ring_out_valid``            north  Metal4  x 438.72  x 469.44  1.92   ``ring_clk``  ``ring_rst_n``
``ring_clk``, ``ring_rst_n``, ``rst_n``, ``clk``       north  Metal4  x 479.04  x 484.80  1.92   --            --
``scan_in[0:7]``                                       north  Metal4  x 494.40  x 507.84  1.92   see Scan      --
``scan_out[0:7]``, ``scan_en``, ``scan_mode``          north  Metal4  x 517.44  x 534.72  1.92   see Scan      --
``mbist_en``, ``mbist_done``, ``mbist_fail``           north  Metal4  x 544.32  x 548.16  1.92   see below     ``rst_n``
=====================================================  =====  ======  ========  ========  =====  ============  ==============

Each group has an access band along the edge, as deep as its pins (0.72 um)
and half a pitch longer than the group at each end. The block has no metal
in a band but its pins, and its router meets each pin at the inner end on
the pin's own track. The LEF leaves the bands free on every layer, so the
chip can meet a pin at the edge or from above. The block must be placed
unturned (R0) with its south-west corner on the chip's Metal3 and Metal4
track grids. The die is not a whole number of tracks wide or high, so a
mirrored block puts its pins off the grid. The LEF's obstructions carry no
DESIGNRULEWIDTH, so a chip router may hold its wires to the wide-metal
spacing (up to 0.60 um on Metal2 to Metal5 beside a run of 10 um or more)
from the block's edge. Apart from the pins and the wires that join them,
the block's own metal stays at least 2.2 um inside the die edge (routed
layout of the flow).

The supply pins are TopMetal1 straps (see Power grid). ``ring_rst_n`` and
``rst_n`` are asynchronous, ``scan_mode`` is static and
``scan_en`` is timed on ``clk`` in shift. ``mbist_en`` is asynchronous and
``mbist_done`` and ``mbist_fail`` are on ``clk``. The gaps between groups
are 10.08 um on the east edge and 9.60 um on the north edge, centre to
centre.

Every signal pin moved from release 1.0, whose pins the pin placer had
ordered for wire length, out of index order and with groups mixed, and
whose LEF obstructed parts of most pins. The
edges and layers are unchanged. The depth pins moved about 35 um north, the
outputs now fill the middle 128 um of the bank channel's mouth, and the
north pins run in groups from 398 to 548 um where 1.0 spread them from
349 to 598 um. The chip must replace the 1.0 abstract, and a neighbour
that abuts the west edge meets the depth pins one for one when its own
corner lies on the same Metal3 track grid.

Power grid
----------

There is one VDD and one VSS, and the RAMs' array supply is joined to VDD.
The supply pins are the TopMetal1 straps, which run north-south, and the
chip joins them from TopMetal2 straps running east-west. The straps are
read from the routed layout of the flow.

=====  =========  ==========  ==========  =================  ==================================================
net    layer      width (um)  pitch (um)  centres x (um)     extent y (um)
=====  =========  ==========  ==========  =================  ==================================================
VDD    TopMetal1  4.0         75.6        30.08 to 1,995.68  11.12 to 1,277.86, from 330.50 east of the keep-out
VSS    TopMetal1  4.0         75.6        67.88 to 1,957.88  10.71 to 1,277.86, from 330.50 east of the keep-out
VSS    TopMetal1  4.0         --          1,326.32           358.47 to 601.65 and 759.15 to 1,002.33
=====  =========  ==========  ==========  =================  ==================================================

The first VDD strap is 20 um east of the core edge, and each VSS strap lies
half a pitch (37.8 um) east of a VDD strap. Some VDD straps reach
1,278.27 um. The short VSS strap stands in the gap between the bank columns.

Below the TopMetal1 straps a Metal5 mesh runs east-west over the core. Each
Metal5 strap is centred on a Metal1 rail of its own net and meets the
TopMetal1 straps of that net at every crossing. Over the banks, whose
supply pins run north-south on Metal4, wider Metal5 straps take the place
of the mesh. The ray RAMs stand turned, so their Metal4 supply pins run
east-west and the TopMetal1 straps cross them directly.

=================  =====  ==========  ==========  ========================  ========================
straps             net    width (um)  pitch (um)  centres y (um), straps    extent x (um)
=================  =====  ==========  ==========  ========================  ========================
mesh               VDD    0.62        30.24       15.12 to 1,254.96, 42     28.08 to 1,997.68
mesh               VSS    0.62        30.24       26.46 to 1,266.30, 42     65.88 to 1,959.88
banks 0 and 1      VDD    2.2         20.16       385.52 to 587.12, 11      over each bank
banks 0 and 1      VSS    2.2         20.16       375.44 to 577.04, 11      over each bank
banks 2 and 3      VDD    2.2         20.16       786.20 to 987.80, 11      over each bank
banks 2 and 3      VSS    2.2         20.16       776.12 to 977.72, 11      over each bank
=================  =====  ==========  ==========  ========================  ========================

The mesh starts one row (3.78 um) above the core's south edge, and each
VSS strap lies three rows (11.34 um) above a VDD strap. A mesh strap runs
between the outermost TopMetal1 straps of its net and is cut short where
it meets the following.

- The keep-out. Straps up to 328.86 um end at the last TopMetal1 strap
  west of it (VDD at 1,619.68 um, VSS at 1,581.88 um).
- The ray RAMs and the 80 um channel between them. Straps from 680.40 um
  north start at the first TopMetal1 strap east of ray RAM 1 (VDD at
  330.48 um, VSS at 368.28 um).
- The banks. Straps at the height of a bank row end at the last TopMetal1
  strap west of the banks (VDD at 561.28 um, VSS at 599.08 um), and none
  crosses the gap between the bank columns.

The straps that pass no bank reach the east end of the mesh. They are the
two at 347.76 and 359.10 um, those in the bank channel (601.02 to
752.22 um) and those north of the banks (from 994.14 um).

Clocks and resets
-----------------

The chip's clock tree must balance against the insertion delay inside the
block. We measured it with ``make clock-insertion`` on the routed layout of the
flow, in func mode, at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, cells -40 C, RAMs -55 C), one corner a session with its own
parasitics.
Each figure is the arrival of the rising edge at a clock pin, counted from
the block's clock pin, midway between the early and late arrivals so that
the on-chip variation derates cancel. Port registers are those that take
an input port or drive an output port.

===================================  ============  =====  ===============================  ===============================
sinks                                clock         pins   slow: min, mean, max (ns)        fast: min, mean, max (ns)
===================================  ============  =====  ===============================  ===============================
port registers, ``depth_*``          ``clk``       87     1.471, 1.499, 1.544              0.608, 0.622, 0.636
port registers, ``point_*``          ``clk``       52     1.588, 1.595, 1.609              0.642, 0.645, 0.658
port registers, ``rect_*``           ``clk``       38     1.528, 1.602, 1.615              0.628, 0.655, 0.660
port registers, BIST status          ``clk``       2      1.441, 1.469, 1.497              0.600, 0.611, 0.622
port registers, all                  ``clk``       179    1.441, 1.548, 1.615              0.600, 0.636, 0.660
RAM ``CLK`` and ``BIST_CLK`` pins    ``clk``       20     1.376, 1.403, 1.415              0.561, 0.570, 0.581
every register                       ``clk``       4,196  1.397, 1.512, 1.625              0.571, 0.626, 0.664
port registers, ``ring_*``           ``ring_clk``  34     0.508, 0.511, 0.516              0.209, 0.211, 0.216
every register                       ``ring_clk``  501    0.506, 0.513, 0.525              0.209, 0.212, 0.219
===================================  ============  =====  ===============================  ===============================

Both resets assert asynchronously and release through a two-flop
synchronizer of their own domain. Each must be held low for at least
100 ns (five ``ring_clk`` cycles). Their path into the synchronizers is
bounded by 8.70 ns and carries no hold check, so the chip's resets need no
timing against either clock. ``mbist_en`` is a static control, held by case
analysis in every mode of sign-off, and enters a two-flop synchronizer on
``clk``.

Port timing
-----------

==================================  ======================================================
interface                           budget outside the block
==================================  ======================================================
``depth_*``                         3.5 ns in and out of the 8.70 ns ``clk`` period
``point_*``                         4.35 ns in and out, the host interface across the die
``rect_*``                          4.35 ns in and out
``ring_*``                          8.0 ns in and out of the 20 ns ``ring_clk`` period
``mbist_done``, ``mbist_fail``      4.35 ns out
every port in ``scan_shift``        16 ns in and out of the 40 ns period
==================================  ======================================================

Budgets count from the clock edge at the register whose arrival lies
nearest the mean of every register on that clock (``clk`` 1.512 ns slow and
0.626 ns fast, ``ring_clk`` 0.513 ns and 0.212 ns, from the table above).
Inputs are timed as driven by ``sg13g2_buf_4`` and outputs with a 20 fF load
(10 fF on ``depth_ready`` outside shift). Every output is driven from a
register. Sign-off meets every budget at the slow, typical and fast corners
in all three modes (run record "Pin contract").

Power
-----

Sign-off measured power on the bench's ``workload`` run at the typical
corner (1.20 V, 25 C), in func mode with ``clk`` at 8.70 ns and
``ring_clk`` at 20 ns (run record "Pin contract"). The activity comes from
a simulation without cell delays, so glitch power is left out.

=========  ========  ===================  ========
kind       power     group                power
=========  ========  ===================  ========
internal   26.90 mW  clock network        8.74 mW
switching  8.46 mW   registers            18.20 mW
leakage    8.8 uW    combinational cells  4.55 mW
total      35.37 mW  RAMs                 3.89 mW
=========  ========  ===================  ========

The total draws 29.5 mA at 1.20 V. The static IR-drop limit of 3% per rail
(36 mV) is the block's share. The same run measured 0.17% (2.03 mV) on
VDD and 0.16% (1.90 mV) on VSS, with ideal supplies on the block's own
27 VDD and 28 VSS TopMetal1 pin shapes. The worst points are a ``clk`` tree
buffer at the east end of the bank channel (VDD, at 1,964.6, 611.9 um) and
a clock gate in the gap between banks 2 and 3, which no Metal5 strap
crosses (VSS, at 1,322.9, 872.8 um). The chip's drop to the block's pins
adds to the block's, so the chip grid must be sized for its own share on
top.

Scan
----

Scan replaces every flop, and eight chains run from ``scan_in[i]`` to
``scan_out[i]``. No chain crosses a clock domain. The lengths are read from
the chain list of the routed layout of the flow.

=============  ============  ============
chains         clock         flops each
=============  ============  ============
0, 1, 3 and 5  ``clk``       599
2, 4 and 6     ``clk``       600
7              ``ring_clk``  501
=============  ============  ============

Shift runs at 25 MHz, with both clocks at 40 ns on the same edges, so a
load takes 600 cycles (24 us). ``scan_mode`` high hands the raw ``rst_n``
and ``ring_rst_n`` to every flop, past the reset synchronizers and the
reset copies. ``scan_en`` high selects the scan input of every flop and
opens every clock gate through its test enable. During shift the tester
holds these levels, as the ``scan_shift`` constraints do by case analysis.

=====  ==================================================================
level  ports
=====  ==================================================================
high   ``scan_mode``, ``scan_en``, ``rst_n``, ``ring_rst_n``
low    ``mbist_en``
=====  ==================================================================

Memory BIST
-----------

A controller runs March C- on every RAM through its BIST port. The
elements are {w0}, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
and {r0}, over addresses 0 to 511. The run has four passes in this order:
port A of all six RAMs with a solid background, then with an alternating
one (0 is 0101...), then port B of the four banks with each background.
The ray RAMs idle while the address is 256 or above.

To run BIST, hold ``scan_mode`` and ``scan_en`` low with the core out of
reset and ``clk`` at speed, and raise ``mbist_en``. ``depth_ready``,
``point_valid`` and ``rect_valid`` fall, and what was in flight is lost.
``mbist_done`` rises on the 20,490th ``clk`` edge after ``mbist_en`` rises
(178.3 us at 8.70 ns), or one edge later when ``mbist_en`` changes too close
to an edge for the synchronizer to take it.

We counted the length from the RTL of the controller. The ``mbist_en``
synchronizer takes 2 cycles, the controller's start 1, and the wait before
the RAMs' BIST_EN rises 3. March C- takes 20,480 (4 passes of 10 operations
on 512 addresses), and the last reads take 4 more to reach the fail bits.
The bench's ``bist`` test reports the same 20,490 cycles in sign-off's RTL
and gate-level runs (run record "Pin contract").

``mbist_fail`` is the OR of the six sticky fail bits, one register later,
and is valid during the run too. A failing RAM is found by reading
``bist_status`` (address 0x10) through the ring, with node number 0x0C
(command word 0x0C10).

=======  ============================================
bits     ``bist_status``
=======  ============================================
5:0      bit i is the fail bit of RAM i (see Outline)
8        done
9        running
=======  ============================================

A write to ``bist_control`` (0x11) before the run, with bit 3 set and the
RAM number in bits 2:0, inverts that RAM's expected data, so that its
comparator can be seen to fail. BIST is left by lowering ``mbist_en`` and
then resetting the core. The BIST enables of the RAMs stay high until that
reset. After it the window is swept clear in 240 cycles, and the ray grid
must be loaded again, since BIST overwrote it. A core reset during a run
abandons the run.

Release 1.2
-----------

Release 1.2 adds the near-range cut (register ``min_range`` at 0x0E and
status bit 6 ``near_range``, described in the interface description) as an
ECO on the routed layout of release 1.1 (run record "Near-range ECO").
``make eco`` builds its views under ``build/eco/near_range/views``, with the
same names and conditions as the views above. The chip takes them as
follows.

======================================  ==============================================================
view                                    for 1.2
======================================  ==============================================================
``glasseye_ldc.lef``                    byte for byte that of 1.1: the same pins, access bands,
                                        obstructions and keep-out
``glasseye_ldc.gds``                    new
``glasseye_ldc.v``                      new (34 flops and 590 cells added, 191 removed)
``glasseye_ldc_*.lib``, ``*.spef``      new; the port figures differ from 1.1's by a few ps
``glasseye_ldc_func.sdc`` and the       new; the ports' budgets are unchanged, and each budget's
other SDC views                         reference pin is the register now nearest the mean arrival
======================================  ==============================================================

Ports, pins, the outline, the power grid and the port budgets are those of
1.1, and so are the scan ports. Chains 0 and 1 now hold 616 flops each, and
the tester's patterns must be generated again from the 1.2 netlist. In the
clock table only the latest ``depth_*`` port register moved by more than
4 ps: to 1.579 ns from 1.544 ns at the slow corner and to 0.647 ns from
0.636 ns at the fast one (``make eco-interface``, which runs
``make clock-insertion`` on the ECO layout with the same settings). Writing 0 to ``min_range``, its
reset value, gives the outputs and register reads of 1.1.

Release 1.3
-----------

Release 1.3 removes a gap in the rectified output (specification, "Drain",
output rate) as a second ECO, on the routed layout of release 1.2 (run
record "Row-start ECO"). ``make rs`` builds its views under
``build/eco/row_start/views``, with the same names and conditions as the
views above. The chip takes them as follows.

======================================  ==============================================================
view                                    for 1.3
======================================  ==============================================================
``glasseye_ldc.lef``                    byte for byte that of 1.1 and 1.2
``glasseye_ldc.gds``                    new
``glasseye_ldc.v``                      new (9 cells added in the drain engine, none removed)
``glasseye_ldc_*.lib``, ``*.spef``      new; the port figures are those of 1.2 within 1 ps
``glasseye_ldc_func.sdc`` and the       new, with the budgets and reference pins of 1.2
other SDC views
======================================  ==============================================================

Ports, pins, the outline, the power grid, the port budgets and the scan
chains are those of 1.2. The drain engine's logic changed, so the tester's
patterns must be generated again from the 1.3 netlist. The clock arrivals at the port
registers, the RAMs and every register are those of 1.2 to the
picosecond, and the interface slacks are within 1 ps of 1.2's (``make
rs-interface``). Every output value, marker and register read is that of
1.2. Only the timing of the rectified output changes: a row that starts
after the drain has been idle can pause before its first pixel, and no
longer after it.

Erratum for releases 1.1 and 1.2. After the drain has been idle, if the
splat engine reads bank 1 on two or more consecutive edges as a row
starts, the row pauses for one or more cycles after its first pixel while
``rect_ready`` is high. The pixels, their order and markers are correct.
A receiver that needs a row's 320 pixels on consecutive cycles must take
release 1.3 or buffer the row.

Release 2.0
-----------

Release 2.0 is a new netlist and layout with the function of 1.3, cycle for
cycle at every port, and the core clock gated by activity (specification,
"Clock gating"; run record "Power revision layout"). ``make lp`` builds its
views under ``build/low_power/views``, with the same names and conditions
as the views above.

======================================  ==============================================================
view                                    for 2.0
======================================  ==============================================================
``glasseye_ldc.lef``                    outline, pins and obstructions byte for byte those of 1.1;
                                        the antenna figures of 132 pins are new
``glasseye_ldc.gds``                    new
``glasseye_ldc.v``                      new, with 5 unit gates and 83 leaf gates
``glasseye_ldc_*.lib``, ``*.spef``      new; the clock arrives about 0.45 ns later at the slow corner
``glasseye_ldc_func.sdc`` and the       new, from the same constraints
other SDC views
======================================  ==============================================================

Ports, pins, the outline, the macros, the power grid and the port budgets
are those of 1.1. Every output and ready port is driven as in 1.3 on every
edge for the same inputs, so a chip that runs 1.3 runs 2.0 unchanged. The
netlist and the scan chains are new, so the tester's patterns must be
generated again from the 2.0 netlist. ``scan_en`` opens every clock gate,
so shift is as before.

The gated tree is deeper. At the slow corner the registers of ``clk`` see
the clock at 1.89 to 2.20 ns (1.40 to 1.63 ns in 1.3), the port registers
at 1.92 to 2.20 ns, and the RAM clock pins at 1.86 to 1.92 ns; at the fast
corner the registers see it at 0.75 to 0.85 ns (``make lp-interface``). The
timing models carry these arrivals, and the interface slacks at the ports
change by less than 0.2 ns, every one positive. The chip's tree must be
balanced to the 2.0 models, not to those of 1.x.

Power, at the typical corner in func mode:

================================  ==========  ==========  ==================================
figure                            1.3         2.0         run
================================  ==========  ==========  ==================================
workload (sign-off ``power_mw``)  35.52 mW    30.40 mW    bench ``workload``, 1.42 ms
idle                              13.74 mW    4.94 mW     wake-up bench ``idle``, 17.4 us
================================  ==========  ==========  ==================================

Idle means both clocks running, the grid loaded and the registers written,
the last frame drained and its last row sent, no pixel offered, no ring
traffic and both outputs ready. In idle only the root of the tree, the
registers outside the unit gates (P0, the window slots, the bank ports, the
register file and the core side of the ring node, 318 flops with no gate at
all) and the ring side on ``ring_clk`` (501 flops, 2.35 mW of the idle
figure) are clocked. A pixel, a register access or ``mbist_en`` wakes the
units it needs from registers on the free clock, with no added latency at
the ports. The idle figures come from the flow's extraction, which read
about 0.5% above sign-off's on the 1.3 workload.

Release 2.1
-----------

Release 2.1 is release 2.0 with its clock tree evened out (run record
"Clock skew of the power revision"). The RTL, the synthesized netlist's
function, the ports, pins, outline, macros, grid and port budgets are those
of 2.0, and every output and ready port is driven as in 1.3 on every edge.
Only the layout changed, from the clock tree on: the weak cells behind
leaf gates under a unit gate have drive 4, and the routed tree was repaired
before the last ECO round. ``make lp`` builds the views under
``build/low_power/views``, with the same names as those of 2.0, all of which
are new and replace 2.0's.

The registers of ``clk`` see the clock at 1.93 to 2.11 ns at the slow corner
(1.89 to 2.20 ns in 2.0), the port registers at 1.93 to 2.09 ns and the RAM
clock pins at 1.93 to 2.00 ns. At the fast corner the registers see it at
0.77 to 0.84 ns. These are the flow's timer on the extracted wires
(``make lp-interface``); sign-off's spread at the slow corner, with its
derates, is 0.2146 ns. Every interface keeps positive setup and hold in
every mode and corner, the least being 0.073 ns of hold at the fast corner.

Power is as in 2.0 or lower: 30.05 mW on the workload and 4.79 mW idle,
at the typical corner in func mode.

The abstract's outline, pins and obstructions are 1.1's byte for byte, so
the chip's floorplan and routing to the block stay as they are. The antenna
figures are not: 132 of the 153 pins differ from 1.1's, and 104 of them are
worse for the chip's own antenna check (a gate or diffusion area smaller, or
a metal area, cut area or cumulative ratio larger). The chip must therefore
run its antenna check again with the 2.1 LEF. A layout that holds each
port's cell to 1.1's master and place was tried and still left 89 pins
different, 69 of them worse, at 0.006 ns of setup slack, so 2.1 is built
without it. The list below is generated by ``make lp-antenna-notes`` from
the comparison of the released LEF with 1.1's (``make lp-antenna-compare``,
which also writes the full table with every figure).

.. include:: abstract_antenna.rst

Release 2.2
-----------

Release 2.2 is release 2.1 with 69 groups of spare cells spread over the
standard-cell area, for a later change in the metal layers alone
(specification, "Spare cells"; run record "Spare cells"). The RTL, the
function at every port, the ports, pins, outline, macros, grid and port
budgets are those of 2.1. ``make sp`` builds the views under
``build/spare/views``, with the same names as 2.1's, all of which are new
and replace 2.1's.

The groups stand one to a tile of 183.6 by 180.9 um, at the free sites
nearest the centroid of the tile's rows, each in three adjacent rows about
31 by 11 um. Every logic cell lies within 185.7 um of a group's centre.

==================  =====  =====================================================================
group               cells  contents (all ``sg13g2_``)
==================  =====  =====================================================================
with flops (14)     21     2 ``sdfrbp_1``, 2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``, one each of
                           ``and2_2``, ``or2_2``, ``mux2_2``, ``xor2_1``, ``a21oi_1``,
                           ``o21ai_1``, ``buf_4``, ``dlygate4sd3_1``, 1 ``tiehi``, 4 ``tielo``
without flops (55)  18     the same without the flops and the ``tiehi``
==================  =====  =====================================================================

Every spare cell is named ``spare_XX_YY_CELL`` (tile column and row from the
south-west corner, then the cell's name in the group), is fixed in place and
is kept from resizing and removal. The gates' inputs are on the group's own
tie cells and their outputs are open, so they never switch. The spare flops
hold their own output, take ``scan_en`` and sit in the scan chains of
``clk`` (608 or 609 flops a chain), so the chains and the tester's patterns
are new. Their clocks are the nets of a unit gate or of the register file's
own gate, never a leaf gate's:

===================================  ===================================
gate                                 groups with spare flops
===================================  ===================================
``u_point_gate``                     03_02
``u_column_gate``                    01_02
``u_splat_gate``                     04_01, 04_04, 06_03, 07_03, 07_04,
                                     07_05
``u_drain_gate``                     03_03, 04_03, 05_03, 05_04
``u_bist_gate``                      01_04
``u_registers.u_bank_clock_gate``    01_03
===================================  ===================================

A metal-only change starts from the routed 2.2 database, cuts the tie
connections of the spare inputs that it uses, wires the spare cells in
metal and keeps every base layer. It is judged by sign-off's frozen check
with ``base_layers``, ``pins`` and ``outline`` kept and the spare cells
excepted by name (``spare_*``), and by equivalence with the changed RTL.
The steps are in the specification.

The registers of ``clk`` see the clock at 2.08 to 2.24 ns at the slow
corner by the flow's timer (1.93 to 2.11 ns in 2.1), the port registers at
2.10 to 2.23 ns and the RAM clock pins at 2.11 to 2.22 ns. At the fast
corner the registers see it at 0.81 to 0.89 ns (``make sp-interface``).
Sign-off's spread at the slow corner is 0.2175 ns. Every interface keeps
positive setup and hold in every mode and corner, the least being 0.068 ns
of hold at the fast corner. The chip's tree must be balanced to the 2.2
models.

The abstract's outline, pins and obstructions are 2.1's, and so 1.1's,
byte for byte (``make sp-abstract``). The antenna figures describe the new
wiring behind each pin: 131 of the 153 pins differ from 2.1's, 113 of them
worse for the chip's own antenna check, so the chip must run that check
again with the 2.2 LEF. The list below is generated by ``make
sp-antenna-notes`` from the comparison of the 2.2 LEF with 2.1's (``make
sp-antenna-compare``).

.. include:: abstract_antenna_2_2.rst

Release 2.3
-----------

Release 2.3 is release 2.2 with one register bit added in the metal layers
alone: ``fill_disable``, bit 15 of 0x02, which turns the hole fill off
(specification, "Drain" and "Spare cells"; run record "Metal-only change:
fill disable"). ``make fd`` builds it from the routed 2.2 database and
writes its views under ``build/fill_disable/views``, with the same names as
2.2's. Release 2.2 stays the release for a chip whose base layers are not
yet made. Release 2.3 is its metal revision: wafers whose base layers were
made for 2.2 take the changed masks of 2.3 and keep every other mask.

The bit resets to 0, and with it at 0 every output, ready and register read
is that of 2.2 cycle for cycle. The port comparison of the two RTL releases
under the 2.3 bench, with the tests that set the bit left out, found every
port the same on every edge in 3,000 seeded runs (300 seeds of each of the
ten runs of the bench list, ``make fd-compare-regress``); for other inputs
this follows from the RTL change by reasoning.
While the bit is 1 every hole leaves as 0x0000, and measured pixels,
markers and timing are as before. Software writes it between frames. Note
that 2.2 ignored bit 15 of a write to 0x02 and read it as 0. A driver that
writes a threshold with bit 15 set therefore turns the fill off on 2.3.

======================================  ==============================================================
view                                    for 2.3
======================================  ==============================================================
``glasseye_ldc.lef``                    byte for byte that of 2.2, antenna figures included
``glasseye_ldc.gds``                    new in the changed metal and via layers only
``glasseye_ldc.v``                      new: no cell added, removed, moved or resized; six spare
                                        cells connected and two cell pins moved
``glasseye_ldc_*.lib``, ``*.spef``      new; of 3,944 tables, 12 differ from 2.2's by more than
                                        1 ps (``point_ready`` hold and ``point_valid`` output,
                                        1.38 ps at most), the rest by less
``glasseye_ldc_func.sdc`` and the       new, from the same constraints
other SDC views
======================================  ==============================================================

Sign-off's frozen check found the ports, pins and their order, the outline,
the placement, the clock tree and every base layer as in 2.2, and no change
in TopMetal1, TopMetal2, TopVia1 and TopVia2. The GDS compared layer by
layer with 2.2's (``make fd-metal-checks``) differs in Metal1 to Metal5 and
Via1 to Via4 alone, so these nine masks change. TopMetal1, TopMetal2,
TopVia1, TopVia2, every base layer and every library cell are as in 2.2.
Since the abstract is 2.2's byte for byte, the chip's floorplan, its routing to the
block and its antenna check with the 2.2 LEF stand.

The scan chains and their order are those of 2.2. The bit's flop is a spare
flop that kept its place (chain 1, position 117), and the scan shift
simulation of the 2.3 netlist with 2.2's chain list passed. The logic
between the flops changed, so the tester's patterns must be generated again
from the 2.3 netlist.

The change used six spare cells in two groups and leaves 988 of the 994
spare logic cells, 27 of the 28 flops among them:

=====================  ============================================  ==================
group                  cells used                                    logic cells left
=====================  ============================================  ==================
01_03                  ``flop_0``, ``mux2_0``, ``and2_0``,           11 of 16
                       ``or2_0``, ``buf_0``
09_04                  ``and2_0``                                    13 of 14
the other 67           none                                          as in 2.2
=====================  ============================================  ==================

Sign-off's spread of the clock at the slow corner is 0.2179 ns (0.2175 ns
in 2.2), with setup at +0.4111 ns and hold at +0.0366 ns. Power at the
typical corner in func mode is 30.839 mW on the workload and 4.760 mW idle
(30.837 and 4.760 mW in 2.2). The timing views move by up to 1.38 ps on the
point stream's ``point_ready`` hold and ``point_valid`` output arcs, so a
top that was closed on 2.2's views with less margin than that on these
ports should be timed again with 2.3's.

Release 2.4
-----------

Release 2.4 is a new netlist and layout of the 2.3 function, with four
defects of 2.3 mended (design review, "Defects of release 2.3"). Its views
replace 2.2's and 2.3's for every layer, so it is a full mask set.
``make rp`` builds it from synthesis and writes its views under
``build/repair/views``, with the same names as before. What a chip sees of
the repairs:

- A point that writes nothing no longer holds port B of its bank, so runs
  of points on one window word that do not write no longer pause the row
  being drained (2.3 paused a row after about 32 such points, by about one
  edge for each point beyond, and ``depth_ready`` could then fall at line
  starts). Runs of writes still hold port B (specification, "Drain").
- A reset of one domain no longer lets the other domain take a part-cleared
  ring FIFO word. A register access cut by a reset may now be carried out
  although its packet passes unanswered (interface, "Resets alone"). 2.3
  could instead write another register, or answer with wrong data.
- A core reset during a grid write no longer writes another grid entry.
- The RTL's assertions are off while ``scan_en`` is high, so a chip-level
  RTL simulation of scan shift runs through.

======================================  ==============================================================
view                                    for 2.4
======================================  ==============================================================
``glasseye_ldc.lef``                    outline, pins and obstructions byte for byte 2.2's and 2.3's
                                        (``make rp-abstract``); antenna figures new (below)
``glasseye_ldc.gds``                    new in every layer
``glasseye_ldc.v``                      new; the spare groups are those of 2.2 by name and tile
``glasseye_ldc_*.lib``, ``*.spef``      new
``glasseye_ldc_func.sdc`` and the       new, from the same constraints
other SDC views
======================================  ==============================================================

The chip's floorplan and its routing to the block stand, since outline,
pins and obstructions are unchanged. The antenna figures describe the new
wiring: 136 of the 153 pins differ from 2.2's (and so from 2.3's), 104 of
them worse for the chip's antenna check, so the chip must run that check
again with the 2.4 LEF. The list is generated by ``make rp-antenna-notes``
from ``make rp-antenna-compare``.

.. include:: abstract_antenna_2_4.rst

The scan chains are new (eight chains, seven on ``clk`` of 607 or 608
flops and one on ``ring_clk`` of 497), so the tester's patterns must be
generated again from the 2.4 netlist. The ring FIFO words and the ray RAM
address and data registers now take no reset; their flops' resets are tied
inactive, and they are scan flops like the rest.

The spare groups stand where 2.2's stood, one in each of the 69 tiles that
hold rows, and every logic cell lies within 190.98 um of a group centre.
Thirteen groups hold two spare flops each, on the nets of ``u_column_gate``,
``u_splat_gate``, ``u_drain_gate`` and ``u_bist_gate``; none hangs on the
point unit's gate or the register file's, as some did in 2.2 (``make
rp-spare-report``). The 2.3 metal change does not
apply to 2.4: ``fill_disable`` is in the 2.4 netlist as ordinary logic.

The registers of ``clk`` see the clock at 1.96 to 2.15 ns at the slow
corner by the flow's timer, the port registers at 2.03 to 2.11 ns and the
RAM clock pins at 1.98 to 2.05 ns. At the fast corner the registers see it
at 0.76 to 0.86 ns (``make rp-interface``). Sign-off's spread at the slow
corner is 0.2187 ns. Every interface keeps positive setup and hold in
every mode and corner, the least being 0.069 ns of hold at the fast corner.
The chip's tree must be balanced to the 2.4 models.

Left to the chip
----------------

These were not checked at the block and fall to the chip.

- Metal fill and density. The tech LEF asks for 35% to 60% on Metal1 to
  Metal5 and 25% to 70% on TopMetal1 and TopMetal2, in 200 um windows. The
  block carries no metal fill, and sign-off did not check density. Metal5
  wires and straps cover about 11% of the die (routed layout of the flow),
  so Metal5 in particular needs fill.
- DRC and LVS inside the RAMs. Sign-off treats both RAM masters as black
  boxes and checks only their edges and pins (run record "Pin
  contract"). The RAMs' own layout is the kit's.
- The drop on the chip's own grid. The block's figure is fed at its own
  TopMetal1 pins, so the drop from the chip's supply to those pins is not
  in it.
- Antenna on the nets that the chip adds at the pins. The block's check
  covers its own wires only. The LEF gives each pin's gate area and partial
  metal areas for the chip's check.
- Leakage at the slow corner. Sign-off measured power at the typical
  corner only, so the chip's worst-case leakage at 125 C needs its own
  figure for the block.
- Scan capture. Sign-off times shift only. With ``scan_en`` low the paths
  are those of func, timed at the func periods, and the crossings between
  ``clk`` and ``ring_clk`` carry no hold check there.
