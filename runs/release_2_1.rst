Release 2.1
===========

Release 2.1 is the power revision with its clock tree evened out (run
record "Clock skew of the power revision"). Its RTL, bench and limits are
those of 2.0. It is built from a clean clone of commit 46c381e, where we
ran ``make signoff SIGNOFF_FLAGS=--record`` (8 threads), with ``make
lp-prebuild`` started beside it seven minutes in, so that the 2.1 checks'
simulations were built while the sign-off runs went on. The clone was not
changed during the run. The commits after 46c381e change records and
documents only.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the two ECOs, then
2.1 from synthesis to its views, and ran the four configurations, each
followed by the project's own checks on its layout, all in one command.
The 2.1 DEF is byte for byte that of attempt D in the run record "Clock
skew of the power revision". The verdicts::

   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 112 minutes and ended with exit 0 and no miss. The one line it
printed for an open item is the own check that ``signoff/pending`` lists::

   open: lp-abstract-bytes, listed in signoff/pending

The 2.1 configuration ended::

   PASS  clocks       24 of 24 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 607 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  rtl          7 of 7 items passed, 826 s
           note: not a full proof: 465 of 15967 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=27222 ... cell_area_um2=5.7249e+05 wire_length_um=1.9058e+06 power_mw=30.053 setup_slack_ns=0.1469 hold_slack_ns=0.062284 ...

The goals passed: clock_skew_ns 0.2146 (at most 0.22), power_mw 30.05 (at
most 34.0), throughput 1.0, latency 6 and die area. The own checks of the
2.1 layout passed after it, among them::

   unit enables self-test passed           (and every 1.3 bench run with the enables bound in)
   Verdict: EQUIVALENT (exit 0)            (routed 2.1 netlist against the 2.1 RTL)
   IDLE POWER FAIL: 13.735 mW, over the limit of 5.0 mW      (1.3, the baseline, as it must)
   IDLE POWER PASS: 4.787 mW, limit 5.0 mW
   20 identical, 0 different, 0 failed of 20 runs on 1.3 and 2.0
   1 identical, 11 different, 0 failed of 12 runs on 1.3 and late      (the port comparison's self-test)
   wake-up bench self-test passed
   abstract geometry equals release 1.1's
   antenna comparison self-test: 4 bad inputs caught
   bench read_stage2: 12 of 12 runs counted, ... read_stage2 on 830133 bank edges, entry_reading on 830133, ... neither on 0
   bench entry_waiting: 12 of 12 runs counted, ... the fill's center alone on 5297, halt alone on 0, none on 0
   drain invariant self-test passed

The antenna comparison of the 2.1 LEF with 1.1's ended::

   # pins compared 153, pins differing 132, pins worse 104 (1 by cumulative ratios alone)

and ``lp-abstract-bytes`` failed as listed. The routed picture of the clone
equals ``doc/images/low_power_2_1_routed.png`` byte for byte, and the list
of differing pins that ``make lp-antenna-notes`` writes from the clone's
comparison equals the committed one.

Before and after
----------------

=============================  ===============  ===============  ===============  ===============
figure                         1.3              2.0              2.1              target
=============================  ===============  ===============  ===============  ===============
workload power (typical)       35.52 mW         30.40 mW         30.05 mW         34.0 mW at most
idle power (typical, 17 us)    13.74 mW         4.94 mW          4.79 mW          5.0 mW at most
ports against 1.3              --               identical        identical        identical
setup WNS (slow)               +0.689 ns        +0.321 ns        +0.147 ns        met
hold WNS (fast)                +0.0714 ns       +0.0620 ns       +0.0623 ns       met
clock skew, ``clk`` (slow)     0.224 ns         0.295 ns         0.2146 ns        0.22 ns at most
synthesized cells              28,342           27,222           27,222           56,200 at most
cell area                      582,116 um2      572,002 um2      572,494 um2      --
wire length                    1,920,469 um     1,910,126 um     1,905,845 um     --
throughput, latency            1.0, 6           1.0, 6           1.0, 6           1.0, 6
LEF against 1.1                --               132 pins differ  132 pins differ  byte for byte
=============================  ===============  ===============  ===============  ===============

The 2.1 idle power is ``make idle-power`` in that run; every other 2.1
figure is sign-off's in that run. The 2.0 figures are those of the run
record "Release 2.0", the 1.3 figures those of "Release 1.3" and "Power on
1.3".

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a clean clone of 46c381e (the commit that
``make signoff`` ran on) passed in 23 minutes::

   PASS        223.4  ci-signoff
   PASS        337.2  ci-eco-signoff
   PASS        496.9  ci-rs-signoff
   PASS         77.6  ci-lp-signoff
   ...
   total 1379.0 s
   18 passed, 0 failed

Release run
-----------

``signoff run signoff/glasseye_ldc_low_power.toml --release`` in the same
clone, after ``make signoff``, took 17 minutes and passed every release
bar, the record check against the figures that ``make signoff`` wrote
among them::

   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glasseye_ldc_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the wake-up bench does not count for mutants or coverage; the
draw left the same five survivors as in ``make signoff``.

Not done
--------

- The abstract is not 1.1's byte for byte (``signoff/pending``).
- Four mutants of the default draw survive with no test that kills them
  (run record "Mutants and coverage", release 2.1).
- The seed regression of the port comparison was not run again, since the
  RTL did not change from 2.0; the drain invariants ran over 3,000 seeded
  runs in the working tree, outside this run.
