Release 2.0
===========

Release 2.0 is the power revision: a new netlist and layout of the 1.3
function with the core clock gated by activity (run records "Power on 1.3"
and "Power revision layout"). It is built from a clean clone of commit
86b842e, advanced to 3802c1c before the 2.0 configuration was read and to
0c71868 before the 2.0 own checks; the commits between them add the
wake-up bench to that configuration as an extra bench, change a
self-test's rebuild rule (which came too late to take effect), and change
documents and the notes' make target only. We ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` there, with ``make
lp-prebuild`` beside it from the time the layouts stood, so that the 2.0
checks' simulations were built while the sign-off runs went on.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the two ECOs, then
2.0 from synthesis to its views, and ran the four configurations, each
followed by the project's own checks on its layout. The layouts took 5
minutes and the rest 117 minutes (7,008 s). The final DEFs of 1.3 and 2.0 are the same
byte for byte as those built in the working tree. The verdicts::

   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN glasseye_ldc_low_power (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The 2.0 configuration ended::

   PASS  crossings    9 of 9 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        57 of 57 items passed, 305 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 590 s
           note: not a full proof: 465 of 15967 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 699 s
   PASS  clocks       24 of 24 items passed, 810 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1415 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail clock_skew_ns: 0.29457 (at most 0.22) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=27222 ... cell_area_um2=5.72e+05 wire_length_um=1.9101e+06 power_mw=30.403 setup_slack_ns=0.32105 hold_slack_ns=0.061983 ...

The other goals passed: power_mw 30.40 (at most 34.0), throughput 1.0,
latency 6 and die area. The own checks on the 2.0 layout passed after it::

   unit enables self-test passed          (and every 1.3 bench run with the enables bound in)
   chain 0: 604 flops, 0 misses           (and chains 1 to 7, 7 on ring_clk with 501)
   BENCH PASS                             (four-state run after reset)
   floorplan check: 0 misses
   abstract: 6 layers obstructed but for the keep-out and 9 pin bands, 151 of 151 pins clear at the edge
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   ...glasseye_ldc_func_fast.lib against ...port_timing_func_fast.tsv: 580 figures compared, 0 misses, 2 arcs in the model only
   Verdict: EQUIVALENT (exit 0)           (routed 2.0 netlist against the 2.0 RTL)
   IDLE POWER FAIL: 13.735 mW, over the limit of 5.0 mW      (1.3, the baseline, as it must)
   IDLE POWER PASS: 4.943 mW, limit 5.0 mW                   (2.0, 17.4 us window)
   idle-power-selftest: every bad input fails                (5 us window, 37.6% annotated, busy window, no layout)
   registers planned for a leaf gate: 49 of 49 behind a leaf gate
   flops behind a gate: 3912 of 4230 on clk (92.5%)
   clock edges removed on the activity run: 43.8% of clk edges at 4230 flops   (24.6% on 1.3)
   abstract geometry equals release 1.1's
   pins whose antenna figures differ from 1.1: 132 of 153    (lp-abstract-bytes, open in signoff/pending)

The census self-test then failed for a fault of our own: the recipe gave
it the 2.0 power table on its make's command line, so its run on the 1.3
netlist failed on a missing instance instead of on the missing gates, and
the make stopped before the wake-up runs and the port comparison::

   power-census-selftest: the census failed for another reason
   CENSUS FAIL: u_mbist.address[0]$_DFFE_PP0P_ has no power in the table
   failed: lp-own-checks

Commit e66e48e runs that self-test in a make of its own. In the same clone,
pulled to e66e48e, the rest of the 2.0 checks then ran and passed (77 s,
the binaries of ``make lp-prebuild`` in place)::

   power-census-selftest: the 1.3 netlist fails as it must
   PASS  test=idle ... PASS  test=closed_access,sof_wait,seed=4   (8 of 8 wake-up runs on 2.0)
   wake-up bench self-test passed
   20 identical, 0 different, 0 failed of 20 runs on 1.3 and 2.0, wall time 15 s
   1 identical, 11 different, 0 failed of 12 runs on 1.3 and late, wall time 11 s
   port comparison self-test passed
   abstract geometry equals release 1.1's

So every own check of the four layouts passed, but not within one
``make signoff``: the last part ran as a second command after the fix.


Outside make signoff
--------------------

The seed regressions of the revision ran in the working tree on the same
sources:

- ``make lp-compare-regress``: 3,000 of 3,000 runs identical at every port
  (seeds 1 to 300 of the ten runs that take a seed, 1,570 s at 6 workers).
  Its 1.3 binary was built before a change to the port trace that only
  widened a counter's declaration and was not rebuilt for this run; the
  binaries of ``make lp-compare`` in make signoff were built afresh.
- ``make lp-enables-regress``: 3,000 of 3,000 runs passed with the unit
  enables as they stand (seeds 1 to 300, 1,552 s at 3 workers).
- The wake-up list over seeds 1 to 25, run by the comparison script
  directly: 200 of 200 identical.

What was not run: ``signoff run --release`` on the 2.0 configuration,
which cannot pass while its skew goal and the abstract stand in
``signoff/pending``, and ``make ci`` on a clean clone of the final commit.
