Sign-off at RTL freeze
======================

At RTL freeze we set the outline from the frozen netlist's utilization and
rebuilt everything from synthesis to GDS and the hand-off views with
``make signoff SIGNOFF_FLAGS=--record`` (8 threads, commit 8945b1a with the
review table update of the next commit, no RTL or flow change between them).
The whole sign-off took 23 minutes, 20 of them in DRC with the kit's extra
rules, and ended:

::

   PASS  slack        60 of 60 items passed, 200 s
   PASS  crossings    10 of 10 items passed, 134 s
   PASS  lvs          11 of 11 items passed, 415 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1400 s
   SIGNOFF PASS glasseye_ldc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the final layout: the floorplan check on
the stitched placement (52.9%, no miss) and on the final DEF, the scan shift
through all eight chains of the final netlist, and the four-state run.

.. image:: ../doc/images/routed.png
   :width: 600

Outline
-------

The stitched placement of the frozen netlist holds 1.286 mm2 of standard
cells and RAMs. At 53% that asks for 2.43 mm2 of core outside the keep-out,
so the core went from 2,050.08 x 1,281.42 um to 2,019.36 x 1,266.30 um. A
first try at 334 rows measured 53.1%, over the limit, so we took one row
more.

==========================  ====================  ====================
figure                      first routed layout   frozen, 53% outline
==========================  ====================  ====================
core (um)                   2,050.08 x 1,281.42   2,019.36 x 1,266.30
die (um)                    2,070.08 x 1,301.42   2,039.44 x 1,287.64
die area (um2)              2,696,920             2,626,065
utilization, plan's figure  51.4%                 52.9%
sign-off utilisation_pct    --                    51.6%
setup WNS, slow (ns)        +0.719                +0.738
hold WNS, fast (ns)         +0.065                +0.033
clock skew (ns)             0.21                  0.18
power, workload (mW)        35.0                  35.1
static IR drop              0.05%                 0.05%
wire length (m)             1.81                  1.88
==========================  ====================  ====================

The worst setup path runs from the last reciprocal stage into the projector's
partial products (+0.738 ns). The worst hold path ends on bank 2's port B
address pins (+0.033 ns at the fast corner), where the RAMs' hold times take
most of the margin.

Release run
-----------

We then ran the release bars on the same tree (``signoff run --release``,
commit d2242c3; only documents changed since 8945b1a, and during the run). It rebuilt nothing,
compared the figures with ``runs/signoff.csv`` and ended:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glasseye_ldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release leaves the kit's extra DRC rules out at this size; the run above
had them on and passed.

Not checked, or weak
--------------------

- The IR drop is fed at every TopMetal1 pin of the block, so it leaves out the
  chip's own grid; the figure is the block's share alone.
- DRC and LVS treat the six RAMs as black boxes. Density rules and metal fill
  were not run.
- 376 of 15,865 points of sign-off's RTL comparison rest on random simulation
  rather than proof.
- Hold at the fast corner has 33 ps of margin on the bank address pins.
