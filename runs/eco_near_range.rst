Near-range ECO
==============

Release 1.2 adds the near-range cut (register ``min_range``, status bit 6)
as an ECO on the routed database of release 1.1, which ``make`` still
builds from the frozen RTL and flow. The RTL change is the patch
``eco/near_range/rtl.patch``. ``make eco`` synthesizes the patched RTL with
the frozen script and settings, compares the two netlists, and runs five
layout steps on ``build/flow/final.odb``, each from the checkpoint before
it. The figures below come from the ECO configuration's run
(``signoff/glasseye_ldc_near_range.toml``) in ``make signoff`` from a clean
clone of commit 44d0751 (run record "Release 1.2"), and the 1.1 figures
from the same run's 1.1 configuration and ``runs/signoff.csv``. An earlier
whole run of the ECO configuration, on a layout built by the same flow
scripts, gave the same figures; the ECO's final DEF built from commits
561916a and 44d0751 is the same byte for byte.

.. image:: ../doc/images/eco_cells.png
   :width: 600

The ECO layout with its cells framed by kind: new cones red, new flops
yellow, their clock buffers cyan, the timing round's buffers magenta. The
change sits between P0 (west, below the ray RAMs) and the register file
next to it.

What the ECO did
----------------

=====================  ==============================================================
step                   result
=====================  ==============================================================
synthesis              28,354 cells against 1.1's 28,096 (264 more), 4,731 registers
                       (34 more), with ``tools/synth.tcl`` unchanged
cones                  135 endpoints differ: the 34 new flops (each D, CLK and
                       RESET_B), ``p1_range[15:0]`` and ``p1_side[11]`` (the
                       interpolate and in-range flags at P1) and
                       ``reg_answer_data[15:0]``. Their cones add 543 cells and
                       191 gates of 1.1 are left without load and removed.
placement              new cells start at the mean place of their neighbours and
                       legalize with every old cell locked
clocks, resets, scan   each new flop takes its clock, reset and scan enable from
                       the leaf net of a flop with the same signal; 5 new leaf
                       buffers; each new flop goes ahead of the nearest flop of a
                       ``clk`` chain
route                  incremental global route and detailed route of the 966
                       touched nets, no overflow, 0 markers after 4 passes
timing round           8 buffers (6 for fanout, 2 for setup), 16 nets routed again
=====================  ==============================================================

==================  =====  =================================================================
cells               count  what
==================  =====  =================================================================
added               590    543 of the new cones, 34 flops, 5 clock buffers, 8 round buffers
removed             191    the old answer multiplexer and range select at P1
resized             0      old cells are held while the round sizes
moved               0      old cells are locked while new ones are placed
nets rerouted       1,285  sign-off's count; the ECO routed 966 touched nets and the
                           round 16 more, and the router moved some neighbours' wires
==================  =====  =================================================================

The comparison simulates both netlists on the same 65,536 random words at
the ports, constants and outputs of the registers, clock gates and RAMs,
which keep their names through synthesis. A change that it missed would
fail the equivalence of the ECO netlist with the patched synthesis, which
sign-off proves (``equiv``) and ``make eco-own-checks`` proves again with
the patched RTL.

New flops
---------

==========================================  ========  ===================================  ============
flops                                       clock     clock leaf                           chains
==========================================  ========  ===================================  ============
``u_registers.cfg_min_range[15:0]``         gated     3 on existing leaves of the register 3 on chain 0,
                                            register  file's gate, 6 on                    13 on chain 1
                                            file      ``eco_near_clock_buffer_4``, 7 on
                                            clock     ``eco_near_clock_buffer_5``
``u_point_path.u_pixel_input.               ``clk``   ``eco_near_clock_buffer_1`` (6),     13 on chain 0,
frame_min_range[15:0]``                               ``_2`` (6), ``_3`` (4)               3 on chain 1
``u_point_path.u_pixel_input.               ``clk``   ``eco_near_clock_buffer_3``          chain 0
event_near_range``
``u_registers.status[6]``                   ``clk``   ``eco_near_clock_buffer_3``          chain 1
==========================================  ========  ===================================  ============

