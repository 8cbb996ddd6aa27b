Release notes
=============

Every release of Glasseye-LDC stands on one floorplan, with one outline, RAM
placement and power grid, and from release 1.1 on with the same pins.
Releases 1.0 and 1.1 are layouts of the RTL frozen at commit 8945b1a.
Releases 1.2 and 1.3 are ECOs, each on the routed database of the release
before it, and release 2.0 is a new netlist and layout of the 1.3 function
with its core clock gated. Release 2.1 evens out its clock tree,
release 2.2 adds spare cells to 2.1's layout, and release 2.3 is the first
metal-only change on 2.2's routed database. Release 2.4 is a new netlist
and layout of the 2.3 function with four defects mended. Each release is built from one commit, and the
commits between that one and its tag change only records and documents
unless said otherwise.

Release 2.4
-----------

Release 2.4 mends four defects of the 2.3 RTL in one new netlist, laid out
once by the 2.2 flow on the 1.1 floorplan (design review, "Defects of
release 2.3"; integration notes, "Release 2.4"):

- points that write nothing no longer hold port B of their bank, so the
  drain's clears no longer starve and a row no longer pauses behind a run
  of such points;
- the ring FIFOs' words take no reset and their written flags are gone, so
  a reset of one domain cannot hand the other a part-cleared word; an
  access cut by a reset may be carried out unanswered;
- the ray RAMs' address and data registers take no reset, so a core reset
  loses at most the grid write in progress;
- every RTL assertion is off while ``scan_en`` is high.

Each reset copy's scan bypass became a kit multiplexer of its own, since
synthesis had merged it into the FIFO logic, where sign-off's crossings
check found a path from ``rst_n`` into the ring domain. The layout needed a
denser placement (0.65), 10% of Metal4 held back at global route in place
of 15%, a tree of buffers, a routed repair that reads the tree as sign-off
does and a clock ECO (run record "Repair release layout"). Equivalence is
now proved in two steps, RTL to synthesized netlist and that to the
layout's.

Release 2.4 is built from commit 9ab4d77. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of it ended SIGNOFF PASS (29
checks) with every own check passing in the same run, ``signoff run
--release`` passed (30 checks), and ``.ci/run`` with an empty HOME passed 11
of 11 steps on a clean clone of 0f4cd5d. The figures below are from the
clean clone's run (run record "Release 2.4").

=============================  ===============  ===============  ===============
figure                         2.3              2.4              target
=============================  ===============  ===============  ===============
workload power (typical)       30.84 mW         30.61 mW         34.0 mW at most
idle power (typical, 17 us)    4.76 mW          4.94 mW          5.0 mW at most
setup WNS (slow)               +0.411 ns        +0.463 ns        met
hold WNS (fast)                +0.0366 ns       +0.0581 ns       met
clock skew, ``clk`` (slow)     0.2179 ns        0.2187 ns        0.22 ns
port skew, ``clk`` (slow)      0.102 ns         0.093 ns         0.5 ns at most
static IR drop                 0.21%            0.15%            3% per rail
synthesized cells              27,202           27,242           56,200 at most
cell area (um2)                594,590          587,940          --
LEF                            2.2's            2.2's geometry,  --
                                                new antenna
                                                figures
spare logic cells              988 left         1,281, 26 flops  --
throughput, latency            1.0, 6           1.0, 6           1.0, 6
=============================  ===============  ===============  ===============

Open and weak points:

- Clock skew is 1.3 ps under the goal and idle power 63 uW under its
  limit; both margins are thinner than 2.2's.
- The 2.4 layout needs settings of its own (density, Metal4 reserve, tree
  buffers, the sign-off aim in the routed repair and the clock ECO), each
  found on this netlist; a later netlist may need them found again. The
  ECO stage's own timer reads the tree without coupling, so its moves are
  judged by sign-off afterwards.
- Sign-off's default mutant draw has four survivors: #1 (a bank port's
  read enable during sweep or halt), #8 (the answer FIFO written when no
  word is pushed, which shows only with the FIFO full, and one access at a
  time never fills it), #17 (the clear queue's row tag read from the odd
  entry, which is the head whenever a row's last clear leaves, since every
  row puts 40 words in each bank's queue of four) and #32 (2.1's
  survivor). #8 and #17 are equivalent by reasoning, not by proof (run
  record "Mutants and coverage", release 2.4).
- The reset crossing tests model the skew of a reset's arrival by forcing
  part of a word or holding the enables in an own bench. The RTL mend
  removes the reset from the words, so on 2.4 the tests check the words'
  survival, not a skew inside other flops.
- ``shift_assertions`` and ``scan_reset_bypass`` catch only RTL faults:
  gate-level sign-off runs hold the scan pins at 0.
- The abstract's antenna figures differ on 136 pins, 104 worse for the
  chip's check (integration notes, "Release 2.4").

Release 2.3
-----------

