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
