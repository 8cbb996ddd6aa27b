Mutants and coverage
====================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The bench must catch 26 and 14 of them. We ran the default
draw on the first passing bench, answered its reachable survivors with new
checks, and then ran the draws of seeds 2 and 3 the same way (``signoff run
--only coverage,mutants --seed N``, each with its own output folder).
Coverage of lines and branches passed its 90% bar on every run.

Answered survivors
------------------

=======  ===============================================  ===========================================
draw     mutant                                           check that now catches it
=======  ===============================================  ===========================================
default  request FIFO read pointer not cleared by a ring  ``ring_reset``: four more ring resets with
         reset (``async_fifo.sv``, read_clear)            reads queued; a replayed read shows in
                                                          ``grid_address``
default  drain ``freeing`` stuck at 0                     rectified-rate check in every run, and the
         (``drain_engine.sv``)                            ``bank_pressure`` run
seed 2   ``entry_address`` condition inverted, bank 1     ``bank_pressure`` (row 10, column 3)
seed 3   a grid write also raises the grid answer         ``registers``: ``grid_x`` and ``grid_y`` kept
                                                          after a ``grid_z`` write
=======  ===============================================  ===========================================

Survivors left, with the reason
-------------------------------

Each of these changes nothing that the specification lets the ports show.

=======  =========================================  ============================================
draw     mutant                                     reason
=======  =========================================  ============================================
default  bank port A read enable ignores halt and   no splat or drain read is issued during the
         sweep (``window_bank_port.sv``)            sweep; in halt only masked outputs change
default  clear queue ``queue_last`` never reset     an entry is read only while the count is
                                                    above zero, so it was written after reset
default  ``reg_request_data`` loaded on             the head entry is written at least three
         ``!request_pop`` (``ring_node.sv``)        edges before it can be popped
seed 2   halt and first-edge-in-reset mutants       halt lasts until a core reset, and a reset
         (#12, #90)                                 is held at least 100 ns
seed 2   core reset synchronizer one stage short    ``depth_ready`` rises one edge earlier,
                                                    still inside what the specification allows
seed 3   bank port A enabled in the port B BIST     the same operations on the idle port; the
         pass                                       RAM model and the BIST result do not show it
seed 3   a mutant that acts with ``scan_mode``      functional runs hold ``scan_mode`` low; the
         high only                                  scan shift simulation tests shift alone
seed 3   register requests spaced 2 cycles, not 6   ring packets arrive at least 6.9 core
                                                    cycles apart
=======  =========================================  ============================================

The window's skipped-read hazard of the design review (a point whose read
was skipped while the point ahead lost and the drain had just read the same
bank) occurs 298 times in the ``workload`` run and 62 to 96 times in each
other case run, counted with a probe that is not part of the bench. A copy
of the splat engine that takes the read register in exactly this case fails
9 of the 12 runs.

Near-range ECO (release 1.2)
----------------------------

Sign-off's ``coverage`` and ``mutants`` checks ran on the patched RTL and
the patched bench in the ECO configuration
(``signoff/glasseye_ldc_near_range.toml``): the default draw in the run that
CI makes (``--only lock,design,bench,coverage,mutants``), and the draws of
seeds 2 and 3 (``--only coverage,mutants --seed N``). Coverage was 100% of
lines and 98.9% of branches on each. The default draw caught 28 of 30 and
19 of 20; seed 2 caught 27 of 30 and 19 of 20; seed 3 caught 27 of 30 and
18 of 20. No mutant in any of the three draws fell in the release 1.2
logic; every survivor is in logic that 1.1 has too.