Release 2.3 adds ``fill_disable``, bit 15 of register 0x02, which turns the
drain's hole fill off, to release 2.2 in the metal layers alone
(specification, "Drain" and "Spare cells"; run record "Metal-only change:
fill disable"). Every cell, place and fill cell is 2.2's; six spare cells
of groups 01_03 and 09_04 are wired in, and 18 nets are routed again while
every other wire is held. With the bit at 0, which is its reset value,
every port behaves as in 2.2. Note that 2.2 ignored bit 15 of a write to
0x02 and read it as 0, so a driver that writes it set now turns the fill
off (integration notes, "Release 2.3").

Release 2.3 is built from commit cd40569. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of it rebuilt 1.1, the two ECOs,
2.1, 2.2 and 2.3 and ended SIGNOFF PASS on all six configurations (29, 30,
30, 29, 29 and 30 checks). The own checks of 1.1 to 2.2 passed in that run;
those of 2.3 were still running when these notes were written, and all
passed in the working tree on the same layout. ``signoff run --release`` on
2.3 had not ended, so 2.3 has no tag yet. ``.ci/run`` with an empty HOME
passed 23 of 23 steps on a clean clone of 1fe3d19. The figures below are
from the clean clone's run (run record "Release 2.3").

=============================  ===============  ===============  ===============
figure                         2.2              2.3              target
=============================  ===============  ===============  ===============
workload power (typical)       30.84 mW         30.84 mW         34.0 mW at most
idle power (typical, 17 us)    4.76 mW          4.76 mW          5.0 mW at most
ports with the bit at 0        --               as 2.2           as 2.2
setup WNS (slow)               +0.411 ns        +0.411 ns        met
hold WNS (fast)                +0.0367 ns       +0.0366 ns       met
clock skew, ``clk`` (slow)     0.2175 ns        0.2179 ns        0.22 ns, 1 ps of 2.2
port skew, ``clk`` (slow)      0.101 ns         0.102 ns         0.5 ns at most
static IR drop                 0.21%            0.21%            3% per rail
cells added, removed, moved,   --               0, 0, 0, 0       0
resized
nets rerouted                  --               18               18 at most
masks changed                  --               Metal1-5,        no base layer
                                                Via1-4
LEF                            2.1's but for    2.2's, byte for  2.2's, byte for
                               antenna figures  byte             byte
timing view arcs               --               12 over 1 ps,    1 ps of 2.2's
                                                1.38 ps at most
spare logic cells left         994              988              --
throughput, latency            1.0, 6           1.0, 6           1.0, 6
=============================  ===============  ===============  ===============

Open and weak points:

- The timing views' arcs miss the 1 ps target: 12 arcs of ``point_ready``
  (hold) and ``point_valid`` (clock to output) differ from 2.2's by up to
  1.38 ps, through the coupling of the new wire to the fill stage with a
  net of the point unit's clock tree. It is listed in ``signoff/pending``
  after four routings (run record "Metal-only change: fill disable").
- Skew is 0.4 ps above 2.2's and 2.1 ps under the goal, and hold is
  +0.037 ns as in 2.2.
- The bit acts at once, so a write during a row switches that row at one
  column, which depends on where the write falls. Software writes it
  between frames.
- Sign-off's mutant draws put no mutant into the new lines; their five
  mutations were made by hand and each fails a new test. The default draw's
  survivors are 2.1's, and seed 2 has six of the kinds answered in 2.2
  (run record "Mutants and coverage", release 2.3). Seed 3 was not run.
- eqcheck proved the routed netlist with its registers free; it was not
  given the pair of the spare flop and the RTL register, which its job
  format in this build cannot name.
- The spare report's arrival window still counts the used flop as a spare.
- The tester's scan patterns must be generated again from the 2.3 netlist;
  the chains and their order are 2.2's.

Release 2.2
-----------

Release 2.2 is release 2.1 with 69 groups of spare cells spread over the
standard-cell area, so that a later release can make a small functional
change in the metal layers alone (specification, "Spare cells"; run record
"Spare cells"). It changes no function: the RTL, bench, floorplan, pins,
grid and limits are 2.1's, and every output and ready port is driven as in
2.1 and 1.3. The layout changed in three steps:

- A spare stage between global placement and scan stitching puts one group
  in each of the 69 tiles (11 by 7 over the core) that hold rows, at the
  free sites nearest the centroid of the tile's rows, clear of blockages
  and of a 20 um strip in front of each RAM's pins. A group holds two scan
  flops, 14 gates and five ties (21 cells), or the gates and four ties
  where no unit gate or register file gate net has a sink within 50 um
  (18 cells). 14 groups hold flops, 28 in all.
- Spare flops take D from their own Q, ``scan_en`` and an inactive reset,
  and join the ``clk`` chains. The clock tree stage leaves them out of the
  unit gates' centroids, hangs a spare-only leaf onto a neighbouring leaf
  net with room, and holds them once the tree is repaired.
- The 2.2 floorplan check allows 54.0% utilization in place of 53%, since
  the spares add 0.6 points on 2.1's outline.

Release 2.2 (tag ``release-2.2``) is built from commit 94f3063; the commits
after it change records and documents only. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of it rebuilt 1.1, the two ECOs,
2.1 and 2.2 and ended SIGNOFF PASS on all five configurations (29, 30, 30,
29 and 29 checks), with every own check passing in the same run and 2.1's
byte-for-byte abstract open as ``signoff/pending`` lists it. ``signoff run
--release`` on the 2.2 configuration then passed (30 checks, the record
among them), and ``.ci/run`` with an empty HOME passed 20 of 20 steps on a
clean clone of 94f3063. The figures below come from that run (run record
"Release 2.2").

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
synthesized cells              27,222           27,222           56,200 (limits)
cell area                      572,494 um2      594,590 um2      --
wire length                    1,905,845 um     1,912,952 um     --
spare groups, cells            --               69, 1,284        one a tile
largest distance to a group    --               185.7 um         200 um at most
throughput, latency            1.0, 6           1.0, 6           1.0, 6
LEF                            1.1's but for    2.1's but for    outline, pins,
                               antenna figures  antenna figures  obstructions
=============================  ===============  ===============  ===============

Open and weak points:

- The skew goal is met with 2.5 ps in hand (0.2175 ns against 0.22). The
  latest registers are behind two leaf gates on the root tree and the
  earliest are the reciprocal's first stage.
- Hold slack fell from +0.062 to +0.037 ns.
- 131 of 153 pins carry antenna figures other than 2.1's, 113 of them worse
  for the chip's antenna check, which must be run again with the 2.2 LEF.
  The 1.1 byte-for-byte target of 2.1 stays open in ``signoff/pending``.
- Only 14 of the 69 groups hold flops, so a new register bit can be made
  only near the listed unit gate nets (integration notes, "Release 2.2").
- Sign-off's mutant draws are 2.1's, since the RTL is 2.1's, and its
  sixteen survivors still count as survivors there, because checkers bound
  into submodules are not built into its flattened mutant runs. Eleven are
  equivalent under seven internal invariants that bound checkers confirm on
  every run of both benches and 3,000 seeded runs, with the step from each
  invariant to the equivalence by reasoning. Five stay survivors: #32 rests
  on the wiring of the sof bit alone, seed 2's #21 shows at the ports
  inside the specification, and #24, #16 and #30 rest on reasons that are
  no rule of the RTL's state (run record "Mutants and coverage", release
  2.2).

