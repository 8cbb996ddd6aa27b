Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and again later by a reading of the plan and the
requirements alone. Each row gives the failing case that was shown, its
severity, the fix now in the specification, and the test or run that covers
it. A run named here is a run of the top-level testbench (``+test=NAME``)
unless said otherwise. Every run named here has been run on the frozen RTL
and passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Release tied to the ``eol`` point leaving S4, but points with Z <= 0 or
       off the grid were dropped before S4. With D = 4 and range 0 on the last
       pixel of line 4, row 0 is never released and the block stops after
       2,560 pixels.
     - serious
     - Every accepted pixel sends a token through the projector and S0 to S4;
       a drop clears only the write. Release is by line pointer.
     - ``workload`` (lines ending in range 0 and in pixels that project off
       the grid, whole rectified output compared)
   * - 2
     - D = 5 leaves one spare slot that must be drained in exactly one line
       time, but its release comes a pipeline latency after the line ends, so
       every line waits and throughput drops to 0.9 to 0.97.
     - serious
     - D is 0 to 4; writes of 5 to 7 read back as 4.
     - ``workload`` at D = 4 with a lens displaced by four rows
       (FIGURE pixels_per_cycle); ``registers`` (saturation)
   * - 3
     - The east output was registered at both ends of the die, so the point
       arrived seven edges after acceptance, and eight with the spare
       multiplier stage.
     - serious
     - P5 is the east-edge register itself, a two-entry skid buffer, and P4
       feeds the projector. The stall sent west comes from P5's fill state.
     - ``workload`` (FIGURE point_latency_cycles); ``backpressure``
   * - 4
     - The two ends of the ring FIFOs were reset by unrelated resets. A core
       reset alone with six requests crossed replays four of them, and the
       answer FIFO hands stale data to the ring as answered.
     - serious
     - Both ends of both FIFOs are cleared while either domain is in reset,
       through a synchronized copy of each reset in the other domain. The ring
       side pushes nothing while the core is in reset.
     - ``core_reset`` and ``ring_reset`` (each reset alone with words in both
       FIFOs, then an access in the first cycle after)
   * - 5
     - A ring reset in mid-packet leaves downstream nodes pairing a command
       with the next packet's command, and on release this node may take a
       data word as a command.
     - serious
     - At least one idle follows every packet. The first valid word after an
       idle is a command. A packet cut short is passed without effect. After
       its own reset the node passes nothing until it has seen an idle.
     - ``ring_reset`` (reset in mid-packet under back-to-back packets)
   * - 6
     - The window's row counts broke on a D write in mid-frame, an early
       ``sof`` and a core reset in mid-frame.
     - serious
     - D is copied at each ``sof`` and travels with the tokens; release is by
       pointer; after a core reset words are dropped until a ``sof``; a short
       line or a ``sof`` in mid-line fetches the first columns again.
     - ``d_change``, ``early_sof``, ``markers``, ``core_reset``
   * - 7
     - The first floorplan put the RAMs in a wall across the die, leaving
       about 82 um for 200 nets to cross north-south.
     - serious
     - Ray RAMs rotated in the north-west corner facing an interpolator
       channel; a west corridor about 280 um wide; the ring node, register
       file and BIST controller at its north end; BIST collars in the bank
       channel.
     - first global route, no overflow (run record "First routed layout",
       which also shows the congestion map)
   * - 8
     - With the wall the macros alone needed 1,275 of 1,280 um of height, so a
       smaller netlist could ask for an outline that cannot hold them.
     - serious
     - The arrangement of row 7 needs about 1,800 um of width, inside the
       outline that 53% gives.
     - floorplan check at RTL freeze: the macros are legal in the outline
       derived from 53% (2,019 x 1,266 um core), and sign-off's macros check
   * - 9
     - The reciprocal floor((2^(W+14) - 1) / Zn) was one short at powers of
       two, so X = 4, Z = 2048, fx = 256 landed on u' = 160 instead of 161.
     - minor
     - R = floor(2^(W+14) / Zn), with Zn = 2^14 held as 2^(W-1) and the
       shift one less.
     - model self-test (every power of two and the tie); ``workload`` scenes
       with Z at powers of two
   * - 10
     - BIST could run under traffic: port B took splat writes and clears
       during the port A pass, and the ray RAMs fed March data into points.
     - minor
     - ``mbist_en`` stops input and outputs; every BIST_EN stays high for the
       run with the idle port's BIST MEN low; BIST is left by ``mbist_en``
       falling and a core reset.
     - ``bist`` (started in mid-traffic, must pass); ``bist_inject`` (must
       fail on the chosen RAM alone)
   * - 11
     - Two definitions of utilization, with sign-off's about 2.5 points lower
       because it counts the keep-out as core.
     - minor
     - One definition in the specification, measured by the project's own
       floorplan check.
     - floorplan check, seen to fail once on a bad input

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A ``sof`` arriving where line 100 was due: rows 96 to 103 hold splats
       in slots 0 to 7, and no later token would release them, so the ``sof``
       pixel waits for ever for slots 0 to 4.
     - serious
     - An early ``sof`` sends a close token ahead of it that releases every
       row up to min(Lmax + D, 239). Those rows are output and cleared, and the
       last of them ends the old rectified frame.
     - ``early_sof``
   * - 13
     - A point whose read was skipped because its word was in flight found no
       match when the point ahead lost its compare and wrote nothing, and took
       whatever the drain had just put in the bank's read register.
     - serious
     - S3 keeps the result of each of the last three accesses, written or
       not, and bypasses from those.
     - ``workload`` (the case occurs 298 times there, and a splat engine that
       takes the read register instead fails 9 of 12 runs; run record
       "Mutants and coverage")
   * - 14
     - A ring reset's copy in the core domain cleared the FIFO's core side
       asynchronously, so a register being written (cx) could take a mixture
       of old and new bits.
     - serious
     - Each reset's copy in the other domain asserts and releases through a
       two-flop synchronizer and clears synchronously. Pointer synchronizers
       have one stage more than the reset copy.
     - ``ring_reset`` (registers kept, no request replayed); sign-off's
       crossings check on the final netlist
   * - 15
     - A grid loaded between frames was not used for the first 32 pixels of
       the next frame, because columns 0 and 1 had been prefetched during line
       239.
     - serious
     - The first pixel of a line waits until the column registers hold
       columns 0 and 1 for that line and for the grid as it now stands; a
       grid write marks the prefetch stale.
     - ``grid_reload``
   * - 16
     - A back-to-back ``sof`` pixel waited for the old frame's release, so its
       latency was at least 13 cycles, and input stalled at every frame
       boundary.
     - serious
     - D travels with the tokens, so a normal ``sof`` needs only its slots
       free. Latency is measured across two back-to-back frames.
     - ``workload`` (two frames back to back, FIGURE point_latency_cycles)