=======  =========================================  ============================================
draw     mutant                                     answer
=======  =========================================  ============================================
default  bank port A read enable ignores halt and   as in 1.1 (table above)
         sweep (#1), ``queue_last`` never reset
         (#14), ``reg_request_data`` on
         ``!request_pop`` (#103)
seed 2   bank port A read enable (#6), reciprocal   as in 1.1: the bank port and halt rows and
         and drain ignore halt (#12, #90), core     the core reset synchronizer row
         reset synchronizer stage 1 stuck at 1
         (#20)
seed 3   bank port A enabled in the port B BIST     as in 1.1: the BIST pass, ``scan_mode`` and
         pass (#6), reset copy's ``scan_mode``      request spacing rows
         bypass (#17), request spacing (#92)
seed 3   ``sweep_done`` never reset (#90)           new check, see below
seed 3   ``halt_held`` never reset (#24)            unanswered, reason below
=======  =========================================  ============================================

``sweep_done`` is high for one cycle, two edges before ``depth_ready`` rises
at the end of the post-reset sweep. A core reset in that cycle left it high
in the mutant, and ``depth_ready`` then rose 4 edges after the release
instead of 244. The patched bench's ``core_reset`` run now starts with a
core reset in each of the last four cycles of the sweep and requires the
same 244 edges after each release. With the mutant written into a copy of
``window_sweep.sv`` that run fails ("a core reset 3 edges before the
sweep's end: depth_ready rose 4 edges after release, not 244"); on the
patched RTL it passes.

``halt_held`` is high only after BIST. Kept over a core reset, it blocks
the sweep's first write on both ports of every bank, so words 0 and 240
keep BIST's last background, 0x5555_5555. Both entries of that word have
their valid bit (15) at 0, as the sweep's zeros do, and the splat engine
and the drain read the Z of a valid entry only, so no output shows it. This
is by reasoning; no run was made with the mutant.

Row-start ECO (release 1.3)
---------------------------

Sign-off's ``coverage`` and ``mutants`` checks ran on the 1.3 RTL and bench
in the configuration ``signoff/glasseye_ldc_row_start.toml`` at commit
697c881, each with its own output folder: the default draw in the run that
CI makes (``--only lock,design,bench,coverage,mutants``) and the draws of
seeds 2 and 3 (``--only coverage,mutants --seed N``). Every run passed both
bars, and coverage passed its 90% bar on each. No survivor lies in the
logic that the ECO added (``second_word_due`` and its term in the load
condition); seed 2's #90 mutates the ``!halt`` term of 1.2 that stands in
the same statement.

=======  =========================================  ============================================
draw     mutant                                     answer
=======  =========================================  ============================================
default  bank port A read enable ignores halt and   as in 1.1 (table above); the same three
         sweep (#1), ``queue_last`` never reset     survivors as the 1.2 default draw
         (#14), ``reg_request_data`` on
         ``!request_pop`` (#103)
seed 2   bank port A read enable (#7), reciprocal   as in 1.1: the bank port, halt and core
         and drain load ignore halt (#12, #90),     reset synchronizer rows
         core reset synchronizer stage 1 stuck at
         1 (#20)
seed 3   bank port A enabled in the port B BIST     as in 1.1: the BIST pass, ``scan_mode`` and
         pass (#6), reset copy's ``scan_mode``      request spacing rows
         bypass (#17), request wait bit (#93)
seed 3   ``halt_held`` never reset (#24)            as in 1.2, by reasoning (section above)
seed 3   ``sweep_done`` never reset (#90)           by reasoning, see below
=======  =========================================  ============================================

Sign-off mutates the synthesized netlist, so "never reset" takes the
reset pin off ``sweep_done``'s flop, which goes on loading its D input
during the reset. The sweep's own registers are reset, so D is 0 and the
flop is cleared on the first clock edge of any reset. A core reset must be
held for at least 100 ns (interface description, "Resets alone"), which spans
eleven ``clk`` edges, so no reset within the specification shows the
mutant. The check that the 1.2 section describes was seen to fail on a
mutant written into the RTL, which holds ``sweep_done`` through the reset;
it does not catch sign-off's version. We ran the near-range configuration's
seed-3 draw again on this machine at commit 697c881, and there too #90
survives, so the 1.2 bench never caught sign-off's mutant; the 1.2 section's
claim holds for the hand-written mutant only.

Release 2.0
-----------

The 2.0 configuration's default draw, on the gated RTL with the 1.3 bench
and the wake-up bench, caught 27 of 30 over all modules and 18 of 20 in
control logic (``make signoff`` from a clean clone, run record "Release 2.0"). Four survivors are in logic that 1.3 has as
well: bank port A's read enable ignoring halt and the sweep (#1), a clear
queue's head bit stuck in the row-done tag (#17), ``p0_close`` stuck at 0 in
``item_sof`` (#32) and the skid register's halt branch (#102). The first
matches the 1.1 row above; the other three were not investigated for this
release, since the revision did not touch their logic. One is in the
gating logic:

- #91, ``|read_stage2`` stuck at 0 in the drain's ``busy``, which opens the
  drain's unit gate. A bank's ``read_stage2`` is set two edges after that
  bank's read issue. The issue edge sets ``entry_reading``, which clears only
  on ``read_stage3``, one edge after ``read_stage2``, or on a new load, which
  sets ``entry_waiting``. Whenever ``read_stage2`` is set, ``entry_reading``
  or ``entry_waiting`` of the same bank is set too, so ``busy`` is the same
  with or without the term and no run can show the mutant. The term stays,
  since the enable is written as the OR of every flag of the unit; the
  answer is this reasoning, not a test.

Release 2.1
-----------

We ran sign-off's ``coverage`` and ``mutants`` checks in the 2.0
configuration (``signoff/glasseye_ldc_low_power.toml``) on the sources of
commit 1840892, with the 2.0 RTL as ``make lp-sources`` had built it: the
default draw and the draws of seeds 2 and 3 (``signoff run --only
coverage,mutants [--seed N]``, each with its own output folder, the
default draw at 4 jobs and the others at 2). The
working tree added only the drain checkers below and their make file,
which sign-off does not read, so the benches were those of 2.0. Every draw
passed both bars, and coverage was 100% of lines and 98.7% of branches on
each.

=======  ==========  ==========  ==========================================
draw     all         control     survivors
=======  ==========  ==========  ==========================================
default  27 of 30    18 of 20    #1, #17, #32 (all), #91, #102 (control)
seed 2   26 of 30    18 of 20    #7, #12, #21, #24 (all), #90, #103
                                 (control)
seed 3   27 of 30    18 of 20    #16, #26, #30 (all), #90, #108 (control)
=======  ==========  ==========  ==========================================

By reasoning, no survivor of the three draws can be shown at the ports by
an input that the specification allows, so we added no test to the wake-up
bench and did not draw again. Each has the reason below. To confirm the
default draw's five, we built sign-off's mutant benches again with the port
trace of the port comparison bound into the block, and ran every entry of
both benches on each mutant and on the unmutated RTL. For all five, every
clk and ring_clk edge of all 20 runs gave the same port values as the
unmutated RTL.

Default draw
~~~~~~~~~~~~

=======  =========================================  ============================================
mutant   place and change                           why no run shows it
=======  =========================================  ============================================
#1       ``window_bank_port.sv``, bank 0:           ``a_read_q`` drives only ``a_read_enable``
         ``a_read_next`` ignores halt and the       and ``read_pending``, both masked by
         sweep                                      ``!halt``. The splat engine and the drain
                                                    stop on ``halt_held``, one edge after
                                                    ``halt``, so a read is requested only in
                                                    the first cycle of halt, and halt lasts
                                                    until a core reset clears both registers.
                                                    No word is taken, and no read requested,
                                                    before the sweep ends.
#17      ``drain_clear_queue.sv``, bank 2:          The tag is used only with ``row_done``. A
         ``queue_head[0]`` stuck at 1 in the        row puts exactly 40 words into each bank's
         select of ``row_done_tag``                 queue, and the queue starts at entry 0
                                                    after a reset, so a row's last clear is
                                                    always in entry 3, whose bit 0 is 1
                                                    already.
#32      ``pixel_input.sv``: ``item_sof`` ignores   Sof and close travel together to P4 and
         ``p0_close``                               the projector. The point output takes no
                                                    close token, the splat engine counts a
                                                    close token as a marker anyway, and its
                                                    ``release_sof`` is ``token_sof &&
                                                    !token_close``.
#91      ``drain_engine.sv``: ``|read_stage2``      Redundant under the first drain invariant
         stuck at 0 in ``busy``                     (below).
#102     ``point_output.sv``: the halt branch       ``point_valid`` is cleared on halt either
         sets ``skid_valid``                        way, every stage before P5 clears its valid
                                                    flags on halt, and halt lasts until a core
                                                    reset, which clears ``skid_valid``. Only
                                                    ``advance`` and the point unit's busy
                                                    change, which keeps the point gate open
                                                    during BIST.
=======  =========================================  ============================================

Seeds 2 and 3
~~~~~~~~~~~~~

=======  =========================================  ============================================
mutant   place and change                           why no run shows it
=======  =========================================  ============================================
2: #7    bank 3's ``a_read_next`` ignores halt      as #1 of the default draw
         and the sweep
2: #12   reciprocal stage 4 valid ignores halt      the next stage clears its valid on halt,
                                                    which lasts until a core reset (the 1.1
                                                    halt row)
2: #21   core reset synchronizer, stage 1 stuck     as in 1.1: the core reset releases one edge
         at 1                                       earlier, inside what the specification
                                                    allows
2: #24   ``core_in_reset`` inverted                 every unit gate stays open outside reset,
                                                    as the ungated 1.3 logic runs. Sign-off
                                                    starts a mutant run from all ones, so each
                                                    core reset is an edge and the flops clear
                                                    without a clock.
2: #90   the drain's ``load_current`` ignores       the fill takes no entry under
         halt                                       ``halt_held`` and ``rect_valid`` falls with
                                                    halt, which lasts until a core reset
2: #103  ``|entry_waiting`` stuck at 0 in the       redundant under the second drain invariant
         drain's ``busy``                           (below)
3: #16   reset copy's ``scan_mode`` bypass          acts with ``scan_mode`` high only, as in
                                                    1.1
3: #26   ``halt_held`` never reset                  it loads ``halt``, which the reset clears,
                                                    on the first clk edge of a core reset, and
                                                    a core reset spans at least eleven edges
                                                    (as ``sweep_done`` in 1.3)
3: #30   bank port A enabled in the port B BIST     as in 1.1
         pass
3: #90   ``sweep_done`` never reset                 as in 1.3
3: #108  ``fetch_data`` never reset                 its input is ``fetch_access & ~redirect``,
                                                    which the reset clears, so it clears on
                                                    the first edge of a core reset, as #26
=======  =========================================  ============================================

The port traces of the seed draws' eleven survivors agree with the
unmutated RTL on all 20 runs, except for #21 of seed 2. There 19 runs
differ because ``depth_ready`` rises one edge earlier after each core
reset (edge 259 instead of 260 after power-on in the ``idle`` run), and
every run still passes.

Drain invariants
~~~~~~~~~~~~~~~~

The drain's unit gate opens on ``drain_busy``, the OR of ``row_valid``,
the engine's ``busy``, the fill's busy and the clear queues. Two terms of
the engine's ``busy`` are covered by others in every state that a reset
leads to, which is why #91 and #103 survive:

- A bank's ``read_stage2`` implies its ``entry_reading`` or
  ``entry_waiting``, as the 2.0 section argues.
- Outside halt, a waiting entry implies ``alloc_active`` or a center pixel
  in the fill. Once a row is allocated, only its last four words can still
  wait, and the fill then holds a pixel of the same row as its center. The
  center leaves only with the pixel after it or as the row's last column,
  so it stays until the waiting word has been read. Halt clears the center
  and lasts until a core reset.

Both are checked by modules bound into ``drain_engine`` and
``window_unit`` (``rev/low_power/tb/drain_invariant.sv``). The first is
sampled on the drain's own clock, on whose edges alone its registers
change, and the second on the free clock, so that edges with the gate
closed count too. ``make lp-invariant`` builds the 2.0 bench and the
wake-up bench with both bound and runs every entry of each,
``make lp-invariant-regress`` runs the seed regression's randomized runs
of the 2.0 bench over 300 seeds, and ``make lp-invariant-selftest`` shows
each checker failing on a bad input and passing on the 2.0 RTL.

======================================  =========  =============  =============
count                                   2.0 bench  wake-up bench  regression
======================================  =========  =============  =============
runs, all passed                        12         8              3,000
drain clock edges                       2,367,982  1,426,924      not counted
bank edges with ``read_stage2``         830,133    675,899        not counted
covered by ``entry_reading``            830,133    675,899
covered by ``entry_waiting`` alone      0          0
free clock edges with an entry waiting  914,593    760,159        not counted
covered by ``alloc_active``             909,296    755,833
covered by the fill's center alone      5,297      4,326
under halt alone                        0          0
covered by neither                      0          0              no run failed
======================================  =========  =============  =============

The regression is the seed regression's ten randomized runs of the 2.0
bench over seeds 1 to 300, at 3 workers in 1,599 s. Its runs write no
counts, and a run would fail on the checkers' ERROR lines.

The self-test gives the first checker a copy of ``drain_engine.sv`` whose
entries stop reading on ``read_stage1``, an edge early. Its idle run of
the wake-up bench fails on the checker's message one edge before the
design's own assertion fires. The second checker is given a copy of
itself that does not accept the fill's center, and fails on bank 3
waiting alone at row ends. This shows that the center is what covers the
last words of a row, as argued. With the checkers as written, the same
run passes.

Bound checkers
~~~~~~~~~~~~~~

We also wrote checks of the four internal rules behind the default draw's
survivors (no port A read registered under halt, the row-done tag equal to
the head entry's tag on every edge, no close token with sof, no skid entry
after halt), bound into ``window_bank_port``, ``drain_clear_queue``,
``pixel_input`` and ``point_output`` from the wake-up bench. They passed
every wake-up run on the 2.0 RTL, but a draw with them (the default draw,
``--only coverage,mutants``) left the same five survivors: sign-off
simulates each mutant in one flattened module, ``glasseye_ldc``, so a
checker bound into a submodule is not built into the mutant runs. The
checkers were taken out again. These survivors therefore stay without a
test that kills them in sign-off's draw, which the plan of release 2.1
asked for. They are answered by the reasons and port traces above.

Not run
~~~~~~~

- No test was added to the wake-up bench and the draws were not run
  again, because by reasoning no survivor could be shown at the ports. The
  reasons above are reasoning backed by the port traces, with no formal
  proof. The port traces cover the benches' own runs and not every input
  that the specification allows.
- The invariants are checked on the runs above only. The regression covers
  the 2.0 bench, not the wake-up bench's seeds.

Release 2.2
-----------

Release 2.2 has the RTL of 2.1, the 2.0 RTL as ``make lp-sources`` builds
it, so sign-off's three draws are those of 2.1 and were not run again. Their
figures stand, and sign-off still counts all sixteen survivors as
survivors. For this release we went back over the survivors that 2.1
answered by reasoning and asked of each reason whether it is a rule of the
RTL that holds in every state a reset leads to. Where it is, the rule is
now a checker bound into the module where it lives, beside the two drain
invariants of 2.1.

The sentence of the 2.1 section that no survivor can be shown at the ports
by an input that the specification allows is reasoning. It rests on the
reasons in the 2.1 tables and on the port traces of the benches' 20 runs,
and no proof covers every allowed input. This section narrows it: eleven
survivors are equivalent under an invariant that held on every run below,
and five stay survivors. For the eleven, the invariant is checked by
simulation and the step from it to the equivalence is by reasoning from the
RTL.

Invariants
~~~~~~~~~~

===  ============================================================  =====================  ===========
no.  rule                                                          bound into             sampled on
===  ============================================================  =====================  ===========
1    a bank's ``read_stage2`` implies its ``entry_reading`` or     ``drain_engine``       drain clock
     ``entry_waiting``
2    outside halt, a waiting entry implies ``alloc_active`` or a   ``window_unit``        free clock
     center pixel in the fill
3    a row's last clear leaves its clear queue from entry 3        ``drain_clear_queue``  drain clock
4    no port A read is requested during the sweep, and under halt  ``window_bank_port``   free clock
     only in its first cycle
5    halt never falls between two core resets                      ``glasseye_ldc``       free clock
6    from the second edge of halt on, the point unit holds         ``point_path``         free clock
     nothing (``point_busy`` low)
7    a core reset ends exactly two clk edges after ``rst_n`` is    ``glasseye_ldc``       free clock
     released, and at those edges ``traffic_halt`` and the inputs
     of ``sweep_done`` and ``fetch_data`` are low
===  ============================================================  =====================  ===========

Invariants 1 and 2 are those of the 2.1 section. The others come from the
RTL as follows:

- 3: A row is 160 words that cycle through the four banks, so each clear
  queue takes exactly 40 words of a row and clears them in order. A queue
  starts at entry 0 after a reset, and a halt, which stops the clears,
  lasts until a core reset, so a row's 40th clear is always in entry 3.
- 4: The splat engine and the drain stop on ``halt_held``, one edge after
  ``halt``, so a request can still come in the first cycle of halt. No
  pixel is taken before ``window_ready``, which rises after the sweep, so
  neither has work during the sweep.
- 5: ``traffic_halt`` rises when BIST starts, and the BIST controller
  leaves its DONE state only through a core reset.
- 6: Every stage from P0 to P5, the converter, the projector and the
  reciprocal clear their valid flags on halt, and with no valid flag no
  stage loads again.
- 7: The core reset synchronizer releases on the second clk edge after the
  pin, whatever the length of the pin's pulse, with ``scan_mode`` low. The
  three inputs are functions of reset registers alone, so that part holds
  by construction, and the two edges are what carries weight.

The checkers are in ``rev/low_power/tb/survivor_invariant.sv``. Rules 3
and 4 are checked in each of the four banks. Rule 3 is sampled on the
drain's clock, on whose edges alone ``row_done`` loads, and rules 4 to 7
on the free clock, so that edges with a unit gate closed count too. That
matters for #102, whose mutant keeps the point gate open. The
point clock edges under halt, where the halt branch of the point output
runs, are counted apart. ``make lp-invariant``, ``make
lp-invariant-regress`` and ``make lp-invariant-selftest`` now build and
check all seven invariants.

=================================================  ==========  =============  ===========
count                                              2.0 bench   wake-up bench  regression
=================================================  ==========  =============  ===========
runs, all passed                                   12          8              3,000
1: bank edges with ``read_stage2``                 830,133     675,899        not counted
1: covered by ``entry_waiting`` alone, by neither  0, 0        0, 0
2: free clock edges with an entry waiting          914,593     760,159
2: covered by the fill's center alone              5,297       4,326
2: covered by neither                              0           0
3: drain clock edges, four queues                  9,471,928   5,707,696
3: last clears of a row                            20,748      16,892
3: edges where the odd entry holds another tag     55,987      51,231
3: last clears outside entry 3                     0           0
4: free clock edges in the sweep, four ports       40,360      15,360
4: free clock edges under halt, four ports         164,580     164,508
4: requests in the first cycle of halt             0           1
4: requests in the sweep or later in halt          0           0
5: halts                                           2           2
5: falls between two core resets                   0           0
6: edges after the first edge of halt              41,143      41,125
6: halts begun with the point unit busy            1           1
6: halts begun with a skid entry                   0           0
6: point clock edges under halt                    1           1
6: edges with the point unit busy                  0           0
7: core resets                                     43          16
7: clk edges after the pin's release               86          32
7: faults                                          0           0              no run failed
=================================================  ==========  =============  ===========

"Another tag" counts the edges where a select with bit 0 forced high, as
in #17, would give ``row_done_tag`` another value than the RTL's. Every one
of them is without ``row_done``. The regression is the seed regression's
ten randomized runs of the 2.0 bench over seeds 1 to 300, at 4 workers in
1,247 s, with all seven checkers built in.

A first regression with invariant 7 checked at every clk edge of a reset
failed 40 runs on the first edge after power-on, and we stopped it. There
``traffic_halt`` still held its random start value, because in simulation
an asynchronous reset that is low from time zero acts only when the flop's
clock runs. The checker now looks at the two edges after the pin's release
alone, which are the edges that the argument needs.

The self-test makes every checker fail a run of the wake-up bench on its
own message and then passes that run on the 2.0 RTL:

==============================================  ===============  ========================================
bad input                                       run              result
==============================================  ===============  ========================================
clear queue that starts at entry 1 (head and    ``idle``         last clears in entry 0, the bench passes
tail)
copy of the checkers that also refuses a        ``bist_closed``  the one such request of the run, the
request in the first cycle of halt                               bench passes
BIST controller that returns to IDLE and drops  ``bist_closed``  halt falls, then the bench fails
halt when it is done
point output with mutant #102 (the halt branch  ``bist_closed``  20,563 edges with a skid entry under
sets ``skid_valid``)                                             halt, the bench passes
reset synchronizer that releases one edge       ``idle``         one edge at the power-on reset, the
after the pin, as seed 2's #21                                   bench passes
sweep whose count resets to 239                 ``idle``         ``sweep_done``'s input high at both
                                                                 edges, then the bench fails
==============================================  ===============  ========================================

No small change of the RTL makes the splat engine or the drain request a
read after the first cycle of halt: a drain that issues under halt has no
waiting entry at the halt of either BIST run. Rule 4 is therefore shown to
fail with a bad copy of the checker, as rule 2 was in 2.1.

Survivors
~~~~~~~~~

=======  ================================================  ==========================================
draw     mutant                                            record
=======  ================================================  ==========================================
default  #1, bank 0's ``a_read_next`` ignores halt and     equivalent under invariants 4 and 5
         the sweep
default  #17, ``queue_head[0]`` stuck at 1 in the select   equivalent under invariant 3
         of ``row_done_tag``
default  #32, ``item_sof`` ignores ``p0_close``            survivor, no invariant (below)
default  #91, ``|read_stage2`` stuck at 0 in ``busy``      equivalent under invariant 1
default  #102, the halt branch sets ``skid_valid``         equivalent under invariants 5 and 6
seed 2   #7, bank 3's ``a_read_next`` as #1                equivalent under invariants 4 and 5
seed 2   #12, reciprocal stage 4 valid ignores halt        equivalent under invariants 5 and 6
seed 2   #21, core reset synchronizer stage 1 stuck at 1   survivor, shown at the ports (below)
seed 2   #24, ``core_in_reset`` inverted                   survivor, no invariant (below)
seed 2   #90, the drain's ``load_current`` ignores halt    equivalent under invariant 5
seed 2   #103, ``|entry_waiting`` stuck at 0 in ``busy``   equivalent under invariant 2
seed 3   #16, reset copy's ``scan_mode`` bypass            survivor, no invariant (below)
seed 3   #26, ``halt_held`` never reset                    equivalent under invariant 7
seed 3   #30, bank port A enabled in the port B BIST pass  survivor, no invariant (below)
seed 3   #90, ``sweep_done`` never reset                   equivalent under invariant 7
seed 3   #108, ``fetch_data`` never reset                  equivalent under invariant 7
=======  ================================================  ==========================================

From the invariants to the equivalences, by reasoning:

- #1 and #7: The mutant's ``a_read_q`` differs from the RTL's only after
  an edge with a request under halt or in the sweep. By invariant 4 that
  edge is in the first cycle of halt, and by invariant 5 halt then stays
  high until the core reset that clears ``a_read_q``. The register is read
  only through ``a_read_enable`` and ``read_pending``, both masked by
  ``!halt``.
- #17: ``row_done_tag`` is read only with ``row_done``, which follows the
  clear of a row's last word. By invariant 3 that clear is from entry 3,
  whose select has bit 0 set already.
- #102: The mutant's ``skid_valid`` differs from the RTL's from the first
  point clock edge of halt, if the unit was busy, to the next core reset
  (invariant 5). By
  invariant 6 nothing else in the point unit is valid in that time, so a
  low ``advance`` and a full skid entry decide nothing: no stage loads and
  ``point_valid`` stays low. Only ``point_busy`` differs, and it drives the
  point gate alone. The self-test above shows the bound checker failing on
  this mutant while the bench passes.
- #12: Stage 3 is cleared on the first edge of halt, so the mutant's stage
  4 holds a valid for one cycle at most. Stage 5 takes it only outside
  halt, so that valid and the data that stage 5 loads with it reach no
  output before the core reset that ends the halt (invariants 5 and 6).
- #90 of seed 2: Under ``halt_held`` the fill takes no entry, so the
  mutant can load the drain's head word once more. Reads, clears and row
  takes are masked by halt in the drain, the fill emits nothing and
  ``rect_valid`` falls with halt, so the changed drain state stays inside
  until the core reset that ends the halt (invariant 5) clears it.
- #26, #90 of seed 3 and #108: Sign-off's mutant takes the reset pin off
  the flop, which is on the free clock and goes on loading its D input.
  By invariant 7 every core reset ends with two clk edges at which that
  input is low, so the flop is cleared when the reset ends, with any pulse
  on ``rst_n``. This replaces the 100 ns argument of the 1.3 and 2.1
  sections, which rested on the reset length that the specification
  asks for. Before those edges, the stale value reaches only registers that
  are held in reset.

The five left, with what was run:

- #32: The rule named for it in 2.1, that no close token carries sof, is
  false inside P0. ``p0_close`` and ``p0_sof`` load together from the same
  early sof pixel, so every close token has ``p0_sof`` set and the mutant
  sends sof with each one. The 2.1 checker tested ``item_sof`` with
  ``item_close``, which the unmutated RTL keeps apart by construction. What
  hides the mutant is wiring: every reader of the sof bit also reads close.
  The point output takes no close token, the splat engine's marker ORs sof
  with close, its ``release_sof`` is ``token_sof && !token_close`` and its
  row limit looks at close first. This is a property of the logic, not of
  its state, so no checker was written. It is by reasoning, with the 2.1
  port traces (all 20 runs the same as the unmutated RTL) as the only run.
- #21 of seed 2: ``depth_ready`` rises one edge earlier after each core
  reset, which 19 of the 2.1 port traces show. The function stays inside
  the specification and every run passes. Invariant 7 fails on this
  change, which the self-test uses.
- #24 of seed 2: the reason rests on the unit gates being open outside
  reset, as in the ungated 1.3 logic, and on sign-off starting each run
  from all ones. Neither is a rule of the RTL's state. 2.1 port traces only.
- #16 of seed 3: acts with ``scan_mode`` high only, which the functional
  runs never set (as in 1.1). 2.1 port traces only.
- #30 of seed 3: the idle port A repeats the operations of port B during
  the BIST's port B pass, which the RAM model and the BIST result do not
  show (as in 1.1). That is a property of the RAM, not a state rule. 2.1
  port traces only.

Sign-off
~~~~~~~~

The checkers are not in the design file that sign-off reads, and sign-off
simulates each mutant in one flattened module, ``glasseye_ldc``, so they
kill no mutant in its draws, as the 2.1 section found. Sign-off's figures
and its list of survivors are those of 2.1. The invariants answer the
survivors in this record only.

Not run
~~~~~~~

- The draws were not run again, since the RTL is 2.1's.
- Halt occurs twice in each bench, in its two BIST runs. No halt begins
  with a skid entry, so the case of #102 with a full skid entry at halt is
  not reached, and the point output's halt branch runs on one point clock
  edge in each bench. A request in the first cycle of halt occurs once, in
  the wake-up bench.
- The seed regression covers the 2.0 bench's randomized runs, not the
  wake-up bench's seeds, and its runs write no counts.
- The invariants are checked by simulation on the runs above, with no
  formal proof, and the steps from the invariants to the equivalences and
  the reasons for #32 are by reasoning.

Release 2.3
-----------

Release 2.3 is the 2.1 RTL with ``fill_disable`` added (integration notes,
"Release 2.3"), so sign-off's draws run on the patched RTL and number their
mutants afresh. The default draw and the draw of seed 2 ran on 2026-12-23
in the working tree on the sources of commit cd40569; seed 3 was not run.

========  =================  ===============  ==========================================
draw      all                control          survivors
========  =================  ===============  ==========================================
default   27 of 30 (90.0%)   18 of 20 (90%)   #1, #17, #32; control #91, #102
seed 2    26 of 30 (86.7%)   18 of 20 (90%)   #7, #12, #21, #24; control #90, #103
========  =================  ===============  ==========================================

The default draw's survivors are those of 2.1 by place and change. Of seed
2's, #7 (a bank port's ``!halt && !sweep_active`` stuck at 1) and #12
(``~halt`` stuck at 1 in a reciprocal stage) are of the kind that
invariants 4 and 6 of the 2.2 section answer, #21 and #24 are the reset
survivors of 2.1's seed 2 draw, and #90 and #103 are drain terms of the
kind of #91. These answers are by reasoning from the 2.2 section. The
invariant checkers were not run on the 2.3 RTL.

Neither draw put a mutant into the new lines (the register, its write,
its read-back and the fill term). Their mutations were therefore made by
hand, each on a copy of the patched RTL, and run on the new tests
(``fill_disable``, ``fill_disable_register``, ``fill_disable_switch``) in
the simulator:

================================  ============================================
mutation                          failed in
================================  ============================================
reset value 1                     ``fill_disable_register``
write enable stuck at 0           all three
data from bit 14 instead of 15    all three
read-back of 0 in bit 15          all three
fill term left out                all three
reset assignment left out         ``fill_disable_register``
================================  ============================================

The hand mutants are not in sign-off's figures.

Release 2.4
-----------

Release 2.4 is the 2.3 RTL with the four repairs (design review, "Defects
of release 2.3"), so the draws number their mutants afresh. Only the
default draw was run; seeds 2 and 3 were not.

Before the 2.4 bench's last two tests, sign-off's default draw (run on
2026-12-24 in the working tree on the sources of commit aabea85 with the
bench of e1f49d7) caught 25 of 30 (83.3%, under the bar of 85%) and 18 of
20 in control logic. The survivors:

======  ============================================================  =============================================
#       mutant                                                        answer
======  ============================================================  =============================================
1       a bank port's ``!halt && !sweep_active`` stuck at 1 in        2.1's survivor; no splat or drain read is
        ``a_read_next``                                               asked during a sweep, and reads in a halt
                                                                      reach no RAM
8       the answer FIFO's ``push`` stuck at 1 as the condition of     shows only when the FIFO is full, when the
        its word write                                                slot written is the oldest unread word; one
                                                                      access at a time never fills it, so
                                                                      equivalent by reasoning
17      a clear queue's ``queue_head[0]`` stuck at 1 in the index     every row puts 40 words into each bank's
        of ``row_done_tag``                                           queue of four, so a row's last clear leaves
                                                                      from entry 3, which the mutant reads too;
                                                                      equivalent by reasoning
21      ``rst_n`` stuck at 1 at input A1 of the core reset copy's     killed by ``scan_reset_bypass``
        scan bypass
32      ``p0_close`` stuck at 0 in ``item_sof``                       2.1's survivor
91      a drain term of ``busy`` (control)                            2.1's survivor, answered by invariant in
                                                                      the 2.2 section
102     a constant of ``point_output``'s halt branch (control)        2.1's survivor
======  ============================================================  =============================================

Two tests were added to answer them. ``scan_reset_bypass`` holds a write
and a read in the core reset with ``scan_mode`` high, where the bypass
must take the reset at once, and checks that neither is carried out, and
the same for the ring reset; it fails on #21 in every seed tried, and on
the same fault in either copy alone. ``clear_backlog`` holds a bank's port
B with writes across row boundaries, so that the clears of two rows queue
together (seen with a probe in a local build: 48 such pops); it cannot
fail on #17, for the reason above, but it fails on the live variant
``queue_tag[queue_head + 1]``, which the bench passed before, through the
RTL assertion "row tag reused before its clears were written" and, with
assertions off, the watchdog.

With both tests in the bench, ``make signoff`` on a clean clone of 9ab4d77
ran the same draw: 26 of 30 (86.7%) and 18 of 20 in control logic (90%),
both over their bars. The survivors are #1, #8, #17 and #32, and #91 and
#102 in control logic, with the answers in the table above. #8 and #17 are
equivalent by reasoning; neither was proved.