Release 2.1
-----------

Release 2.1 is release 2.0 with its clock tree evened out, and it closes the
clock skew goal that 2.0 left open (run record "Clock skew of the power
revision"). The RTL, the bench, the floorplan, pins, grid and limits are
those of 2.0. Two layout steps changed:

- The clock tree stage gives drive 4 to every clock cell of drive 1 or 2
  that drives a leaf gate under a unit gate or heads the subtree behind one
  (35 cells). These had made P5 and the fill output the last registers of
  ``clk``.
- The detailed routing stage ends with the router's own repair of the
  routed tree, on extracted wires and on the tree alone, before the ECO
  round. It also made the root tree cheaper in idle.

Two other attempts at the cause were made and reverted: P5's and the fill's
output gates on the root clock (skew 0.242 ns, idle power 5.19 mW, over its
target), and a copy of the point unit gate beside P5 (global routing
overflowed). A second attempt at 1.1's antenna figures held every port cell
to 1.1's master and place; 89 pins still differed and setup slack fell to
0.006 ns, so the release is built without it. The integration notes list
the 132 pins whose figures differ, 104 of them worse for the chip's check
(integration notes, "Release 2.1").

Release 2.1 (tag ``release-2.1``) is built from commit 46c381e; the commits
after it change records and documents only. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of it rebuilt 1.1, the two ECOs
and 2.1 and ended SIGNOFF PASS on all four configurations (29, 30, 30 and 29
checks), with every own check passing in the same run and the byte-for-byte
abstract open as ``signoff/pending`` lists it. ``signoff run --release`` on the 2.1 configuration then passed (30
checks, the record among them), and ``.ci/run``
with an empty HOME passed on a clean clone of 46c381e. The figures below
come from that run (run record "Release 2.1").

=============================  ===============  ===============  ===============  ===============
figure                         1.3              2.0              2.1              target
=============================  ===============  ===============  ===============  ===============
workload power (typical)       35.52 mW         30.40 mW         30.05 mW         34.0 mW at most
idle power (typical, 17 us)    13.74 mW         4.94 mW          4.79 mW          5.0 mW at most
ports against 1.3              --               identical        identical        identical
setup WNS (slow)               +0.689 ns        +0.321 ns        +0.147 ns        met
hold WNS (fast)                +0.0714 ns       +0.0620 ns       +0.0623 ns       met
clock skew, ``clk`` (slow)     0.224 ns         0.295 ns         0.2146 ns        0.22 ns at most
port skew, ``clk`` (slow)      0.097 ns         0.194 ns         0.086 ns         0.5 ns at most
static IR drop                 0.17%            0.20%            0.20%            3% per rail
synthesized cells              28,342           27,222           27,222           56,200 (limits)
cell area                      582,116 um2      572,002 um2      572,494 um2      --
wire length                    1,920,469 um     1,910,126 um     1,905,845 um     --
throughput, latency            1.0, 6           1.0, 6           1.0, 6           1.0, 6
LEF                            1.1's            1.1's but for    1.1's but for    1.1's byte for
                                                antenna figures  antenna figures  byte (open)
=============================  ===============  ===============  ===============  ===============

Open and weak points:

- The abstract is not 1.1's byte for byte: 132 of 153 pins carry other
  antenna figures, 104 of them worse for the chip's antenna check, which
  must be run again with the 2.1 LEF. This is the one item in
  ``signoff/pending``.
- The skew goal is met with 5 ps in hand (0.2146 ns against 0.22).
- Setup slack fell from +0.321 to +0.147 ns, since the late branches'
  registers now capture earlier.
- Four mutants of the default draw (#1, #17, #32, #102) survive with no
  test that kills them. By reasoning, no input within the specification
  shows them at the ports, and checkers bound into submodules are not built into
  sign-off's flattened mutant runs (run record "Mutants and coverage",
  release 2.1). The drain's two redundant enable terms (#91, and seed 2's
  #103) are checked as invariants over both benches and 3,000 seeded runs.
- As for 2.0, a reset held from time zero is reasoned, not simulated, for
  the gated units, and the seed comparison with 1.3 was not run again,
  since the RTL did not change.

Release 2.0
-----------

Release 2.0 is a new netlist and layout with the function of 1.3, cycle for
cycle at every port, on the same floorplan, macros, pins and power grid,
with the core clock gated by activity (specification, "Clock gating"). Five
unit gates sit between the clock root and the point path, the column
engine, the splat engine, the drain and the BIST controller. Each opens on
work arriving or held inside the unit and while the synchronized core reset
is asserted. Below them, and on the registers outside them, 43 new leaf
gates replace the hold multiplexers of every load-enabled group of eight
bits or more, next to the 40 gates of 1.3. The bank ports, the window
sweep, P0 and the ring side stay outside the unit gates.

- ``rev/low_power/rtl.patch`` applies after both ECO patches to copies
  under ``build/low_power/src``, and the 1.3 bench, model and cases are used
  as they stand. ``make lp`` runs the block's own flow from synthesis, with
  the 1.1 floorplan, pin and grid scripts and a clock tree stage that places
  the unit gates first.
- Before any gate was written, each unit's enable was bound into the 1.3
  RTL with an assertion that a closed enable leaves the unit's control,
  valid and held data registers unchanged (``make lp-enables``). Every bench
  run and 3,000 seeded runs passed.
- ``make lp-compare`` runs every bench run and every wake-up run on the 1.3
  and the 2.0 RTL and compares every output and ready port on every edge.
  It found 20 of 20 identical, and ``make lp-compare-regress`` 3,000 of
  3,000 over 300 seeds. A 2.0 copy whose point unit gate opens an edge late
  fails it.
- ``signoff/glasseye_ldc_low_power.toml`` takes the block's limits, the 1.3
  bench, the wake-up bench as an extra bench, and goals of 34.0 mW on the
  workload and 0.22 ns of clock skew.

The design review rows P1 to P9 each have their run, and the idle power,
gating census, port comparison and wake-up checks were each seen to fail on
a bad input.

Release 2.0 (tag ``release-2.0``) is built from commit 86b842e. The commits
after it add the wake-up bench to the 2.0 configuration as an extra bench,
and change a self-test's rebuild rule, records and documents. ``make
signoff`` from a clean clone rebuilt 1.1, the two ECOs and 2.0, and signed
off the four configurations with ``--record``. 1.1, 1.2 and 1.3 ended
SIGNOFF PASS as before (29, 30 and 30 checks), and the 2.0 configuration
ended SIGNOFF OPEN, with 28 checks passed and its skew goal open, as
``signoff/pending`` lists it. The own checks of 1.1 to 1.3 passed in that
run. Those of 2.0 passed in it up to the census self-test, which failed for
a fault of its recipe, and after the fix (commit e66e48e) the rest passed in
the same tree. The figures below come from that run (run record "Release
2.0").

=============================  ===============  ===============  ===============
figure                         1.3              2.0              target
=============================  ===============  ===============  ===============
workload power (typical)       35.52 mW         30.40 mW         34.0 mW at most
idle power (typical, 17 us)    13.74 mW         4.94 mW          5.0 mW at most
ports against 1.3              --               identical        identical
setup WNS (slow)               +0.689 ns        +0.321 ns        met
hold WNS (fast)                +0.0714 ns       +0.0620 ns       met
clock skew, ``clk`` (slow)     0.224 ns         0.295 ns         0.22 ns (open)
port skew, ``clk`` (slow)      0.097 ns         0.194 ns         0.5 ns at most
static IR drop                 0.17%            0.20%            3% per rail
synthesized cells              28,342           27,222           56,200 (limits)
cell area                      582,116 um2      572,002 um2      --
wire length                    1,920,469 um     1,910,126 um     --
excepted endpoints             390              390              all in reason
throughput, latency            1.0, 6           1.0, 6           1.0, 6
LEF                            1.1's            1.1's but for    1.1's byte for
                                                antenna figures  byte (open)
=============================  ===============  ===============  ===============

Of the workload's 5.1 mW saving, registers gave 3.5 mW and the clock network
1.6 mW. Coverage is 100% of lines and 98.7% of branches, and the mutant draws
caught 27 of 30 and 18 of 20. The one survivor in the gating logic is a
redundant term of the drain's enable (run record "Mutants and coverage").
``signoff run --release`` was not run on 2.0, since its open items would fail
it, and ``make ci`` was not run on a clean clone of the final commit.

The 2.0 port skew, static drop, coverage and the split of the saving
are not quoted in the run record "Release 2.0". They come from sign-off's
report on the 2.0 layout of run D (run record "Power revision layout"),
whose setup, hold, skew and power figures equal those above.

Open and weak points:

- Release 2.0 misses two of its own targets, both listed in
  ``signoff/pending`` with their figures, so its configuration ends
  SIGNOFF OPEN rather than PASS. The spread of clock arrivals on ``clk`` is
  0.295 ns at the slow corner against 1.3's 0.22 ns. P5's registers at the
  east edge arrive last behind two gates, and a tighter tree bound that
  brought it to 0.239 ns padded the free branches and put idle power over
  its target (5.13 mW). A bound of 200 um between tree buffers gave 0.31 ns,
  and non-default rules on every tree level overflowed global routing (run
  record "Power revision layout").
- The abstract's outline, pins and obstructions are 1.1's byte for byte, but
  the antenna figures of 132 of 153 pins describe the new wiring behind
  them. Only one attempt was made, and holding the port cells and their
  wires to 1.1's was not tried.
- Idle power passes with 1% in hand (4.94 mW against 5.0), on the flow's
  extraction, which read 0.5% high against sign-off's on the 1.3 workload.
  The ring side, which the plan leaves ungated, is 2.35 mW of it.
- The port comparison and the wake-up bench drop ``rst_n`` 0.1 ns after
  time zero, so a reset held from time zero is reasoned, not simulated, for
  the gated units (review row P2). The 300-seed comparison ran with a 1.3
  binary built before a declaration-only change to the port trace.
- One mutant in the gating logic survives, a redundant term of the drain's
  enable, answered by reasoning. Four survivors lie in logic that 1.3 has
  as well, and three of them were not investigated for this release (run
  record "Mutants and coverage").

The chip takes new views of 2.0 and balances its tree to the 2.0 models
(integration notes, "Release 2.0"). The run records "Power on 1.3" and
"Power revision layout" give the measurements before the gating and the
layout runs.

Release 1.3
-----------

Release 1.3 removes a gap in the rectified output that releases 1.1 and 1.2
share (run record "Row-start gap"). After the drain has been idle, a row's
first word could enter the current-word register while its second word
still waited for bank 1, which the splat engine held. Column 0 then left
and column 1 waited for column 2, so the row paused after its first pixel
while ``rect_ready`` was high. The drain engine now loads a row's first word
into an empty current-word register only with the row's second word ready
too, and a busy register keeps the 1.2 condition, so rows drained back to
back keep their timing.

The specification's "Drain" section states the output rate at the ports. A
row's 320 pixels leave on consecutive edges while ``rect_ready`` is high, as
long as the splat engine leaves every bank free on at least one edge in
four. A row whose releasing word is accepted 34 edges or more before the
previous row's last pixel follows it without a gap, and after an idle drain
a row pauses only before its first pixel. Every output value is that of 1.2.

The change is a second ECO, on the routed 1.2 database.

- ``eco/row_start/`` holds the RTL and bench patches, applied after the
  near-range patches to copies under ``build/eco/row_start/src``. The 1.1
  and 1.2 sources, databases and views are built as before.
- ``make rs`` synthesizes the patched RTL with the frozen script and
  settings, finds the net where the change enters the routed 1.2 netlist,
  adds 9 cells in free sites with every old cell locked, routes the 21
  touched nets again, and writes fill, GDS, views and the picture under
  ``build/eco/row_start``. No cell was removed, moved or resized, no flop
  was added, and the LEF is that of 1.1 byte for byte.
- ``signoff/glasseye_ldc_row_start.toml`` signs off the ECO layout with a
  ``[frozen]`` table whose start is the routed 1.2 layout, and goals on the
  cells added (20 at most), removed, moved and resized (none).
- The release 1.3 bench drops the allowance that ``near_backpressure`` gave
  a row start, exempts a gap only after four or more consecutive splat
  reads of one bank, checks every row released with the margin for a gap
  before it, and adds the directed runs of the design review of ECO 2.
- ``make regress`` runs every randomized bench run over 300 seeds on the
  1.1, 1.2 and 1.3 RTL, within half an hour at 8 workers. The run record
  "Seed regression" gives a run over 400 seeds.

.. image:: images/eco_row_start_cells.png
   :width: 600

Release 1.3 (tag ``release-1.3``) is built from commit 697c881. ``make
signoff`` from a clean clone of 697c881 rebuilt 1.1, then the near-range
ECO, then the row-start ECO, and all three configurations ended SIGNOFF
PASS (29, 30 and 30 checks, ``frozen`` and its goals included for both
ECOs), with the project's own checks passing on the three layouts after
them. ``signoff run --release`` on the row-start configuration in the same
tree then ended SIGNOFF PASS with 31 checks, the record included. ``make
ci`` with an empty HOME passed 17 of 17 on a clean clone of 697c881. The
figures below come from the ``make signoff`` run (run record "Release
1.3").

==========================  ===============  ===============
figure                      1.2              1.3 (ECO)
==========================  ===============  ===============
setup WNS (slow)            +0.689 ns        +0.689 ns
hold WNS (fast)             +0.0715 ns       +0.0714 ns
clock skew                  0.22 ns          0.22 ns
synthesized cells           28,354           28,342
cell area                   582,030 um2      582,116 um2
wire length                 1,919,072 um     1,920,469 um
power on the workload       35.52 mW         35.52 mW
timed endpoints             40,668           40,668
excepted endpoints          390              390
cells added, removed        590, 191         9, 0
cells moved, resized        0, 0             0, 0
==========================  ===============  ===============

The 1.3 bench passes its twelve entries, backpressure seeds 8 and 14 and the
directed runs of the design review of ECO 2 among them. Coverage is 100% of
lines and 98.9% of branches, and the mutant draws pass both bars with no
survivor in the ECO's logic. The seed regression passed every 1.3 run over
400 seeds, and lists the 1.1 and 1.2 failures with their causes. The gap was
traced to its cause, and the review rows R1 to R4 each have their run (run
records "Row-start gap", "Row-start ECO", "Seed regression" and "Release
1.3").

Weak points:

- Errata of releases 1.1 and 1.2, kept with their frozen benches: the
  row-start gap (integration notes, "Release 1.3"), which fails
  ``backpressure`` with 22 of 400 seeds, 8 and 14 among them, and two races
  in those benches, which fail a few seeds of the reset and register runs
  (run record "Seed regression").
- The between-row rule holds only with ``rect_ready`` high on the 16 edges
  up to the previous row's last pixel, which is what the bench checks. A
  stall just before that pixel might make a row released exactly at the
  margin start one edge late on 1.3. This was reasoned from the RTL and not
  simulated.
- Two mutants of the seed-3 draw survive in both ECO configurations and are
  answered by reasoning only (see release 1.2).

Release 1.2
-----------

Release 1.2 adds the near-range cut, register 0x0E ``min_range`` and the
sticky status bit 6 ``near_range`` (specification, "Pixel stream", near
pixels; interface description, "Registers" and "Where requests meet"). A
pixel of an open frame inside the grid whose range is below the frame's
copy of ``min_range`` gives point 0 with its markers, writes nothing to the
window, adds nothing to ``drop_count`` and sets bit 6. With ``min_range`` at
0, its reset value, every output and register read equals 1.1's.

The change is an ECO on the routed 1.1 database, not a new layout.

- The RTL change, and the model, bench and cases changes, are patches in
  ``eco/near_range/``. ``make`` applies them to copies under
  ``build/eco/near_range/src``. ``rtl/``, ``tb/``, ``model/``, ``tests/``
  and the flow scripts are those of 1.1, so ``make layout views`` still
  builds the 1.1 database and views under ``build/flow`` and
  ``build/views``.
- ``make eco`` synthesizes the patched RTL with the frozen script and
  settings, finds the changed cones by simulating both netlists, and runs
  five layout steps on ``build/flow/final.odb`` under
  ``build/eco/near_range``: the cones, placement beside their logic with
  every old cell locked, scan and clocks, incremental route of the touched
  nets, and a timing round held to new cells, then fill, GDS and every view.
- It added 590 cells (543 in the new cones, 34 flops, 5 named clock buffers,
  8 buffers of the timing round) and removed 191. No old cell moved or
  changed size, and the ports, pins, outline and LEF are those of 1.1 byte
  for byte. The 34 new flops joined ``clk`` chains 0 and 1 (616 flops each).
- ``signoff/glasseye_ldc_near_range.toml`` signs off the ECO layout against
  the patched RTL and bench, with a ``[frozen]`` table whose start is the
  routed 1.1 layout and whose goals bound the cells added (620), removed
  (200) and moved (0).

The run record "Near-range ECO" gives what each step did, the new flops and
their clock leaves, timing by mode and corner, the failed attempts and a
full 1.1 against 1.2 table. The integration notes ("Release 1.2") say which
views the chip must take again. The ECO layout with its cells marked:

.. image:: images/eco_cells.png
   :width: 600

Release 1.2 (tag ``release-1.2``) is built from commit 44d0751. ``make
signoff`` from a clean clone of 44d0751 rebuilt 1.1 and then the ECO, and
both configurations ended SIGNOFF PASS, 1.1 with 29 checks and the ECO with
30 (``frozen`` and its goals included), with the project's own checks
passing on both layouts after them. ``signoff run --release`` on the ECO
configuration in the same tree then ended SIGNOFF PASS with 31 checks, the
record included. ``make ci`` with an empty HOME passed 16 of 16 on a clean
clone of e21d7f2. The figures below come from the ``make signoff`` run (run
record "Release 1.2").

==========================  ===============  ===============
figure                      1.1              1.2 (ECO)
==========================  ===============  ===============
setup WNS (slow)            +0.689 ns        +0.689 ns
hold WNS (fast)             +0.0705 ns       +0.0715 ns
clock skew                  0.22 ns          0.22 ns
synthesized cells           28,090           28,354
cell area                   576,769 um2      582,030 um2
wire length                 1,872,113 um     1,919,072 um
power on the workload       35.37 mW         35.52 mW
timed endpoints             40,396           40,668
excepted endpoints          390              390
cells added, removed        --               590, 191
cells moved, resized        --               0, 0
==========================  ===============  ===============

Global-route overflow and router markers are 0 on both, and the static drop
is 0.17% on both. The ECO configuration's bench, coverage (100% of lines,
98.9% of branches) and mutants (28 of 30, 19 of 20) ran on the patched RTL
and bench. The review rows E1 to E7 each have their run, and the ECO's own
checks pass.

Weak points:

- The ECO's clock buffers stand at their flops' mean place at their
  neighbours' depth and were not balanced further. The ECO routes every
  touched net again whole, so some 1.1 wires moved.
- Two mutants of the seed-3 draw survive in both ECO configurations and are
  answered by reasoning only: ``halt_held`` and ``sweep_done`` never reset.
  The check that release 1.2 added for ``sweep_done`` catches a mutant
  written into the RTL but not sign-off's netlist mutant, which a reset of
  the specified length clears (run record "Mutants and coverage").
- 375 of 15,967 points of sign-off's RTL comparison rest on random
  simulation in each ECO configuration's last ``make signoff`` run.
- The row-start gap fails ``backpressure`` with seeds 8 and 14, as on 1.1.
  Release 1.3 removes it.

Release 1.1
-----------

Release 1.1 is a layout release on the frozen RTL, built from commit a1ae0d9
(tag ``release-1.1``). Its figures are those of the layout of commit
ff65a3d, which a1ae0d9 rebuilds byte for byte. ``make signoff`` from a clean
clone of a1ae0d9 rebuilt everything from synthesis to GDS and the views,
and the whole ``signoff`` run ended SIGNOFF PASS with all 30 checks that
apply, the lock and the record included (frozen, rebuilt, levels and faults
not applicable). The project's own checks passed after it. ``signoff run
--release`` on that tree ended SIGNOFF PASS too (run record "Release 1.1").
``signoff/pending`` was empty.

What changed from 1.0:

- Every signal pin stands where the pin contract in the specification's
  floorplan section puts it ("Pin assignment"). Each bus runs in bit order
  with its valid, sof, eol and ready beside it, in stated groups, on the
  track grid at 1.68 um (Metal3) and 1.92 um (Metal4). The floorplan script
  places them from ``constraints/glasseye_ldc_pins.csv``, and the floorplan
  check holds the layout and the LEF to it and fails on two swapped bits.
- Each pin group has an access band free of the block's own wires but for
  each pin's own track, and the LEF obstructs every layer that the block
  uses over the whole die except these bands and the keep-out. The 1.0 LEF
  left parts of most pins obstructed, one pin entirely, and the layers open
  between the block's shapes.
- The port registers stand beside their pins in placement regions, P0's
  skid buffer and input register at the depth pins, and P5 and the fill
  stage at the east edge.
- The RTL, the netlist, the outline, the RAM placement and the power grid
  are those of 1.0. Every pin moved, so the chip must replace the 1.0
  abstract (integration notes, "Pins").

.. image:: images/routed.png
   :width: 600

The routed layout of release 1.1 (commit ff65a3d): the ray RAMs turned on
their sides in the north-west, the four window banks facing one channel in
the east, the depth pins on the west edge below the ray RAMs, the output
pins in the mouth of the bank channel, the north pins over the corridor
east of the ray RAMs, the TopMetal1 supply straps running north-south, and
the keep-out in the south-east corner.

The run record "Pin contract" compares 1.0 and 1.1 interface by interface.
Setup WNS fell from +0.853 to +0.689 ns, on a bank's read into its BIST
comparator, where the clock tree now reaches the RAM after the comparator
(skew 0.17 to 0.22 ns). Hold WNS fell from +0.095 to +0.071 ns, on a scan
link, where the ECO round's 50 ps margin stops the repair. The point outputs
gained 0.94 ns of clock-to-output and ``rect_ready`` lost 0.9 ns, every
budget still met.

The figures against the targets come from the ``make signoff`` run and from
the run that recorded them in ``runs/signoff.csv`` on the same layout (run
records "Release 1.1" and "Pin contract") unless a row says otherwise.

==========================  =================  ========================  =====================================
target                      specification      measured                  source
==========================  =================  ========================  =====================================
core clock, setup (slow)    8.70 ns            WNS +0.689 ns             sign-off slack, all three modes
hold (fast)                 met                WNS +0.071 ns             sign-off slack, all three modes
hold into the RAMs (fast)   met                +0.088 ns                 sign-off slack, all three modes
clock skew                  --                 0.22 ns                   sign-off clocks
port budgets                limits file        met                       sign-off slack, sdc, clocks
pin contract                specification      every pin, layout, LEF    floorplan check
pin access                  free at the edge   151 of 151 pins           floorplan check on layout and LEF
throughput                  1 pixel/cycle      1.0                       bench ``workload``
point latency               7 cycles at most   6                         bench ``workload``
splat on a repeated word    no stall           no input stall            bench ``workload``
cells                       56,200 (limits)    28,090 (synthesis)        sign-off size, RECIP_WIDTH 20
utilization at RTL freeze   53%                52.9%                     floorplan check on the placed design
outline                     about 1.6:1        2,039.44 x 1,287.64 um    die
die area                    2,630,000 um2 max  2,626,065 um2             sign-off goals
static IR drop              3% per rail        0.17% VDD, 0.16% VSS      sign-off ir, fed at every pin
power on the workload       --                 35.4 mW                   sign-off power, typical corner
excepted endpoints          --                 390 of 40,396 timed       sign-off exceptions, all in reason
BIST on all six RAMs        pass               pass                      bench ``bist``, ``bist_inject``
DRC and LVS                 clean              clean                     sign-off drc (extra rules on), lvs
timing models               match the layout   within 2.1 ps             ``make check-views``
==========================  =================  ========================  =====================================

The cell limit is twice the corrected estimate of 28,100 cells, found by
synthesis at RECIP_WIDTH 20 (specification, "Projector"). ``make views``
builds the hand-off views under ``build/views``, and the integration notes
give the conditions of each view ("Views"), the pins, the supply straps,
the clock insertion, power, scan and BIST. There is no mbist model, since
its models equal func's.

With 1.1 these stand closed:

- The specification, the interface, the review table and the reference model.
- The RTL of every unit at full size, frozen at commit 8945b1a, with
  ``RECIP_WIDTH`` set to 20 from the first synthesis (run record "Reciprocal
  width").
- The self-checking testbench. Twelve runs pass, coverage is 100% of lines
  and 99% of branches, mutants meet both bars, and every reachable survivor
  has a check (run record "Mutants and coverage").
- Constraints for ``func``, ``mbist`` and ``scan_shift``, with every excepted
  endpoint held to its reason (run record "Exceptions accounted").
- The power grid as planned, with Metal5 straps over the whole core (run
  record "Metal5 mesh over the core").
- The pin contract, stated in the specification and held by the floorplan
  check on the layout and the LEF (run record "Pin contract").
- The flow from synthesis to GDS, the hand-off views for every mode and
  corner, and the whole sign-off.
- The project's own checks, each with a self-test that is seen to fail:
  floorplan, pin and scan targets, scan shift through every chain, the
  four-state run after reset, equivalence of the placed netlist, the
  exception accounting, and the timing models against flat timing.

Weak points, which hold for every later release on this layout:

- The static IR drop is fed at the block's own pins, so it is the block's
  share alone. DRC and LVS see the RAMs as black boxes, and density rules
  and fill were not run (integration notes, "Left to the chip").
- The Metal1 rails reach the Metal5 mesh only through their via stacks to
  TopMetal1, since the grid builder joins no two layers that run the same
  way (Tools, "Notes"). The stacks are two cuts wide, which raised the drop
  from 0.05% to about 0.2%.
- Hold margins stop where the flow's repair stops: +0.071 ns at the fast
  corner, where the ECO round repairs to its own 50 ps margin.
- The timing models' least period of ``ring_clk`` reads 0.1% to 0.2% over
  the flat figure (1.3% on the 1.0 layout) for a reason not found, and the
  func models carry hold arcs on the resets that the block does not time
  (integration notes, "Views").
- The pin contract assumes a block placed unturned, with its corner on the
  chip's track grid. No neighbour or chip-level bus was routed to the pins,
  so pin access rests on the access bands and the checks of the layout and
  LEF, not on a chip router's run.
- The clock tree's skew rose from 0.17 to 0.22 ns with the port register
  regions, and the worst setup end is a bank read that it reaches late.
  The margin holds, but the tree was not balanced by hand.
- 377 of 15,865 points of sign-off's RTL comparison rest on random
  simulation in the 1.1 configuration's last ``make signoff`` run. The
  survivors of the mutant draws that no port can show are listed with their
  reasons in the run record "Mutants and coverage".
- The row-start gap, found after the release, fails ``backpressure`` with
  seeds 8 and 14 and is carried as an erratum (see release 1.3).

Release 1.0
-----------

Release 1.0 is built from commit 76aa058 (tag ``release-1.0``), whose
layout is that of commit fcaf422 on the Metal5 mesh. It took its pins from
the pin placer. ``make signoff`` from a clean clone of 76aa058 and
``signoff run --release`` on the same tree both ended SIGNOFF PASS with 30
checks. Setup WNS was +0.853 ns, hold WNS +0.095 ns, clock skew 0.17 ns, the
cell area 579,554 um2 and the workload power 35.43 mW. The sign-off and
release runs are in the run record "Release 1.0", and its figures beside
1.1's in the run record "Pin contract".
