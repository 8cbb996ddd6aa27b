Metal-only change: fill disable
===============================

Release 2.3 adds ``fill_disable``, bit 15 of register 0x02, to release 2.2
as a change in the metal layers alone, made from the spare cells of groups
01_03 and 09_04 on the routed 2.2 database (specification, "Spare cells",
"The first change: fill disable"). The runs below were made on 2026-12-23
in the working tree. The routing attempts ran on the scripts of commits
6663969 and db0f619, and the full sign-off, the mutant draws and the own
checks on the layout that commit cd40569 builds (``make fd``), judged by
sign-off's 2.3 configuration (``signoff/glasseye_ldc_fill_disable.toml``).

.. image:: ../doc/images/fill_disable_change.png
   :width: 600

The 2.3 layout (``make fd-picture``) in grey, with the new wires in red and
the used spare cells framed in yellow: group 01_03 by the register file on
the left, group 09_04 by the fill stage on the right, and
``fill_enable_far`` between them.

Pairing trial
-------------

The bit's register is a spare flop, ``spare_01_03_flop_0``, where the RTL
has ``u_registers.cfg_fill_disable``. The names and hierarchy differ, and
the equivalence checker's job format in this build has no key that names a
register pair. Before any routing we therefore ran the logic checks on a
scratch database (``eco_1_metal``) with every connection made and the
changed nets unrouted::

   signoff run signoff/glasseye_ldc_fill_disable.toml --only equiv,rtl -D stage=eco_1_metal
   PASS  equiv        6 of 6 items passed, 12 s
   PASS  rtl          7 of 7 items passed, 297 s
           note: not a full proof: 369 of 15970 compare points rest on 20000 random cycles

The points on random cycles are the point converter's ray registers, as in
earlier releases. The project's own equivalence job (registers free, not
paired one to one) also proved the scratch netlist equal to the patched
RTL. Both paired the spare under its own name, so no rename was needed.

Routing
-------

