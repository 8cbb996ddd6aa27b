Row-start gap
=============

Releases 1.1 and 1.2 fail the bench's ``backpressure`` run with seeds 8 and
14 (sign-off runs seed 3). Both fail on the bench's in-row rate check, with
the same shape: the first pixel of a row leaves, and the next edge offers
nothing while ``rect_ready`` is high.

::

    test backpressure seed 8 clk 8.70 ns ring_clk 20 ns from 9.87 ns
    backpressure: gaps 18% up to 8 cycles, point_ready 57%, rect_ready 73%
    ERROR 3061221150 gap in a rectified row after pixel 121600 with rect_ready high
    BENCH FAIL gap in a rectified row after pixel 121600 with rect_ready high

    test backpressure seed 14 clk 8.70 ns ring_clk 20 ns from 8.65 ns
    backpressure: gaps 20% up to 7 cycles, point_ready 60%, rect_ready 66%
    ERROR 1587180150 gap in a rectified row after pixel 61440 with rect_ready high
    BENCH FAIL gap in a rectified row after pixel 61440 with rect_ready high

Pixels 121600 and 61440 are column 0 of rows 380 and 192 of the run (row
140 of the second frame and row 192 of the first). The check that fires is
the one that wants a pixel on every edge with ``rect_ready`` high once a row
has started:

.. code-block:: systemverilog

    if (rst_n && !bist_seen && rect_ready === 1'b1 && rect_valid !== 1'b1) begin
        if (rect_in_row && !(row_start_allowance && rect_row_after_idle && rect_row_pixels < 2))
            fail($sformatf("gap in a rectified row after pixel %0d with rect_ready high", rect_taken - 1));

``row_start_allowance`` is set only in ``near_backpressure``, so the
``backpressure`` run has the strict check.

Trace
-----

``make rs-trace`` builds the 1.2 RTL and bench around a probe
(``eco/row_start/drain_trace.sv``) that prints the drain engine's state on
each clock edge, and runs both seeds. Seed 8, from the edge that takes the
row (values as sampled on each edge, before it):

::

    edge  splat_read issue waiting reading ready head current load take alloc  row_take emit rect_valid rect_ready
     0    0000       0000  0000    0000    0000  0    00      0    0    0/160  1        0    0          1
     1    0001       0000  0000    0000    0000  0    00      0    0    1/0    0        0    0          1
     2    0000       0001  0001    0000    0000  0    00      0    0    1/1    0        0    0          1
     3    0010       0000  0010    0001    0000  0    00      0    0    1/2    0        0    0          0
     4    0010       0100  0110    0001    0000  0    00      0    0    1/3    0        0    0          1
     5    0100       1010  1010    0101    0000  0    00      0    0    1/4    0        0    0          1
     6    0000       0000  0000    1110    0001  0    00      1    0    1/4    0        0    0          0
     7    0000       0001  0001    1110    0000  1    10      0    1    1/5    0        0    0          0
     8    0000       0000  0000    1011    0100  1    11      0    1    1/5    0        1    0          1
     9    1000       0000  0000    0001    1110  1    00      1    0    1/5    0        0    1          1
    10    0000       0010  0010    0001    1100  2    10      0    1    1/6    0        1    0          1
    ERROR 3061221150 gap in a rectified row after pixel 121600 with rect_ready high

(``current`` is the current-word register's valid and half bits, ``alloc``
the allocator's active bit and word.)

- Edge 0: the drain is idle and takes row 380 as it is released.
- Edges 1 to 2: word 0 is allocated to bank 0 and its read issues.
- Edges 3 and 4: the splat engine reads bank 1 on two edges in a row, so
  word 1, waiting for bank 1, can't issue. Words 2 and 3 issue on edges 4
  and 5, and word 1 on edge 5.
- Edge 6: word 0 is ready and, with the current-word register empty, loads
  at once, while word 1 is still being read.
- Edges 7 and 8: columns 0 and 1 enter the fill stage; column 0 goes out
  (``emit``) as column 1 arrives.
- Edge 9: column 0 is offered. Column 1 waits for column 2, which is in
  word 1; word 1 became ready on this edge and loads now.
- Edge 10: nothing is offered with ``rect_ready`` high: the gap after
  pixel 121600. Column 1 leaves on edge 11.

Seed 14 gives the same edges, counted from row 192 taken at 1587093.1 ns:
bank 1 read by the splat engine on edges 3 and 4, word 0 loaded on edge 6,
column 0 offered on edge 9 and the gap on edge 10
(``build/eco/row_start/trace/seed_14.txt``).

Cause
-----

The cause is the one the plan gives. After an idle drain, the drain engine
loads a row's first word into the current-word register as soon as it is
read, whatever the second word's state. The fill stage sends a column once
its right neighbour has arrived, so column 1 needs column 2 from word 1.
When the splat engine holds bank 1 as the row starts, word 1 arrives late,
and the pause falls after column 0, inside the row. Two consecutive splat
reads of bank 1 are enough, as both traces show. The specification's
row-start exception allowed a gap "at the start of a row"; the bench reads
that as a pause before the first pixel, and 1.1 and 1.2 give it after the
first pixel instead.

Fix
---

Release 1.3 loads a row's first word into an empty current-word register
only when the row's second word is ready too (``eco/row_start/rtl.patch``);
a register that still holds the previous row's last word keeps the 1.2
condition, so rows drained back to back keep their timing. The row then
pauses before its first pixel, and only there. With the 1.2 bench on the
1.3 RTL, ``backpressure`` passes with seeds 3, 8 and 14 (Verilator, the
bench's own run command). The release 1.3 bench and its directed runs are
in the run record "Release 1.3" and in the design review of ECO 2.
