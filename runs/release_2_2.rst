Release 2.2
===========

Release 2.2 is release 2.1 with spare cells for metal-only changes (run
record "Spare cells"). Its RTL, bench and limits are those of 2.1. It is
built from a clean clone of commit 94f3063, where we ran ``make signoff
SIGNOFF_FLAGS=--record`` (8 threads), with ``make lp-prebuild`` started
beside it seven minutes in. The clone was not changed during the run. The
commits after 94f3063 change records and documents only.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the two ECOs, then
2.1 and 2.2 from synthesis to their views, and ran the five configurations,
each followed by the project's own checks on its layout, all in one
command. The verdicts::

   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 134 minutes and ended with exit 0 and no miss. The one line it
printed for an open item is 2.1's own check that ``signoff/pending``
lists::

   open: lp-abstract-bytes, listed in signoff/pending

The 2.2 DEF and the 2.1 DEF of the clone are byte for byte those of the
working tree (run 5 of the run record "Spare cells", and release 2.1's),
and so is the routed picture.

The 2.2 configuration ended::

   PASS  structure    6 of 6 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        57 of 57 items passed, 442 s
   PASS  clocks       24 of 24 items passed, 547 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 690 s
           note: not a full proof: 374 of 15967 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=27222 ... cell_area_um2=5.9459e+05 wire_length_um=1.913e+06 power_mw=30.837 setup_slack_ns=0.41116 hold_slack_ns=0.03668 ...

The goals passed: clock_skew_ns 0.2175 (at most 0.22), power_mw 30.84 (at
most 34.0), throughput 1.0, latency 6 and die area. The own checks of the
2.2 layout passed after it, among them::

   chain 0: 608 flops, 0 misses        (scan shift, chains 0 to 7, 608 or 609 flops on clk, 501 on ring_clk)
   floorplan check: 0 misses
   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures
   ... 580 figures compared, 0 misses ...     (each timing model against the flow's timer)
   Verdict: EQUIVALENT (exit 0)         (routed 2.2 netlist against the RTL)
   IDLE POWER PASS: 4.760 mW, limit 5.0 mW
   PASS distance: every logic cell within 200 um of a group centre (largest 185.70 um)
   PASS clocks: 28 spare flops, each clocked by an allowed unit gate
   PASS arrivals: 28 spare flops with an arrival, within 2.0781 to 2.2363 ns
   spare cells: PASS (7 checks)
   spare report self-test: 8 bad inputs caught
   abstract geometry equals release 2.1's
   pins compared 153, pins differing 131, pins worse 113 (1 by cumulative ratios alone)

The 2.1 own checks in the same run built the seven invariants into both
benches and passed every run (12 and 8), for example::

   bench last clear: 48 of 48 queues counted, 9471928 drain edges, 20748 last clears, ..., outside entry 3 on 0
   bench port A request: 48 of 48 ports counted, ..., a request in the sweep or later in halt on 0
   bench core reset: 12 of 12 runs counted, 43 core resets, ..., 0 faults
   invariant self-test passed

Before and after
----------------

=============================  ===============  ===============  ===============
figure                         2.1              2.2              target
=============================  ===============  ===============  ===============
workload power (typical)       30.05 mW         30.84 mW         34.0 mW at most
idle power (typical, 17 us)    4.79 mW          4.76 mW          5.0 mW at most
ports against 2.1 and 1.3      identical        identical        identical
setup WNS (slow)               +0.147 ns        +0.411 ns        met
hold WNS (fast)                +0.0623 ns       +0.0367 ns       met
clock skew, ``clk`` (slow)     0.2146 ns        0.2175 ns        0.22 ns at most
port skew, ``clk`` (slow)      0.086 ns         0.101 ns         0.5 ns at most
static IR drop                 0.20%            0.21%            3% per rail
utilization (sign-off)         51.50%           52.36%           --
synthesized cells              27,222           27,222           56,200 at most
cell area                      572,494 um2      594,590 um2      --
wire length                    1,905,845 um     1,912,952 um     --
spare groups, cells, area      --               69, 1,284,       one in every
                                                15,303 um2       tile with rows
largest distance to a group    --               185.7 um         200 um at most
throughput, latency            1.0, 6           1.0, 6           1.0, 6
=============================  ===============  ===============  ===============

The 2.2 idle power is ``make idle-power`` and the spare figures are ``make
sp-spare-report``, both in that run; every other 2.2 figure is sign-off's
in that run. The 2.1 figures are those of the run record "Release 2.1".

Ports against 2.1 and 1.3
-------------------------

The 2.2 RTL is 2.1's, so every RTL-level comparison of 2.1 holds for 2.2.
In the run above the port comparison passed 20 of 20 bench and wake-up
runs and eqcheck proved the routed 2.2 netlist equal to the RTL. The
seeded port comparison (``make lp-compare-regress``, 300 seeds of the 2.0
bench's seeded runs) ran again in the working tree on the sources of
94f3063::

   3000 identical, 0 different, 0 failed of 3000 runs on 1.3 and 2.0, wall time 2156 s

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a clean clone of 94f3063 (the commit that
``make signoff`` ran on) passed in 18 minutes::

   PASS        177.7  ci-signoff
   PASS        256.9  ci-eco-signoff
   PASS        340.5  ci-rs-signoff
   PASS         63.2  ci-lp-signoff
   PASS         62.1  ci-sp-signoff
   PASS         11.0  flow-ci
   PASS         27.5  sp-flow-ci
   ...
   total 1092.7 s
   20 passed, 0 failed

Release run
-----------

``signoff run signoff/glasseye_ldc_spare.toml --release`` in the same
clone, after ``make signoff``, took 19 minutes and passed every release
bar, the record check against the figures that ``make signoff`` wrote
among them::

   PASS  gatesim      24 of 24 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glasseye_ldc_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not done
--------

- The skew goal is met with 2.5 ps in hand.
- The mutant draws are 2.1's and were not run again beyond sign-off's own
  draw in the runs above. Their survivors are recorded in the run record
  "Mutants and coverage", release 2.2.
- No metal-only change was made on the 2.2 database, so the frozen check
  with ``base_layers`` kept was not run on it.
