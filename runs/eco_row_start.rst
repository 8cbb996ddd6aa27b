Row-start ECO
=============

Release 1.3 removes the gap after a row's first pixel (run record
"Row-start gap") as a second functional ECO, on the routed database of
release 1.2, which ``make`` still builds from the frozen RTL, the flow and
the near-range ECO. The RTL change is ``eco/row_start/rtl.patch``: the
drain engine loads a row's first word into an empty current-word register
only when the row's second word is ready as well, and a busy register
keeps the 1.2 load condition. ``make rs`` applies the 1.2 patches and then
those of 1.3 to copies under ``build/eco/row_start/src``, synthesizes the
patched RTL with the frozen script and settings, finds the change against
the netlist of the routed 1.2 layout, and runs the near-range ECO's layout
steps on ``build/eco/near_range/flow/final.odb``. The figures below come
from the row-start configuration's run (``signoff/glasseye_ldc_row_start.toml``)
in ``make signoff`` from a clean clone of commit 697c881 (run record
"Release 1.3"), and the 1.2 figures from the same run's near-range
configuration. The final DEF, the LEF and the picture built there are the
same byte for byte as those built in the working tree.

.. image:: ../doc/images/eco_row_start_cells.png
   :width: 600

The ECO layout with its nine cells framed in red, in the drain engine's
logic in the channel between the window banks.

Finding the change
------------------

The near-range ECO copied every cone whose endpoint changed. Here that
method found 82 changed endpoints (the drain engine's allocator, lookahead
entries and current-word register, which all depend on the load
condition) and copied their cones whole: 568 cells added, 221 removed, and
a setup slack of -4.7 ns after the ECO's route, because the copies lost
the sizing and buffering of the routed 1.2 logic. We replaced it for this
ECO by a search for the point where the change enters
(``scripts/eco_cones.py --rectify``). It looks for one net of the routed
1.2 netlist whose value, combined with one new operand by an AND or an OR
gate, gives every changed endpoint its new function, and it checks the
candidate by simulating both netlists on 8,192 random words at the ports
and register outputs, then again on a fresh set.

The search found net ``_00553_``, the old load condition
(``_23898_/Y`` into ``_23899_/A``), and an operand that is the negation of
``second_word_due``, built from the entry-ready, row-start and head-bank
registers in eight cells. ``eco_row_patch_gate`` (``sg13g2_and2_1``) now
drives ``_23899_/A``. Equivalence of the ECO netlist with the patched RTL
is proved by sign-off's ``equiv`` and again by ``make rs-own-checks``.

What the ECO did
----------------

=====================  ==============================================================
step                   result
=====================  ==============================================================
start                  the near-range ECO's placement and routing flags cleared
                       (1,611 of them), and the 1.2 netlist written for the search
synthesis              28,342 cells against 1.2's 28,354, with ``tools/synth.tcl`` unchanged
change                 82 endpoints changed; 9 cells added, 1 pin reconnected,
                       none removed
placement              new cells start at the mean place of their neighbours and
                       legalize with all 34,264 old cells locked
clocks, resets, scan   no new flop, so no clock buffer and no chain change
route                  incremental global and detailed route of the 21 touched nets
timing round           no buffer inserted (slack +0.676 ns, hold +0.090 ns in the
                       flow's two-corner view)
=====================  ==============================================================

==================  =====  =================================================================
cells               count  what
==================  =====  =================================================================
added               9      8 for the operand and the AND gate on the load condition
removed             0
resized             0      old cells are held while the round sizes
moved               0      old cells are locked while new ones are placed
==================  =====  =================================================================

Timing, power and layout
------------------------

=========================  ===============  ===============
figure                     1.2              1.3 (ECO)
=========================  ===============  ===============
setup WNS (slow)           +0.6885 ns       +0.6885 ns
hold WNS (fast)            +0.0715 ns       +0.0714 ns
clock skew                 0.224 ns         0.224 ns
port skew                  0.097 ns         0.097 ns
synthesized cells          28,354           28,342
cell area                  582,030 um2      582,116 um2
utilization (sign-off)     51.9%            51.9%
wire length                1,919,072 um     1,920,469 um
router markers             0                0
power on the workload      35.52 mW         35.52 mW
static drop, worst rail    0.17%            0.17%
timed endpoints            40,668           40,668
excepted endpoints         390              390
cells added, removed       590, 191         9, 0
cells moved, resized       0, 0             0, 0
nets rerouted (sign-off)   1,285            24
=========================  ===============  ===============

The worst setup and hold ends are those of 1.2. Sign-off passed 30
checks, ``frozen`` (6 items) and the four goals included, and its ``rtl``
comparison left 375 of 15,967 points to random cycles, as for 1.2.
Coverage was 100% of lines and 98.9% of branches, and the default mutant
draw caught 28 of 30 and 19 of 20 (run record "Mutants and coverage").

The LEF is byte for byte that of 1.1 and 1.2, and the scan chains are
those of 1.2 (``make rs-own-checks`` shifts all eight with 0 misses).

Not checked
-----------

- The nine cells lie within 230 um of each other along the drain engine,
  where the legalizer put them. The worst path through them, from
  ``current_valid`` through the AND gate into ``entry_address[9]``, has
  +1.38 ns at the slow corner (the flow's timing of the final layout, read
  by ``report_checks -through`` on each cell). We did not time it in
  sign-off's own reports beyond the block's worst path.
- The search for the change proves its candidate only by simulation; the
  proof of the result is the equivalence check of the whole ECO netlist
  against the patched RTL, which passed.
