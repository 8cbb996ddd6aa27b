Seed regression
===============

The bench draws its back-pressure, gaps, ring phase and stalls from the
seed, and sign-off runs each randomized run with one seed only. ``make
regress`` (``scripts/regress.py``) runs every run of each release's bench
that takes the seed over a range of seeds, each release's bench on its own
RTL: the 1.1 bench on ``rtl/``, the 1.2 bench on the near-range sources and
the 1.3 bench on the row-start sources, all in Verilator as sign-off runs
them. A run passes on exit 0 with ``BENCH PASS`` as its last line and no
``ERROR`` line anywhere in its log. ``make regress-selftest`` shows the verdict
failing a log with an error after ``BENCH PASS``, a crash, a time-out, a
missing binary and a hung bench.

The table is the one the script wrote for the run at commit 5b828fe
(``make regress REGRESS_SEEDS=400 REGRESS_JOBS=6``, seeds 1 to 400, 16,400
runs, 2,441 s beside a ``make signoff`` run). 16,349 runs passed and 51
failed, all on 1.1 and 1.2, so the command ended with an error as it must.
Every 1.3 run passed every seed.

+------------------------+-----+--------------+-----------------------------------------------------------------+
| run                    | RTL | seeds passed | seeds failed with their first message                           |
+========================+=====+==============+=================================================================+
| workload               | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| workload               | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| workload               | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| backpressure           | 1.1 | 378 of 400   | 8, 14, 41, 109, 114, 161, 165, 168, 177, 184, 203, 208, 237,    |
|                        |     |              | 240, 251, 266, 280, 305, 309, 344, 374, 393: gap in a rectified |
|                        |     |              | row after pixel ... with rect_ready high                        |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| backpressure           | 1.2 | 378 of 400   | 8, 14, 41, 109, 114, 161, 165, 168, 177, 184, 203, 208, 237,    |
|                        |     |              | 240, 251, 266, 280, 305, 309, 344, 374, 393: gap in a rectified |
|                        |     |              | row after pixel ... with rect_ready high                        |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| backpressure           | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| core_reset             | 1.1 | 398 of 400   | 119, 261: outputs during core reset: depth_ready 1 point_valid  |
|                        |     |              | ... rect_valid ...                                              |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| core_reset             | 1.2 | 399 of 400   | 14: outputs during core reset: depth_ready 1 point_valid 0      |
|                        |     |              | rect_valid 0                                                    |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| core_reset             | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| ring_reset             | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| ring_reset             | 1.2 | 399 of 400   | 229: outputs during core reset: depth_ready 1 point_valid 0     |
|                        |     |              | rect_valid 0                                                    |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| ring_reset             | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bank_pressure          | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bank_pressure          | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bank_pressure          | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| registers              | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| registers              | 1.2 | 398 of 400   | 76, 296: stream did not drain: 621 points of 622                |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| registers              | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| markers                | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| markers                | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| markers                | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| early_sof              | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| d_change               | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| grid_reload            | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| grid_reload            | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| grid_reload            | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist                   | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist                   | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist                   | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist_inject            | 1.1 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist_inject            | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bist_inject            | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| early_sof,d_change     | 1.2 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| early_sof,d_change     | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| near_range,near_edges, | 1.2 | 399 of 400   | 279: outputs during core reset: depth_ready 1 point_valid 0     |
| near_backpressure,     |     |              | rect_valid 0                                                    |
| near_short_line        |     |              |                                                                 |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| near_range,near_edges, | 1.3 | 400 of 400   | none                                                            |
| near_backpressure,     |     |              |                                                                 |
| near_short_line        |     |              |                                                                 |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| row_start_idle         | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| row_start_backlog      | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| bank_hold              | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| min_range_sof          | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+
| row_margin             | 1.3 | 400 of 400   | none                                                            |
+------------------------+-----+--------------+-----------------------------------------------------------------+

Failures and their causes
-------------------------

- ``backpressure`` on 1.1 and 1.2, 22 seeds: the row-start gap (run record
  "Row-start gap"). Release 1.3 removes it, and the 1.1 and 1.2 integration
  notes carry it as an erratum. Seeds 8 and 14 stay in the 1.3 bench's
  list, so sign-off and CI run them on the 1.3 RTL.
- "outputs during core reset" on 1.1 and 1.2 (``core_reset`` seeds 14,
  119 and 261, ``ring_reset`` 229, the near-range runs 279): a race in the
  bench. ``rst_n`` falls 250 ns after a ``ring_clk`` edge, which for some
  ring phases is exactly a ``clk`` rising edge (seed 14: both at
  177,388.650 ns), and the check samples ``depth_ready`` on that edge
  before the asynchronous reset has reached it. The 1.3 bench skips only
  the edge at the instant ``rst_n`` falls, in the reset check and in both
  checks of silent outputs; a ``depth_ready`` forced high inside a reset
  still fails it.
- "stream did not drain: 621 points of 622" in ``registers`` on 1.2, seeds
  76 and 296: a second race in the bench. The near-status sweep offers a
  line's first word straight after a ring access, which returns on a
  ``ring_clk`` edge; where that edge is a ``clk`` rising edge, the bench's
  monitor counted the word on that edge and again on the next, while the
  design took it once (traced on seed 76: the sof word goes out at
  317,006.250 ns, on a ``clk`` edge, and P0 loads it on the next edge).
  1.3 passes seeds 76 and 296 only because its drain moves the sweep by
  one ring cycle. A sweep of ``registers`` over seeds 1 to 2,000 with the
  1.2 bench failed 6 seeds on 1.2 and 4 on 1.3 (868 and 892 the same way,
  1135 and 1459 by the reset race). The 1.3 bench drives those words from
  a falling ``clk`` edge.

The 1.1 and 1.2 benches are frozen with their releases and keep both
races, which are listed there as misses of the bench, not of the design.

Notes and what was not checked
------------------------------

- The 1.3 rows are the bench's runs as separate entries. Sign-off takes
  twelve entries at most, so the list was grouped afterwards (commit
  697c881): ``core_reset`` with ``ring_reset``, the four case runs, and the
  five directed row-start runs each share an entry, one test after another
  from its own power-on. The grouped list then ran over seeds 1 to 400 on
  1.3 alone (``make regress REGRESS_RELEASES=1.3 REGRESS_SEEDS=400``, 10
  seeded entries, 4,000 runs in 967 s), and every run passed. That run's
  table is not repeated here.
- The 2,000-seed sweep of ``registers`` ran with the sweep fix and a
  different reset fix behind a plusarg in a copy of the 1.2 bench, where
  all 2,000 seeds passed on 1.2 and on 1.3. The committed 1.3 bench was run
  over 400 seeds only, in the table above.
- The team's four-state simulator draws other random streams from the
  same seeds; the regression runs Verilator only. In that simulator the
  1.2 RTL fails the near-range runs
  with seed 7 by the same row-start gap, and passes backpressure seeds 8
  and 14.
