Release 1.1
===========

The release is built from a clean clone of commit a1ae0d9, whose layout is
that of commit ff65a3d (run record "Pin contract"). Only the abstract's
cover at the keep-out, the checks and the documents changed between them.
We ran ``make signoff`` (8 threads, beside the lock) and then
``signoff run --release`` on the same tree. ``make ci`` ran alongside on
another clean clone with an empty HOME.

make signoff
------------

The flow rebuilt the same layout and views: the final DEF and the LEF
matched those of the recorded run byte for byte. The whole sign-off took
30 minutes with CI beside it and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 196 s
   PASS  routing      6 of 6 items passed, 332 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5.7677e+05 wire_length_um=1.8721e+06 power_mw=35.371 period_ns=8.7 setup_slack_ns=0.6888 hold_slack_ns=0.070532 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it::

   pin access bands: 9, 0 wires or vias of the block inside them
   abstract: 6 layers obstructed but for the keep-out and 9 pin bands, 151 of 151 pins clear at the edge
   floorplan check: 0 misses
   chain 0: 599 flops, 0 misses          (and so on for all eight chains)
   BENCH PASS                            (four-state run after reset)
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   build/views/glasseye_ldc_func_fast.lib against build/flow/reports/port_timing_func_fast.tsv: 580 figures compared, 0 misses, 2 arcs in the model only

with their self-tests failing as they must: two swapped pins in the LEF, a
wire and an obstruction in a pin band, a widened reset exception and a fast
model written with both corners loaded. The self-tests on the stitched
layout (a turned bank, two swapped pins) and those of equivalence, scan
shift and the four-state run ran in CI.

Release run
-----------

``signoff run --release`` on the same tree and layout took 13 minutes and
ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 202 s
   PASS  drc          3 of 3 items passed, 719 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.6888 hold_slack_ns=0.070532 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure came out as recorded. The release run leaves out the
kit's extra DRC rules at this size, and the ``make signoff`` run above ran
them with no marker. Sign-off's RTL comparison left 377 of 15,865 compare
points to random cycles in the ``make signoff`` run and 497 in the release
run, which ran while CI loaded the machine.

``make ci`` passed 13 of 13 steps in 444 s.
