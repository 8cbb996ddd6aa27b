Exceptions accounted
====================

Sign-off at RTL freeze counted 10,400 excepted endpoints of the timed ones,
from 14 exceptions. We listed every endpoint of every exception, mode by
mode, and held each to the reason written beside its exception in the SDC.
``make exceptions`` does this on the routed layout: the router's timer
records each path exception with its SDC line as the constraints are read,
lists the endpoints that it covers at the slow corner in each sign-off mode
(``scripts/exception_endpoints.tcl``), and ``scripts/exception_endpoints.py``
prints the table and fails on any endpoint outside its reason.

Before
------

On the layout at RTL freeze with the constraints of commit 9257897 the
accounting gives exactly sign-off's count, SDC line by SDC line (its audit
lists the same counts)::

   exception                    func   mbist   scan_shift
   asynchronous inputs, max        8       8        4,997
   asynchronous inputs, hold       8       8        4,997
   reset copies, 2 x (max, hold)   1       1            0   each
   request FIFO into ring_clk      3       3            3   max and hold each
   request FIFO into clk          32      32           32
   answer FIFO into ring_clk      23      23           23
   answer FIFO into clk            3       3            3
   total                         142     142       10,116   (10,400)

10,002 of them fell outside their reasons:

- In scan_shift, ``scan_mode`` hands the raw ``rst_n`` and ``ring_rst_n`` to
  every flop, so the bound written for the reset synchronizers covered 4,697
  reset pins, 299 data pins and a clock-gate enable there, 4,993 ends besides
  the four synchronizer flops, twice.
- In func and mbist the bound had only ``-from``, so it also covered the four
  reset bypass gates (``scan_mode ? raw : synchronized`` in ``u_core_reset``,
  ``u_ring_reset`` and the two reset copies), where case analysis stops the
  raw resets and no check exists.

The reset copies and the FIFO exceptions were within their reasons in every
mode: each reset copy ends on the first stage of its synchronizer, and the
FIFO exceptions end on the first stage of each Gray-pointer synchronizer
(3 each) and on the registers that take the words, 29 on the clk side
(``reg_request_data`` 16, ``reg_request_address`` 8, ``pending_tag`` 3,
``reg_request_valid``, ``reg_request_write``) and 20 on the ring_clk side
(``u_framer.held_data`` 16, ``held_tag`` 3, ``held_valid``).

Fix
---

Both causes were fixed in the constraints:

- In scan_shift, case analysis holds ``rst_n`` and ``ring_rst_n`` released
  and ``mbist_en`` low, as the tester holds them while it shifts, and the
  reset bound is not given. The scan_shift entry for the resets in the
  sign-off configuration's crossings went with it (sign-off failed it as
  matching no crossing once the resets were held).
- In func and mbist the reset bound ends at the clocks (``-to
  [all_clocks]``), which leaves out the bypass gates. A first form that
  named the synchronizer registers as ``-to`` covered the same ends at
  sign-off, but also took the bound off the raw reset tree in the flow,
  where the scan controls are free. Synthesis then buffered that tree
  otherwise, and the flow ended at +0.487 ns of setup slack against +0.851
  with the bound to the clocks, so we kept the clocks.

After
-----

On the final layout (commit cdb38f5 and later)::

   exception                    func   mbist   scan_shift
   asynchronous inputs, max        4       4            -
   asynchronous inputs, hold       4       4            -
   reset copies, 2 x (max, hold)   1       1            0   each
   FIFO exceptions, 4 x (max, hold) 61     61           61   (3 + 32 + 23 + 3)
   total                         134     134          122   (390)

   14 exceptions, 390 excepted endpoints (func 134, mbist 134, scan_shift 122), 0 outside their reason, 0 other failures

Sign-off (``--only slack,electrical,crossings,exceptions,sdc,constrained,clocks``
on the same layout) agrees on the endpoints::

   PASS  crossings    9 of 9 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 179 s
   figures: ... timed_endpoints=40396 exceptions=16 excepted_endpoints=390 max_delays_ns=8.7

It counts 16 exceptions where the timer's accounting records 14 calls in func
and mbist and 12 in scan_shift. We did not find how it counts the two more.

``make exceptions-selftest`` takes the ``-to [all_clocks]`` off the reset
bound in a copy of the SDC and sees the accounting fail on the four bypass
gates in func and mbist, and on nothing else. Both targets run in
``make signoff``.

Not checked
-----------

The accounting reads the slow corner only; the exceptions name registers and
clocks, so the fast corner covers the same ends. The timing models drop the
exceptions that have ``-to`` (tools notes), so they show hold arcs on the
resets that the block does not time.