Pin contract and abstract
-------------------------

The pin contract and the abstract of release 1.1 were reviewed twice by a
reader who had the requirements, the specification, the integration notes
and the built views, and no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The router's wrong-way jogs at the pins were merged into obstructions
       across whole groups (Metal3 x 0.38 to 0.58 over all 20 depth pins),
       leaving 0.06 to 0.10 um2 of each pin free, under the least area of
       0.144 um2.
     - serious
     - Each group has an access band in which the block has no metal but its
       pins, and the block's router meets each pin at its inner end on its
       own track.
     - floorplan check on the routed layout (``pin access bands``) and its
       self-test with a wire in a band
   * - 18
     - ``scan_out[6]`` was obstructed over its whole area by the Via3 on its
       centre, so a chip router could not reach it.
     - serious
     - As for 17.
     - floorplan check on the LEF (``151 of 151 pins clear at the edge``)
   * - 19
     - The abstract left 0.73 to 0.99 mm2 of every signal layer open between
       the block's shapes, where the integration notes said the block was
       obstructed.
     - moderate
     - The abstract obstructs every layer that the block uses over the whole
       die except the access bands and the keep-out.
     - floorplan check on the LEF and its self-test with an obstruction in a
       band
   * - 20
     - The contract asked only for the block's corner on the chip's grid. The
       die is 4,248.83 Metal4 tracks wide and 3,065.81 Metal3 tracks high, so
       a mirrored block puts its pins off the grid.
     - minor
     - The block must be placed unturned (R0), as the specification and the
       integration notes now say.
     - none (a placement rule for the chip)
   * - 21
     - The abstract's cover obstructed 0.22 um strips along the keep-out's
       west and north edges on all six layers, 163 um2 a layer, where only
       Metal1 holds half a rail.
     - minor
     - The cover leaves the keep-out free on every layer but that Metal1 band.
     - floorplan check, with the keep-out taken from the layout's hard
       blockage

