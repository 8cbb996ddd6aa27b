Release 2.3
===========

Release 2.3 is release 2.2 with ``fill_disable``, bit 15 of register 0x02,
added in the metal layers alone (run record "Metal-only change: fill
disable"). It is built from a clean clone of commit cd40569, where we ran
``make signoff SIGNOFF_FLAGS=--record`` (8 threads), with ``make
lp-prebuild`` started beside it seven minutes in. The clone was not changed
during the run. The commits after cd40569 add the port comparison's make
include, documents and records; none changes what ``make signoff`` builds
or runs.

make signoff
------------

The run rebuilt 1.1 from synthesis to its views, then the two ECOs, 2.1 and
2.2 from synthesis to their views, then the 2.3 metal change on the routed
2.2 database and its views, and ran the six configurations, each followed
by the project's own checks on its layout, all in one command. The
verdicts::

   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_near_range: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_row_start: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS glasseye_ldc_fill_disable: 30 passed; not applicable: rebuilt, levels, faults, record

The one open item printed up to then was 2.1's own check that
``signoff/pending`` lists (``open: lp-abstract-bytes``). The 2.3
configuration passed 30 checks, ``frozen`` and its goals among them (0
cells added, removed, moved or resized, 18 nets rerouted); its figures in
``runs/signoff.csv`` come from this run: setup +0.411 ns, hold +0.0366 ns,
workload power 30.84 mW, wire 1,915,790 um, cell area 594,590 um2. They
equal the working tree's full run in the run record "Metal-only change:
fill disable".

The own checks of 2.3 ran after it. When these records were written, at
18:24, the scan shift simulation (8 chains, 0 misses), the floorplan check
(0 misses), the timing models against the flow's timer (0 misses), eqcheck
(EQUIVALENT against the patched RTL), idle power (4.760 mW, limit 5.0) and
the spare report (8 checks, PASS) had passed, and the spare report's
self-test, the GDS layer and abstract comparisons, the changed nets'
figures and the views comparison (open in ``signoff/pending``) were still
running, so the run's exit status is not recorded here. The same own
checks all passed in the working tree on the same layout (``make
fd-own-checks``, run record "Metal-only change: fill disable").

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a clean clone of 1fe3d19 passed 23 of 23
steps in 1,385 s. 1fe3d19 differs from cd40569 in documents and records
and in the tools' README, and from the tagged commit in the port
comparison's make include (which no CI step uses), documents and records::

   PASS         22.6  fd-model
   PASS         30.9  fd-cases-check
   PASS         79.4  ci-fd-signoff
   ...
   total 1385.4 s
   23 passed, 0 failed

Release run
-----------

``signoff run signoff/glasseye_ldc_fill_disable.toml --release`` was
started in the same clone at 18:20, once the 2.3 configuration had passed
in ``make signoff``, and had passed ``lock`` when these records were
written. Its result is not recorded, so release 2.3 has no tag yet.

Not done
--------

- ``signoff run --release`` on 2.3 to its end, and the tag ``release-2.3``.
- The end of ``make signoff``'s 2.3 own checks in the clone (see above).
- ``.ci/run`` on a clean clone of the final commit; it passed on 1fe3d19.
- Seed 3 of the mutant draws on 2.3.
