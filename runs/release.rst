Release 1.0
===========

The release is built from a clean clone of commit 76aa058, whose layout
files are those of commit fcaf422 (run record "Sign-off on the Metal5 mesh");
only documents and run records changed between them. We ran
``make signoff`` (8 threads) and then ``signoff run --release`` on the same
tree.

make signoff
------------

The flow rebuilt the same layout: its final DEF matched the one of the
recorded run byte for byte. The whole sign-off ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 204 s
   PASS  ir           2 of 2 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=2.6261e+06 ... power_mw=35.435 period_ns=8.7 setup_slack_ns=0.85272 hold_slack_ns=0.0946 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it, as in the recorded run: the
floorplan check (52.9%), the scan shift through all eight chains, the
four-state run, the exception accounting and the view check with their
self-tests.

A first attempt from a clone of commit fcaf422 passed every check but the
record, since that commit still held the figures recorded at RTL freeze::

   FAIL  record       14 of 17 items passed, 0 s
           fail excepted_endpoints: 390, recorded as 10400 (within 0.02)
           fail exceptions: 16, recorded as 14 (within 0.02)
           fail timed_endpoints: 40396, recorded as 45105 (within 902)

The new figures were recorded at commit 63b8c82, and the release was taken
again from a clone of the later commit.

Release run
-----------

``signoff run --release`` on the same tree and layout took 10 minutes and
ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 166 s
   PASS  drc          3 of 3 items passed, 453 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 574 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.85272 hold_slack_ns=0.0946 timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7
   SIGNOFF PASS glasseye_ldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure came out as recorded. The release run leaves out the
kit's extra DRC rules at this size, and the ``make signoff`` run above ran
them with no marker.

Views
-----

``make views`` built these for the chip under ``build/views``: the GDS, the
LEF abstract, the netlist, SPEF at the slow and fast corners, an SDC for each
of func, mbist and scan_shift, and Liberty models for func and scan_shift at
the slow and fast corners. ``make check-views`` held the four models to the
routed layout's flat timing within 3.3 ps.

Not checked
-----------

DRC and LVS treat the RAMs as black boxes, density and fill were not run,
and the static drop is fed at the block's own TopMetal1 pins. The
integration notes list these under "Left to the chip".