Design review of ECO 1
----------------------

The specification's section "Near pixels (release 1.2)", before any ECO
work, was read once by a reader who had only the requirements, that
section and the documents, RTL and sign-off configuration of release 1.1.
Rows E1 to E7 are its findings. The runs named here are runs of the patched
bench on the patched RTL (``make eco-sim``, and sign-off's ``bench`` check
of ``signoff/glasseye_ldc_near_range.toml``); all of them pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Status bit 6 was clocked from the register file's gated clock, which
       ticks only during register accesses. With ``min_range`` at 400, a
       range-0 pixel with no ring packet in the core pulses the event once,
       the gated flop sees no edge, and a later status read gives bit 6 = 0.
     - serious
     - ``min_range`` stays on the gated clock; the near event is registered
       in P0 with the other events, and bit 6 joins the status register on
       the free clock. The ECO takes each new flop's clock from the
       resynthesized netlist.
     - ``near_range``: its last frame is all near pixels with no ring
       traffic, then a status read; sign-off's ``equiv`` and ``make
       eco-own-checks`` (equivalence of the ECO netlist with the patched RTL)
   * - E2
     - The ECO configuration had no locked limits file of its own name, and
       sign-off's lock rule wants one.
     - serious
     - ``signoff/glasseye_ldc_near_range.limits.toml`` holds the same limits
       as the block's and the ECO configuration includes it; the ECO's own
       goals (cells added, removed, moved) stay in the configuration.
     - the ``lock`` check of both configurations in CI (``ci-signoff``,
       ``ci-eco-signoff``)
   * - E3
     - Compared against the live register in P0, a pixel accepted before a
       ``min_range`` write but held by back-pressure would be judged by the
       new value, and the ring-to-core crossing moves the write by several
       pixels: no rule at the ports held.
     - serious
     - The compare uses a working copy loaded with each ``sof``, as D is. The
       interface description ("Where requests meet") states which frame a
       write reaches and the cycles around a ``sof`` in which either frame
       may be first.
     - ``near_backpressure``: ``min_range`` written in mid-frame under random
       gaps and back-pressure on both outputs, every frame checked against
       the model
   * - E4
     - A compare at P1 would zero the point only at P2 or P4, and would flag
       pixels beyond the grid, whose P1 range is already 0.
     - minor
     - The compare is in P0 on the range word, merged into the interpolate
       and in-range flags.
     - ``near_edges`` (near ranges at column 320 and beyond, in line 240 and
       before the first ``sof``, which keep their 1.1 outcome and never set
       bit 6) and column 319 in ``near_range``; ``registers`` sweeps bit 6
       with column 320 of range 0
   * - E5
     - The size estimate and the frozen exceptions did not fit the method:
       the read multiplexer's cone changes in all 16 bits, an upsized old
       cell cannot legalize without moving, and new clock sinks may need new
       leaf buffers under the fanout limit of 8.
     - minor
     - Bounds on cells added, removed and moved from a trial ECO; the timing
       round restricted to new cells and inserted buffers; added clock
       buffers named as exceptions.
     - sign-off's ``frozen`` and ``goals`` checks of the ECO configuration;
       ``make eco-frozen-check`` holds the named exceptions to the layout
   * - E6
     - The nearest scan chain to a new flop could be the ``ring_clk`` chain.
     - minor
     - A new flop joins the nearest chain of its own clock, and the chain
       list is rewritten.
     - scan shift simulation through every chain of the ECO netlist
       (``make eco-own-checks``)
   * - E7
     - The 1.1 bench wrote 0x0E as an unlisted address. With the register
       there, that probe reads back 0xFFFF and later frames see every pixel
       as near.
     - minor
     - The patched bench probes 0x13 instead, and also 0x1E, 0x2E, 0x4E and
       0x8E, which must leave ``min_range`` alone.
     - every 1.1 run in the ECO configuration's bench, with ``min_range`` at
       0, against the 1.1 cases: the cases patch adds only the two near
       cases, and ``make eco-cases-check`` (in CI) sees the patched model
       write every 1.1 case byte for byte