Chains 0 and 1 grew from 599 to 616 flops each. The ``ring_clk`` chain took
none. ``build/eco/near_range/flow/reports/eco_registers.txt`` lists every
pin with its net and distance. Buffers 1 to 3 hang on ``clknet_6_7__f_clk``
and ``clknet_6_0__f_clk``, buffers 4 and 5 on ``clknet_2_0__f__00398_`` and
``clknet_2_2__f__00398_``, each one level above the leaves near them, so
that their flops see as many tree buffers as their neighbours.

Timing, power and layout
------------------------

==================  ==========  ==========  ==========  ==========
mode                setup slow  setup fast  hold slow   hold fast
==================  ==========  ==========  ==========  ==========
func                +0.689      +2.923      +0.177      +0.0715
mbist               +0.689      +2.923      +0.177      +0.0715
scan_shift          +7.390      +8.194      +0.177      +0.0715
==================  ==========  ==========  ==========  ==========

=========================  ===============  ===============
figure                     1.1              1.2 (ECO)
=========================  ===============  ===============
setup WNS (slow)           +0.689 ns        +0.689 ns
hold WNS (fast)            +0.0705 ns       +0.0715 ns
clock skew                 0.221 ns         0.224 ns
port skew                  0.100 ns         0.097 ns
synthesized cells          28,090           28,354
cell area                  576,769 um2      582,030 um2
utilization (sign-off)     51.7%            51.9%
wire length                1,872,113 um     1,919,072 um
global-route overflow      0                0
router markers             0                0
power on the workload      35.37 mW         35.52 mW
static drop, worst rail    0.17%            0.17%
timed endpoints            40,396           40,668
excepted endpoints         390              390
=========================  ===============  ===============

The worst setup end is still the bank 3 read into the BIST comparator, and
the worst hold end the scan link from the reciprocal's tag register into
the drain. Wire length rose 2.5%: each touched net is routed again whole,
and the old nets among them are the long outputs of registers that the new
answer multiplexer reads. The LEF is byte for byte that of 1.1. Sign-off
passed 30 checks (frozen and goals included); its ``rtl`` comparison left
375 of 15,967 points to random cycles.

Failed attempts
---------------

- A structural comparison of the two netlists, which hashed each cone
  through its gates, found 2,810 changed endpoints and 22,929 cells to copy:
  synthesis had mapped the BIST comparators and much else differently. The
  functional comparison above replaced it.
- ``u_registers.status[6]`` first took the one leaf within 40 um that had
  room, ``clknet_leaf_1_clk``, whose branch is 0.9 ns shallower than its
  neighbours'. Its scan link into ``drop_count[13]`` then missed hold by
  0.185 ns at the slow corner, which the round mended with 21 buffers. A
  leaf now counts only at its neighbours' depth.
- The round at first acted on every net. In the flow's two-corner view 14
  RAM inputs of 1.1 stood under its 50 ps hold margin and took hold buffers,
  although sign-off had passed them. The round now holds every net that the
  ECO did not touch.
- Without a setup margin the round did nothing for P0's valid flag, whose
  net now also fed the copied cones, 0.072 pF with a 0.46 ns slew at the
  slow corner: its paths into the column engine fell to +0.295 ns. A margin of 0.4 ns, under which no 1.1 path
  stood, put 2 buffers on it, and they came back to +0.676 ns in the flow.
- The own checks' make, given the ECO's folder, rebuilt the placement
  stages there to remake the chain list from ``6_stitch.odb`` and wrote the
  1.1 chains over the ECO's; scan shift failed on all seven ``clk`` chains.
  That make now takes the ECO's list as it stands.

Not checked
-----------

- The clock buffers were placed by hand at their flops' mean place and are
  not balanced against their neighbours beyond their depth; skew and the
  clocks check passed.
- The ECO routes every touched net again whole, so some 1.1 wires moved
  that a splice of the new wires alone would have kept.
- The bench checks ``min_range`` writes frame by frame against the model,
  but a write that lands in the few cycles around a ``sof`` in which either
  frame may be the first to take it is not checked against both outcomes;
  the runs' writes were not steered into that window.
- The ``backpressure`` run fails with seeds 8 and 14, on the 1.1 RTL and
  bench as on the patched ones, with a gap in a rectified row after the
  row's first pixel while ``rect_ready`` is high (release record "Release
  1.2", listed misses). ``near_backpressure`` allows a row that starts
  after an idle drain to pause before its third pixel, which is looser than
  the specification's words.
