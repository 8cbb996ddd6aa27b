Release 2.4
===========

Release 2.4 is a new netlist and layout of the 2.3 function with four
defects of 2.3 mended (design review, "Defects of release 2.3"; run record
"Repair release layout"). It is built from a clean clone of commit
9ab4d77, where we ran ``make signoff SIGNOFF_FLAGS=--record`` (8 threads).
The clone was not changed during the run. The commits after 9ab4d77 change
the four-state self-test, which only CI runs, and documents and records;
none changes what ``make signoff`` builds or runs.

make signoff
------------

The run built the 2.4 sources from the patches, the layout from synthesis
to its views, and ran the 2.4 configuration and the project's own checks on
the layout, all in one command (48 minutes 37 seconds, exit 0). The verdict::

   SIGNOFF PASS glasseye_ldc_repair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote the record. The figures
in ``runs/signoff.csv`` come from this run: setup +0.463 ns, hold +0.0581
ns, clock skew 0.2187 ns (goal 0.22), port skew 0.093 ns, workload power
30.61 mW (goal 34.0), static drop 0.15%, 27,242 synthesized cells, cell
area 587,940 um2, wire 1,917,130 um. The crossings check passed 9 of 9
items with the corrected FIFO reason, equivalence 6 of 6, gate-level runs
24 of 24, coverage 100% of lines and 99.3% of branches by the design's own
bench.

The own checks that followed, each with its result:

- scan shift on the routed netlist: 8 chains (607 or 608 flops on ``clk``,
  497 on ``ring_clk``), 0 misses; the four-state run passed;
- floorplan check on the routed layout and abstract: 0 misses, with both
  self-tests failing as they must;
- exceptions: 14 exceptions, 386 excepted endpoints, all in reason, and the
  self-test's wide reset exception failed on the reset synchronizers;
- timing views against the flow's timer: 580 and 578 figures, 0 misses;
- eqcheck in two jobs, RTL to synthesized netlist and that to the routed
  netlist: both EQUIVALENT;
- idle power 4.937 mW (limit 5.0);
- spare report: 8 checks PASS (13 groups with 26 flops, reach 190.98 um),
  its self-test caught 8 bad inputs;
- new bench tests (``one_word_run``, ``shift_assertions``) passed on 2.4 and
  each failed on the 2.3 RTL;
- reset crossing bench: 24 of 24 runs passed on 2.4 and 24 of 24 failed on
  the 2.3 RTL, each with its own error;
- abstract against 2.2, whose layout the run built at the same 8 threads:
  outline, pins and obstructions equal; antenna figures differ on 136 of
  153 pins, 104 worse for the chip's check (integration notes, "Release
  2.4").

The clone's routed DEF and GDS are byte for byte those of the working
tree's run 16 (run record "Repair release layout").

Mutants
-------

Sign-off's default draw caught 26 of 30 (86.7%, bar 85%) and 18 of 20 in
control logic (90%, bar 14 of 20). The survivors and their answers are in the
run record "Mutants and coverage", release 2.4.

Release run
-----------

``signoff run signoff/glasseye_ldc_repair.toml --release`` then ran in the
same clone, brought to commit 0f4cd5d (which adds the figures to
``runs/signoff.csv``; the layout as built from 9ab4d77), and ended::

   SIGNOFF PASS glasseye_ldc_repair: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing 17 of 17 items against the recorded figures and the
mutant draw again 26 of 30 and 18 of 20.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a clean clone of 0f4cd5d passed 11 of 11
steps in 567 s. 0f4cd5d differs from 9ab4d77 in the four-state self-test
(which CI runs in ``rp-ci-checks``), the sign-off figures and documents::

   PASS         11.0  ci-model
   PASS         29.5  rp-model
   PASS         32.9  rp-cases-check
   PASS        116.9  ci-rp-signoff
   PASS         39.8  rp-flow-ci
   PASS         55.0  rp-ci-checks
   PASS         46.6  ci-rp-signoff-early
   PASS        103.5  rp-new-tests
   PASS        101.2  rp-new-tests-selftest
   PASS         15.0  rp-crossing
   PASS         15.6  rp-crossing-selftest

An earlier CI run on a clean clone of 9ab4d77 failed ``rp-ci-checks``: the
four-state self-test replaced ``rtl/point_output.sv`` in the file list by
name, so on the patched 2.4 sources it mutated nothing and the run passed.
It now takes the unit from the file list given (commit 06405cd).

Not run
-------

- Sign-off's seed 2 and seed 3 mutant draws.
- A seed regression of the 2.4 bench (``regress.mk`` covers 1.1 to 1.3
  and is no longer in the build).
- The port comparison of 2.3 and 2.4: the repairs change the ports'
  behaviour by design (a row no longer pauses behind non-writing points),
  so the 2.3 bench's unchanged tests, which pass on 2.4, stand in for it.
- Gate-level runs of the new tests with the scan pins free: sign-off holds
  them at 0 there.