The 18 changed nets are routed in a scratch DEF in which every other net
(34,565) is special wiring of its own shapes, so that the router keeps it.
Old nets keep their wires: the router adds the branches to their new pins
and takes back what still reaches a pin that the net lost. The changed nets
route under a scratch rule of three times the layers' spacing, which the
splice drops (the widths are the layers' own). Routing takes a few seconds
and ends with 0 violations. The final stage, on the patched database with
the wires encoded, reports 0 antenna violations and 0 router markers, and
the flow's timer gives +0.447 ns of setup and +0.068 ns of hold.

The timing views were the target that decided the routing. Each attempt was
judged by ``make fd-views-compare`` (1,192 arcs and 3,944 tables of the four
Liberty views against 2.2's, 1 ps apart at most):

=====  =====================================================  ==============  ===========
run    routing                                                arcs over 1 ps  largest
=====  =====================================================  ==============  ===========
1      old nets rerouted whole                                68              13.70 ps
2      old nets keep their wires, 3x spacing (released)       12              1.38 ps
3      as 2, 5x spacing                                       16              2.32 ps
4      as 2, clock and port nets drawn 0.6 um wider           48              14.01 ps
=====  =====================================================  ==============  ===========

The cause is coupling. In run 1 the old route of ``net7639`` ran 46 um
beside ``net6670``, the output net of ``mbist_done``, and that of
``left_value[15]`` 86 um beside ``net6735``, the output of
``rect_data[6]``'s register. Moved away, they took 1.7 to 2.7 fF off those
nets and up to 13.7 ps off the arcs. In run 2 ``fill_enable_far`` runs
56 um beside ``clknet_4_0_0__00466_``, a net of the point unit's tree, adds
1.15 fF to it and moves the arcs of ``point_ready`` (hold, 1.38 ps) and
``point_valid`` (clock to output, 1.32 ps) in the func and scan_shift
slow views. Every other arc is within 1 ps. In run 3 the wider spacing moved
the routes onto other neighbours (``mbist_done`` 2.32 ps). In run 4 the
widened shapes overlapped one another (39,638 scratch violations), and the
router moved the kept routes. The 1 ps target is missed at 1.38 ps and is
listed in ``signoff/pending``.

Sign-off
--------

The whole 2.3 configuration ran on the released routing
(``build/fill_disable/trial/full_signoff``). Every check passed but
``record``, which needs the configuration's row in ``runs/signoff.csv`` and
is written by ``make signoff SIGNOFF_FLAGS=--record``::

   PASS  frozen       11 of 11 items passed, 106 s
   PASS  bench        16 of 16 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 555 s
   PASS  lvs          11 of 11 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  gatesim      24 of 24 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL glasseye_ldc_fill_disable (not signed off): 30 passed; failed: record

The frozen check compares the layout with the routed 2.2 DEF. It keeps
ports, pins, pin order, outline, placement, clock tree and base layers, and
holds TopMetal1, TopMetal2, TopVia1 and TopVia2. It counted 0 cells added,
removed, moved or resized, and 18 nets rerouted, within the goals.

The GDS compared layer by layer with 2.2's (``make fd-metal-checks``)
differs in the nine masks Metal1 to Metal5 and Via1 to Via4, and nowhere
else::

   SUMMARY 9 layers differ (0 base, 9 routing, 0 top routing, 0 other), 0 cells below the top differ, ...

On Metal1 and Via1 only the via instances at the cell pins differ, since
no wire runs on Metal1.

Mutants. The default draw caught 27 of 30 (90%, 2 proved equivalent) and
18 of 20 control mutants, with the survivors of 2.1 (#1, #17, #32, #91,
#102). The draw of seed 2 (``--only coverage,mutants --seed 2``) caught 26
of 30 (86.7%) and 18 of 20, with survivors #7 and #12 (halt terms of a bank
port and the reciprocal), #21 and #24 (reset terms), #90 and #103 (drain
terms), of the kinds listed for 2.1 (run record "Mutants and coverage").
Neither draw put a mutant into the new lines. Those lines' five mutations
(reset value, write enable, data bit, read-back, fill term) were run by hand
on copies of the patched RTL, and each fails at least one of the new tests.

The changed nets
----------------

Each changed net against 2.2 (``make fd-net-figures``): length in um, slew
in ns at the slow corner, and antenna as the worst share of the
cumulative-area bound on one metal layer.

==================================  =======  =======  =====  =====  =====  =====
net                                 length            slew          antenna
----------------------------------  ----------------  ------------  ------------
\                                   2.2      2.3      2.2    2.3    2.2    2.3
==================================  =======  =======  =====  =====  =====  =====
``_00534_``                         43.0     144.5    0.243  0.495  0.050  0.050
``_02295_``                         64.5     146.7    0.216  0.290  0.150  0.224
``_02582_``                         73.8     158.4    0.372  0.474  0.020  0.194
``fill_disable_next``               --       13.2     --     0.085  --     0.011
``fill_disable_read``               --       44.0     --     0.063  --     0.043
``fill_disable_read_data``          --       223.7    --     0.127  --     0.038
``fill_enable``                     --       14.4     --     0.071  --     0.009
``fill_enable_far``                 --       1,911.6  --     0.510  --     0.725
``fill_left_valid``                 --       123.7    --     0.104  --     0.047
``net4956``                         35.1     121.1    0.162  0.271  0.046  0.048
``net7639``                         584.2    591.9    0.709  0.741  0.366  0.366
``spare_01_03_flop_0_q``            89.8     111.6    0.152  0.186  0.017  0.049
``spare_01_03_hi``                  17.5     18.4     0      0      0.021  0.024
``spare_01_03_lo1``                 14.9     11.5     0      0      0.014  0.003
``spare_01_03_lo2``                 15.8     6.3      0      0      0.015  0.006
``spare_01_03_lo3``                 12.0     11.7     0      0      0.026  0.026
``spare_09_04_lo1``                 14.9     11.6     0      0      0.014  0.003
``u_window.u_fill.left_value[15]``  178.4    322.1    0.261  0.385  0.456  0.456
==================================  =======  =======  =====  =====  =====  =====

``fill_enable_far`` crosses the die, mostly on Metal5, and carries the
largest antenna share (0.725). ``_00534_``, the threshold gate's enable that
now also selects the bit's mux, doubled its slew. Sign-off's electrical and
antenna checks passed on every net.

Against 2.2
-----------

==========================  ===============  ===============
figure                      2.2              2.3
==========================  ===============  ===============
clock skew, ``clk`` (slow)  0.2175 ns        0.2179 ns
setup WNS (slow)            +0.4112 ns       +0.4111 ns
hold WNS (fast)             +0.0367 ns       +0.0366 ns
port skew, ``clk`` (slow)   0.101 ns         0.102 ns
static drop, worst rail     0.21%            0.21%
idle power (typical)        4.760 mW         4.760 mW
workload power (typical)    30.837 mW        30.839 mW
wire length                 1,912,952 um     1,915,790 um
cell area                   594,590 um2      594,590 um2
==========================  ===============  ===============

The 2.3 figures are sign-off's in the full run above, and idle power is
``make fd-idle-power`` (limit 5.0 mW). The 2.2 figures are those of the run
record "Release 2.2". Skew rose by 0.4 ps, within the 1 ps that the change
may cost, and leaves 2.1 ps under the goal.

Own checks
----------

``make fd-own-checks`` on the 2.3 layout passed: the scan shift simulation
with 2.2's chain list (8 chains, 0 misses), the four-state run, the
floorplan and scan check (0 misses, utilization bound 54.0% as in 2.2), the
abstract's self-tests, the equivalence of the routed 2.3 netlist with the
patched RTL, idle power, the spare report and its self-test, the GDS layers
and the abstract against 2.2's (byte for byte) with their self-tests, and
the changed nets' figures. The spare report passed its 8 checks::

   spare logic cells: 6 used, 988 left of 994 (flops 1 used, 27 left)
   PASS used: 6 used spare cells, the file's 20 connections made and 14 cut as the layout has them, ...
   spare cells: PASS (8 checks)

Ports against 2.2
-----------------

``make fd-compare`` ran the twelve runs of the 2.3 bench list, with the
tests that set the bit left out, and the eight wake-up runs on the 2.1 RTL
and on the 2.3 RTL under the 2.3 bench: 20 of 20 identical at every port on
every edge. ``make fd-compare-regress`` ran 300 seeds of each of the ten
seeded runs: 3,000 of 3,000 identical (1,577 s at six at a time). Its
self-test passed: a copy whose bit resets to 1 and one with the fill term
inverted each differ at an edge. A run of 3,000 seeds of each (30,000
runs) was started and stopped after 40 minutes, since it would have taken
over four hours: seeds 1 to 431 of all ten runs had finished, 4,310
comparisons, all identical. The wake-up runs take no seed and are not in
the seeded runs.

Failed or not checked
---------------------

- The timing views miss their target: 12 arcs of ``point_ready`` and
  ``point_valid`` differ from 2.2's by up to 1.38 ps (see Routing).
- The first final stage read the spliced DEF into a new database. The read
  listed the power pins and blockages in another order, and the abstract's
  pin order changed with it. The wires are now encoded into the patched
  database, whose DEF must equal the spliced DEF byte for byte. The views
  script now takes the keep-out as the one hard placement blockage, and the
  2.1 and 2.2 views rebuilt with it are byte for byte as before.
- The spare report's arrival window is taken from the registers without the
  spare flops, and ``spare_01_03_flop_0``, now a register, is still counted
  as a spare there, so the window leaves out one real register.
- Sign-off's mutant draws put no mutant into the new lines. Their
  mutations were run by hand on five copies of the RTL.
- eqcheck was not given the pair of the spare flop and
  ``u_registers.cfg_fill_disable``: its job format has no such key in this
  build, and it proved the netlists equal with registers free.