Design review of ECO 2
----------------------

The specification's ECO 2 plan (the row-start gap, release 1.3) was read
once, before the ECO, by a reader who had only the requirements, the plan
and the documents, RTL and bench of release 1.2, and who worked every
trace by hand from the RTL. Rows R1 to R4 are its findings. The runs named
here are runs of the release 1.3 bench (``make rs-sim``, and sign-off's
``bench`` check of ``signoff/glasseye_ldc_row_start.toml``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Loading a row's first word only with its second word ready, whatever
       the drain's state, delays rows that are drained back to back: the
       second word's entry frees only when the previous row's word 157
       leaves it, and two splat reads of bank 1 just then make the new row
       start one edge late. This happens at every frame end and in every
       early ``sof`` backlog.
     - serious
     - The new condition applies only to an empty current-word register;
       a register that still holds the previous row's last word loads as
       in 1.2.
     - ``row_start_backlog``: a backlog drained back to back while bank 1
       is read for two edges at each phase around the row boundary, with
       the between-row check on; passes on 1.2 and 1.3
   * - R2
     - "Every pause lies before a row's first pixel" cannot hold: four or
       more consecutive splat reads of one bank delay a word anywhere in a
       row, at a row start (bank 2) or mid-row, in every release.
     - serious
     - The output rate rule holds while the splat engine leaves every bank
       free on at least one edge in four, stated in terms of the input
       stream (specification, "Drain"). The bench exempts a gap only after
       such a run, which it works out from the points it sends.
     - ``bank_hold``: holds of four edges and more on bank 2 at a row start
       and mid-row, where the exemption applies and nothing else pauses
   * - R3
     - The erratum's condition was wrong: two consecutive reads of bank 1
       at the row start are enough for the gap in 1.1 and 1.2, not three.
     - minor
     - The erratum says two (integration notes, "Release 1.3").
     - ``row_start_idle``: bank 1 held from one edge upwards at every start
       phase after an idle drain; fails on 1.2 from two edges and passes on
       1.3
   * - R4
     - The rule for busy rows fails at its boundary with no splat traffic:
       a row taken one edge after the previous row's word 157 enters the
       current-word register starts one edge late.
     - minor
     - The specification states the between-row rule with its margin at
       the ports: 34 edges from the acceptance of the releasing word to the
       previous row's last pixel, which keeps the lookahead's three edges
       of slack (31 are enough with no splat read at the boundary). The
       bench applies the between-row check to every row released with that
       margin.
     - the between-row check in every bench run, and ``row_margin``, which
       releases rows at offsets from 28 to 60 edges, with and without three
       reads of bank 0 at the boundary; it passes on 1.2 and 1.3

The release 1.3 bench also closes the part of E3 that the 1.2 bench left
open. ``min_range_sof`` steers a ``min_range`` write into every cycle of a
window around an accepted ``sof`` under back-pressure, and checks each frame
against the rule of the specification's "Configuration changes": a write
answered before the accepting edge reaches that frame, one whose command
word enters after the ``sof`` point is taken does not, and between the two
either value may be taken, but one value for the whole frame.

Design review of the power revision
-----------------------------------

The specification's power revision plan (release 2.0, "Clock gating") was
read before any RTL was written by three readers working separately, each
with only the requirements, the plan and the documents and RTL of release
1.3. Each worked its traces by hand from the RTL. Rows P1 to P9 are their
findings, fixed in the plan before the RTL. The port comparison is
``make lp-compare`` (every run of the 1.3 bench and of the wake-up bench on
the 1.3 and 2.0 RTL, every output and ready port on every edge) and
``make lp-compare-regress`` (the same over the seed regression). The
wake-up runs are those of the wake-up bench (``make lp-wakeup``), and the
per-unit assertions those of ``make lp-enables`` on the 1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The bank ports serve the sweep, the splat engine and the drain. Placed
       in the splat unit, they stop when line 239's ``eol`` token leaves S4,
       while the drain still reads and clears about 800 words, and the sweep
       after reset drives both ports with no token. Drain reads return stale
       words, clears are lost and the first frame after reset sees old
       entries.
     - serious
     - The bank ports stay on the root clock under their 1.3 leaf gates. No
       RAM clock pin or BIST clock pin sits below a unit gate.
     - the port comparison on every run; ``reset_closed`` and the frame end
       of ``idle`` with every other unit closed
   * - P2
     - With reset held from time zero a two-state simulation has no reset
       edge, so an asynchronously reset flop behind a closed gate never takes
       its reset value. The sweep then never starts.
     - serious
     - Every unit gate is open while the core is in reset, from the
       synchronized reset and from ``rst_n`` itself, as the 1.3
       configuration bank's gate is.
     - the 1.3 bench on the 2.0 RTL and netlists in sign-off (three random
       starts and all ones); ``reset_closed`` and ``reset_streaming``. Both
       benches lower ``rst_n`` 0.1 ns after time zero, so a reset held from
       time zero itself is not simulated; the synchronized reset that opens
       the gates is low from the first clock edge either way (reasoned)
   * - P3
     - The BIST group's only wake was a running BIST, but ``bist_running`` is
       the controller's own gated register, which leaves IDLE only on an
       edge. BIST could never start.
     - serious
     - The BIST unit's enable is the synchronized ``mbist_en`` or
       ``bist_running``.
     - ``bist`` and ``bist_inject`` of the 1.3 bench; ``bist_closed`` and
       ``bist_streaming``
   * - P4
     - ``sweep_done`` and ``window_ready`` change on the edge after the
       sweep's last busy edge. A sweep gated by its own busy flag closes one
       edge early, and ``depth_ready`` never rises after reset.
     - serious
     - The sweep stays on the free clock. A unit stays open for every
       registered pulse that follows its last busy edge.
     - every run after reset; the per-unit assertions
   * - P5
     - A grid write sets ``stale`` and clears ``columns_valid`` with no valid
       flag set, and the redirect, fetch, column load and prefetch that
       follow set none either. With the column engine woken by valid flags
       alone, the ``sof`` pixel leaves P0 one to six edges late.
     - serious
     - The column engine's enable is the OR of its own 1.3 load conditions,
       formed from registers on the free clock.
     - the port comparison on every case (each loads the grid first);
       ``closed_access`` (a grid write while idle)
   * - P6
     - A workload target of 32.0 mW cannot come from unit gating. The run is
       two frames back to back, about 95% streaming, and the BIST group, the
       sweep, the grid load and the drain's tail bound the saving at about
       2.8 mW.
     - serious
     - The target is 34.0 mW, derived in the census on 1.3 before the RTL
       (run record "Power on 1.3"). Idle power is the revision's main
       target.
     - sign-off's ``power_mw`` goal; the census
   * - P7
     - Gating the ring FIFO ends on valid words loses answers: an answer is
       popped in idle ring cycles, and the pointer synchronizers step on
       every ring edge.
     - serious
     - The ring side stays on the free ring clock. Only its packet decode
       could be gated, and release 2.0 leaves it free as well.
     - the port comparison on ``registers`` and ``closed_access``
   * - P8
     - The configuration bank loads ``grid_x``, ``grid_y`` and ``grid_z`` on
       ``grid_answer_valid``, which arrives after the request. A bank woken
       by requests alone misses the answer.
     - minor
     - The configuration bank keeps its 1.3 enable.
     - ``closed_access`` (a grid read-back while every unit is closed)
   * - P9
     - Not every register can be stable under a closed gate. The splat
       engine's stage registers shift bubbles on every edge, and its next
       word follows the read register while the drain reads.
     - minor
     - Equality with 1.3 is claimed at the ports. A closed gate must hold
       only the unit's control and valid registers and the data registers
       that are later read while valid.
     - the port comparison; the per-unit assertions in that form

Design review of release 2.1
----------------------------

The specification's plan for release 2.1 ("Release 2.1") was read by one
reader with only the requirements, the plan, and the 2.0 documents, patch
and clock tree script. The reader worked the root-fed leaf gate through
every mode and found it equal to the two gates in series: with
``scan_en`` on both test pins, (Eu or SE) and (El or SE) equals (Eu and El)
or SE. The reader also found the direction of the antenna rule right for a
check at the top. Rows S1 to S4 are the findings, fixed in the plan before
any run. The attempts and their figures are in the run record
"Clock skew of the power revision".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Level balancing tried first would spend the idle margin. 2.0 idles
       60 uW under its 5.0 mW limit, and balancing pads every shallow
       branch to P5's depth of two gates at about 5 uW a buffer (run E rose
       to 5.13 mW this way). With a stop rule on skew alone, a balanced
       tree could close skew over the idle limit before the attempts at
       the cause were made.
     - serious
     - Every attempt starts from 2.0 and is kept only if skew, idle power,
       workload power, the ports and every limit pass together. The
       root-fed leaf gate comes first and the cloned unit gate second.
       Level balancing is not one of the attempts at the cause.
     - the table of attempts in the run record, with all five figures on
       each
   * - S2
     - Skew judged at the clock tree stage misreads it. The tree builder
       held its 0.15 ns bound in run D while sign-off read 0.295 ns on the
       routed layout, a gap larger than the 75 ps to recover, and idle
       power is defined on the routed, extracted layout.
     - serious
     - Every attempt is judged on the routed layout by sign-off's
       ``clock_skew_ns`` (its ``clocks`` check alone) and by the idle power
       script.
     - the same table
   * - S3
     - Port cells fixed before placement would be lost. Port buffers are
       inserted at detailed placement, after scan stitching. A buffer fixed
       early on ``scan_out`` is removed with the tie net when stitching
       reconnects the port, one on ``scan_in`` is left unloaded, the port
       buffering adds its own buffer in front of a fixed cell, and the
       clock pins drive root buffers that exist only after the tree.
     - serious
     - The port cells are inserted where the flow inserts them, then set to
       the 1.1 master and place of the cell on the same port net, fixed and
       kept from resizing before repair and legalization. The clock pins
       are out of reach, and the route from pin to cell can still differ.
     - the antenna comparison (``make lp-antenna-compare``), with the count
       of pins that differ and of those worse for the top
   * - S4
     - The gating survivor (``|read_stage2`` in the drain's enable) can be
       neither killed nor proved by equivalence. The term is redundant
       only in reachable states, so no test kills it, and an equivalence
       check with matched registers finds the unreachable state in which
       it matters.
     - minor
     - Its invariant (a bank's ``read_stage2`` implies that bank's
       ``entry_reading`` or ``entry_waiting``) is asserted over every bench
       run and the seed regression, and the mutant is recorded as
       equivalent under it.
     - ``make lp-invariant`` and ``make lp-invariant-regress``; the mutant
       record "Release 2.1"

Design review of release 2.2
----------------------------

Release 2.2 adds spare cell groups to release 2.1 (specification, "Spare
cells"). Rows T1 to T5 are the findings on its plan, each fixed in the
specification and the layout steps. The figures of the runs and checks
named here are in the run record "Spare cells".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Spare flops held (dont_touch) from insertion on, like the other
       spare cells. The tree builder stops on a dont_touch flop, so the
       layout does not get past the clock tree stage.
     - serious
     - Gates, ties and tie nets are held at insertion. The flops are held
       only at the end of the clock tree stage, after the tree, its repair
       and the stitching.
     - the 2.2 layout, routed with all 28 spare flops clocked and held
       (run record "Spare cells")
   * - T2
     - Spare flops kept out of scan fail the flow's own checks in every
       form. A tied scan enable fails the scan enable tree check, a flop
       left out of the chains fails the floorplan check's chain list, and
       spares inserted after stitching are left out of the chains in the
       same way.
     - serious
     - The spares are inserted after global placement and before scan
       stitching. The spare flops take SE from ``scan_en`` and are stitched
       into the chains of ``clk`` like any register.
     - the floorplan and scan check on the 2.2 layout (0 misses); the scan
       shift simulation through all eight chains of the 2.2 layout (0
       misses)
   * - T3
     - Spare flops placed on the grid and clocked from whatever net lies
       near. 2.1 meets the skew goal by 5.4 ps and the idle limit by
       0.21 mW. Flops on the root clock are clocked all through the idle
       window, flops far from their net's sinks need branches of their own,
       flops near P5 or the fill make the latest branches later, and flops
       counted in the centroid move the unit gates.
     - serious
     - A flop hangs only on a gated net whose nearest sink lies within
       about 50 um of its group, never counting P5 or the fill, and it is
       left out of the centroid that places the unit gates.
     - sign-off's ``clock_skew_ns`` (0.2175 ns); the idle power script
       (4.760 mW); the clock arrivals of the spare flops, inside the other
       registers' spread (run record "Spare cells")
   * - T4
     - 40 to 45 groups cannot meet the 200 um rule. Even 45 groups spread
       evenly (9 by 5 tiles) leave points of the core 238.8 um from the
       nearest group centre.
     - serious
     - 11 by 7 tiles, 182.2 um from centre to corner, and one group in
       every tile that holds rows (69 groups), at the free sites nearest
       the centroid of the tile's rows.
     - the project's own distance check on the placed and routed 2.2
       layout (185.7 um at most; run record "Spare cells")
   * - T5
     - A spare flop below a leaf gate cannot serve a new register. The leaf
       gate opens only for the load of its own register group, so the flop
       can take no write decode of its own.
     - serious
     - Spare flops hang only on the nets of the unit gates and of the
       register file's own gate, where the group's mux2 forms the load
       enable.
     - the worked fixes (specification, "Spare cells"); the clock check of
       the spare report (28 flops on the six allowed gates, none below a
       leaf gate)

Design review of release 2.3
----------------------------

Release 2.3 adds ``fill_disable`` (bit 15 of register 0x02) to release 2.2
as a metal-only change (specification, "Spare cells", and integration
notes, "Release 2.3"). Rows U1 to U5 are the findings on its plan, each
fixed in the change's scripts and its sign-off configuration. The figures
are in the run record "Metal-only change: fill disable".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The frozen check given Metal1 to Metal5 and their vias as held
       layers. These are the masks that must not change, so every net with
       a new shape (the bit's nets, the fill cut, the reset branch, the
       read-back) fails the check, and a correct change cannot pass.
     - serious
     - ``layers`` lists only the masks that the change leaves alone, read
       from the routed change (TopMetal1, TopMetal2, TopVia1 and TopVia2:
       the change routes on Metal2 to Metal5 and lands on Metal1 through
       Via1). ``base_layers`` stays kept. The count of rerouted nets is an
       own goal (at most 18).
     - sign-off's ``frozen`` on the 2.3 layout; the list of GDS layers
       that differ from 2.2's
   * - U2
     - The change routed on the routed 2.2 database by the router's own
       incremental mode. The router also moves neighbours and clock
       trunks, which would change skew (2.5 ps in hand), hold
       (+0.037 ns), the wires behind the abstract's antenna figures and the
       timing views, none of which metal can then repair.
     - serious
     - The router runs in a scratch DEF where every other net is special
       wiring of its own shapes, routes the 18 changed nets alone, and
       their wires are encoded into the patched database, whose DEF must
       equal the spliced DEF byte for byte.
     - sign-off's ``clock_skew_ns`` (within 1 ps of 2.2's), the abstract
       compared byte for byte, the timing views compared arc by arc, and
       the hold figure
   * - U3
     - The fill cut at every load of the left neighbour's valid bit. Its
       register also drives the next flop's scan input, so the chain would
       pass through the new AND and read 0 while the spare flop holds 1.
       Equivalence and sign-off compare functional mode only.
     - serious
     - Only the fill cone's functional pins move behind the AND. The
       scan input stays on the register's output.
     - the scan shift simulation of the 2.3 netlist with 2.2's chain list,
       and the four-state run
   * - U4
     - No stated way for eqcheck to pair the spare flop
       ``spare_01_03_flop_0`` with ``u_registers.cfg_fill_disable``, whose
       name and hierarchy differ.
     - serious
     - The pairing was tried on a scratch database with the bit wired
       before the rest of the change: sign-off's ``equiv`` and ``rtl`` and
       eqcheck (registers free, as the project's job runs it) all passed
       with the spare under its own name, so no rename was needed.
     - eqcheck of the routed 2.3 netlist against the patched RTL; sign-off's
       ``equiv`` and ``rtl``
   * - U5
     - Smaller points: old nets that gain a load may pass the fanout
       limit of eight; the locked bench writes 0xFFFF and 0xA5A5 to 0x02
       and expects bit 15 to read 0; the threshold has no hold-mux select
       since 2.0; the spares carry dont_touch.
     - minor
     - The change script refuses a net over eight loads (the largest, the
       request data bit, has seven) and lists every net it changes. The
       2.3 bench keeps bit 15 clear in the runs compared with 2.2 and tests
       it in runs of its own. The mux select is the threshold gate's
       enable (write decode ORed with reset). dont_touch is cleared on what
       the script rewires and set again.
     - sign-off's electrical checks; the 2.3 bench; eqcheck; the change's
       connection list

Defects of release 2.3
----------------------

Four defects were found in the 2.3 RTL after its release, by reading it
against the specification and by directed runs. Release 2.4 mends each
where it arises, in one new netlist and layout (integration notes,
"Release 2.4"). Each row's test fails on the 2.3 RTL and passes on 2.4's.
The runs are in the run record "Release 2.4".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Every point that reached S3 held port B of its bank, whether it wrote
       or not, because the clear queue's ``busy`` and the port's B select
       came from the S3 bank select. With fx = 0 every point of a line
       lands on one word of bank 0 and only the first writes. After about
       32 points the bank's clear queue was full, the drain stopped reading
       that bank, and column 31 of the row being drained was offered about
       925 edges after column 30.
     - serious
     - ``busy`` and the port-B select come from the write request (the
       select and the compare's result). The specification's output rate
       counts port B writes, not accesses.
     - ``one_word_run`` (40 lines, every row checked on consecutive edges,
       no input stall)
   * - V2
     - The ring FIFOs cleared their words and written flags with the write
       side's asynchronous reset while the read side could take them
       straight into its registers. A ring reset on the edge that pops a
       request could write another register, or ``fx`` with other data; a
       core reset could hand the framer a part-cleared answer.
     - serious
     - The words take no reset and the written flags are gone: the read
       side's two-flop copy of the reset arrives no later than the cleared
       pointer can pass its three-stage synchronizer, so a word taken
       before the clear is whole. The crossing reason in every sign-off
       configuration says so. Each reset copy's scan bypass is a kit
       multiplexer of its own, so that case analysis holds it.
     - the reset crossing bench (``make rp-crossing``): ``request_fifo``
       and ``answer_fifo``, which let the reset reach part of the popped
       word first; sign-off's ``crossings``
   * - V3
     - The ray RAMs' address and write-data registers took the core reset.
       A reset that reached them before the enable registers on a grid
       write's edge wrote a cleared word at a cleared address, another
       entry that software had loaded.
     - serious
     - The address and data registers take no reset. A core reset can drop
       the access in progress, through its enables, and nothing else.
     - the reset crossing bench: ``ray_write``, which holds the enables
       past the edge and reads back every grid entry
   * - V4
     - The RTL's assertions were disabled only by the core reset, which
       ``scan_mode`` holds released. In an RTL simulation of scan shift the
       functional state runs free, and the window slots' assertion "release
       pointer passed its limit" fired within the first shift cycles.
     - minor
     - Every assertion of the RTL is off while ``scan_en`` (the clock
       gates' test enable) is high; the FIFO and framer take the test
       enable for it.
     - ``shift_assertions`` (700 cycles of shift with both clocks at 40 ns,
       assertions on)
