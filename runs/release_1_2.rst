Release 1.2
===========

Release 1.2 is the near-range cut as an ECO on the routed 1.1 database
(run record "Near-range ECO"). It is built from a clean clone of commit
44d0751. We ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` there,
beside the lock, and then ``signoff run --release`` on the ECO
configuration in the same tree. ``make ci`` ran on clean clones with an
empty HOME, beside these runs.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the ECO from the
synthesis of the patched RTL to its views, and took 39 minutes. The 1.1
layout's final DEF and the ECO layout's final DEF are the same byte for
byte as those built in the working tree, and so is the ECO picture. The
1.1 configuration ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 117 s
   PASS  rtl          7 of 7 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 622 s
   PASS  drc          3 of 3 items passed, 931 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=28090 ... cell_area_um2=5.7677e+05 wire_length_um=1.8721e+06 power_mw=35.371 period_ns=8.7 setup_slack_ns=0.6888 hold_slack_ns=0.070532 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its own checks passed (floorplan check 0 misses, eight chains shifted
with 0 misses, the four-state run, 390 excepted endpoints all in their
reason, 580 and 578 model figures per view with 0 misses). The ECO
configuration ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  frozen       7 of 7 items passed, 99 s
           note: placement: frozen.except allows 191 changes
           note: clock_tree: frozen.except allows 39 changes
   PASS  bench        16 of 16 items passed, 175 s
   PASS  slack        57 of 57 items passed, 215 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  rtl          7 of 7 items passed, 626 s
           note: not a full proof: 375 of 15967 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=28354 ... cell_area_um2=5.8203e+05 wire_length_um=1.9191e+06 power_mw=35.515 period_ns=8.7 setup_slack_ns=0.68855 hold_slack_ns=0.071498 timed_endpoints=40668 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record

The goals were cells added 590 (at most 620), removed 191 (at most 200),
moved 0 and resized 0 (at most 0 each). The own checks on the ECO layout
passed after it::

   chain 0: 616 flops, 0 misses
   chain 1: 616 flops, 0 misses          (and chains 2 to 7 as in 1.1)
   BENCH PASS                            (four-state run after reset)
   floorplan check: 0 misses
   abstract: 6 layers obstructed but for the keep-out and 9 pin bands, 151 of 151 pins clear at the edge
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   build/eco/near_range/views/glasseye_ldc_func_fast.lib against ...port_timing_func_fast.tsv: 580 figures compared, 0 misses, 2 arcs in the model only
   Verdict: EQUIVALENT (exit 0)          (ECO netlist against the patched RTL)

with the frozen list equal to a fresh one from the layout's reports, and
its self-test (a removed gate left out) failing as it must. The other
self-tests (pins swapped in the LEF, a wire and an obstruction in a band,
a widened reset exception, a fast model with both corners) failed as they
must on both layouts.

The record rows of the ECO configuration were written by this run and
committed as 91402bc.

Release run
-----------

``signoff run signoff/glasseye_ldc_near_range.toml --release`` on the same
tree and layout, with the ECO's rows in ``runs/signoff.csv`` (commit
91402bc), took 11 minutes with CI beside it and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 101 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  slack        57 of 57 items passed, 148 s
   PASS  rtl          7 of 7 items passed, 382 s
           note: not a full proof: 375 of 15967 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 449 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5.8203e+05 wire_length_um=1.9191e+06 power_mw=35.515 period_ns=8.7 setup_slack_ns=0.68855 hold_slack_ns=0.071498 ...
   SIGNOFF PASS glasseye_ldc_near_range: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure came out as recorded. The release run leaves out the
kit's extra DRC rules at this size; the ``make signoff`` run above ran them
on both layouts with no marker.

CI
--

``make ci`` (through ``.ci/run``, with an empty HOME) passed 16 of 16
steps in 608 s on a clean clone of 7215187, and 16 of 16 in 619 s on a
clean clone of e21d7f2, which holds every change to the build of this
release; the ECO configuration's lock, design, bench, coverage and
mutants are among them (``ci-eco-signoff``, 260 s), with the patched
model's self-checks and the cases patch check.

Listed misses
-------------

The ``backpressure`` run of the bench fails with seeds 8 and 14 (sign-off
runs seed 3), on the 1.1 RTL and bench and on the patched ones alike::

   build/sim11/verilator/glasseye_ldc_tb +test=backpressure +seed=8 ...
   BENCH FAIL gap in a rectified row after pixel 121600 with rect_ready high
   ... +test=backpressure +seed=14 ...
   BENCH FAIL gap in a rectified row after pixel 61440 with rect_ready high

Both pixels are the first of a row. The specification lets a row that
starts after the drain has been idle start with a gap when the splat
engine holds the bank of the row's second word for three cycles or more.
Whether these gaps fall under that exception, or the drain or the
specification is wrong, was not settled.
