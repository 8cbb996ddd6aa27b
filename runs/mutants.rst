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
