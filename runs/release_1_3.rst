Release 1.3
===========

Release 1.3 is the row-start ECO on the routed 1.2 database (run record
"Row-start ECO"). It is built from a clean clone of commit 697c881. We ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` there, beside the lock,
and then ``signoff run --release`` on the row-start configuration in the
same tree. ``make ci`` ran on another clean clone of 697c881 with an empty
HOME.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the near-range ECO,
then the row-start ECO, each with its views, and ran the three
configurations, each followed by the project's own checks on its layout.
It took 72 minutes (4,338 s) and ended with exit status 0. The three final
DEFs, the 1.3 LEF and the ECO picture are the same byte for byte as those
built in the working tree, and the 1.3 LEF is that of 1.1. The verdicts::

   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.1 and 1.2 figures came out as ``runs/signoff.csv`` had them. The
row-start configuration ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 128 s
   PASS  slack        57 of 57 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  bench        16 of 16 items passed, 378 s
   PASS  rtl          7 of 7 items passed, 755 s
           note: not a full proof: 375 of 15967 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=28342 ... cell_area_um2=5.8212e+05 wire_length_um=1.9205e+06 power_mw=35.52 period_ns=8.7 setup_slack_ns=0.68854 hold_slack_ns=0.071416 ...
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record

The goals were cells added 9 (at most 20), and removed, moved and resized
0 (at most 0 each). The own checks on the 1.3 layout passed after it::

   chain 0: 616 flops, 0 misses
   chain 1: 616 flops, 0 misses          (and chains 2 to 7 as in 1.2)
   BENCH PASS                            (four-state run after reset)
   floorplan check: 0 misses
   abstract: 6 layers obstructed but for the keep-out and 9 pin bands, 151 of 151 pins clear at the edge
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   build/eco/row_start/views/glasseye_ldc_func_fast.lib against ...port_timing_func_fast.tsv: 580 figures compared, 0 misses, 2 arcs in the model only
   Verdict: EQUIVALENT (exit 0)          (ECO netlist against the 1.3 RTL)

with the frozen list equal to a fresh one from the layout's reports and
its self-test (a new flop left out) failing as it must. The other
self-tests failed as they must on all three layouts. The record rows of
the row-start configuration were written by this run and committed as
cf27767.

Release run
-----------

``signoff run signoff/glasseye_ldc_row_start.toml --release`` on the same
tree and layout, with the row-start rows in ``runs/signoff.csv`` (commit
cf27767), took 14 minutes (838 s) and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 128 s
   PASS  frozen       6 of 6 items passed, 130 s
   PASS  bench        16 of 16 items passed, 407 s
   PASS  drc          3 of 3 items passed, 490 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 552 s
           note: not a full proof: 375 of 15967 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glasseye_ldc_row_start: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure came out as recorded. The release run leaves out the
kit's extra DRC rules at this size; the ``make signoff`` run above ran them
on all three layouts with no marker.

CI
--

``make ci`` (through ``.ci/run``, with an empty HOME) passed 17 of 17
steps in 1,146 s on a clean clone of 697c881, beside the ``make signoff``
run, and 17 of 17 in 1,076 s on a clean clone of b480e27, which holds
every record of this release. Its ``ci-rs-signoff`` step runs the row-start configuration's lock,
design, bench, coverage and mutants, so every CI run has backpressure seeds
8 and 14 and the directed row-start runs on the 1.3 RTL.

Bench of 1.3
------------

The 1.3 bench list has twelve entries, sign-off's limit. Before the list
was grouped, its 19 runs passed one by one on the 1.3 RTL in about 22 s
(``make rs-sim`` at commit 5a32f2c). The 1.2 column comes from a build of
the same bench on the 1.2 RTL made before the last change to the sweep
runs (three lines that drive the depth port from a falling edge): there
``backpressure`` seeds 8 and 14 and ``row_start_idle`` failed and every
other run passed, and the grouped row-start entry fails at its first run.
The directed runs and what they showed:

=====================  ==========  ==========  ==========================================
run                    1.2         1.3         what it shows
=====================  ==========  ==========  ==========================================
``row_start_idle``     fails       passes      bank 1 held 1, 2, 3 ... edges at every
                                               start phase after an idle drain; 1.2 first
                                               fails with a hold of two edges (R3)
``row_start_backlog``  passes      passes      a backlog drained back to back with bank 1
                                               read for two edges at each phase around
                                               the boundary; 39 boundaries checked (R1)
``bank_hold``          passes      passes      holds of four edges and more on bank 2 at
                                               a row start and mid-row; every gap falls
                                               in an exemption window, the latest 6 edges
                                               after the hold's last read (R2)
``min_range_sof``      passes      passes      writes answered before the ``sof``
                                               acceptance: 13 frames, all new; between:
                                               16 old, 34 new; captured after the ``sof``
                                               point: 25 frames, all old
``row_margin``         passes      passes      releases from 28 to 60 edges before the
                                               previous row's last pixel, with and
                                               without three reads of bank 0 (R4)
=====================  ==========  ==========  ==========================================

A row released one edge short of the margin with three reads of bank 0 at
the boundary starts one edge late on both releases; with no reads, 31
edges are enough. Each new check was seen to fail: the in-row check on the
1.2 RTL, the between-row check with ``rect_valid`` forced low after row 10
of ``row_start_backlog``, the exemption with its windows cleared (then
``bank_hold`` fails), and each ``min_range_sof`` rule with the register or
P0's working copy forced to 0.

Listed misses and weak points
-----------------------------

- Releases 1.1 and 1.2 keep the row-start gap as an erratum (integration
  notes, "Release 1.3"), and their frozen benches keep the two races that
  the seed regression found (run record "Seed regression").
- The between-row check applies only with ``rect_ready`` high on the 16
  edges up to the previous row's last pixel, which the specification now
  states. A stall in the last edges of a row might make a row released
  exactly at the margin start one edge late on 1.3; this was reasoned from
  the RTL and not simulated.
- Rows released together (by a close or by the eol of line 239) are dated
  by the bench to the marker's edge, which is harmless since each
  predecessor ends at least 320 edges later.
- The ``min_range_sof`` run dates a write's answer to the ring edge from
  which the answer word is driven, 16 ring edges after the command's
  capture.
- Two mutants of the seed-3 draw survive in both ECO configurations and
  are answered by reasoning (run record "Mutants and coverage").
