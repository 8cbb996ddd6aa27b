Sign-off on the Metal5 mesh
===========================

After the Metal5 mesh (run record "Metal5 mesh over the core"), the
accounted exceptions (run record "Exceptions accounted"), the ECO trigger
and the views for every mode, we rebuilt everything from a clean clone of
commit fcaf422 with ``make signoff SIGNOFF_FLAGS=--record`` (8 threads) on
the frozen RTL. The flow took 2 minutes to GDS, the views and the whole
sign-off 23 more, 22 of them in DRC with the kit's extra rules, and the own
checks one. It ended::

   PASS  slack        57 of 57 items passed, 118 s
   PASS  crossings    9 of 9 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 181 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1330 s
   figures: ... die_area_um2=2.6261e+06 ... setup_slack_ns=0.85272 hold_slack_ns=0.0946 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable in that clone, which has no lock beside it;
``signoff run --only lock`` in the working checkout passed (2 of 2 items),
with the limits as locked: 56,200 cells and the die-area goal.

::

   goals: die_area_um2 pass 2.6261e+06 (at most 2.63e+06)
   size: cells pass 27154 cells (at most 84300), buffers and ties aside; 56200 planned
   hold/func/fast_1p32V_m40C pass 0.0946 ns (at least 0), u_point_path.u_projector.u_reciprocal.g_stage[5].tag_q[11]$_DFF_PP0_/Q to u_point_path.u_projector.u_reciprocal.g_stage[3].tag_q[11]$_DFF_PP0_/SCD
   setup/func/slow_1p08V_125C pass 0.85272 ns (at least 0), g_bank_ram[0].u_bank_ram.u_macro/A_DOUT[12] to u_mbist.g_bank_comparator[0].u_comparator.captured_data[12]$_DFFE_PP0P_/D
   drop/VDD pass 0.18575 % (at most 3), 2.23 mV at clkbuf_0__00408_ (999.797, 756.452)
   drop/VSS pass 0.16708 % (at most 3), 2 mV at clkbuf_0__00400_ (886.32, 1009.65)

The project's own checks then passed on the final layout: the floorplan
check on the stitched placement (52.9%, no miss) and on the final DEF,
the scan shift through all eight chains (seven of 599 or 600 flops on
``clk``, one of 501 on ``ring_clk``), the four-state run, the exception
accounting (390 endpoints, none outside its reason) and its self-test, and
the check of the four timing models against flat timing (580 and 578
figures, no miss) and its self-test. ``runs/signoff.csv`` holds the
recorded figures.

.. image:: ../doc/images/routed_mesh.png
   :width: 600

Figures
-------

==========================  ===================  =====================
figure                      RTL freeze           Metal5 mesh
==========================  ===================  =====================
commit                      8945b1a              fcaf422
setup WNS, slow (ns)        +0.738               +0.853
hold WNS, fast (ns)         +0.033               +0.095
hold into the RAMs, fast    +0.033               +0.101
clock skew                  0.18                 0.17
timed endpoints             45,105               40,396
excepted endpoints          10,400               390
power, workload (mW)        35.1                 35.4
static drop, VDD / VSS      0.052% / 0.044%      0.186% / 0.167%
wire length (m)             1.88                 1.86
cell area (um2)             576,322              579,554
die area (um2)              2,626,065            2,626,065
==========================  ===================  =====================

The timed endpoints fell by 4,709 because the resets are held in
scan_shift, so their pins are no longer timed there. The worst setup path
now runs from bank 0's read data into its BIST comparator. The projector's
paths, the worst at RTL freeze, start at +0.987 ns. The flow's hold repair stops
at its margin, 0.1 ns on the global routes and 0.05 ns in the ECO round, so
the worst hold end sits just under 0.1 ns.

Not checked
-----------

DRC and LVS treat the RAMs as black boxes, density and fill were not run,
and the static drop is fed at the block's own TopMetal1 pins.
