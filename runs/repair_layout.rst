Repair release layout
=====================

Release 2.4 is a new netlist of the 2.3 function with four defects mended
(design review, "Defects of release 2.3"), laid out once by the 2.2 flow:
the 1.1 floorplan, pins and grid, the spare groups after global placement,
the power revision's clock tree and the routed tree repair. The runs below
were made in the working tree at 8 threads, each from the stage that
changed, and judged at global route and by sign-off's ``slack``,
``clocks`` and ``goals`` on the routed layout (``--only``).

Runs
----

=====  ==================================================  ==========================================
run    change                                              outcome
=====  ==================================================  ==========================================
1      the 2.2 flow as it stands                           tree of inverters, 0.298 ns at the tree
                                                           stage; global route over on 5 edges in
                                                           the gap between the lower banks
2      tree held to buffers (``-buf_list``)                0.203 ns at the tree stage; 4 edges over,
                                                           same gap
3      soft blockages over the gaps between the bank       placement as run 2 but the gap's cells;
       columns                                             4 edges over
4      routability-driven global placement                 placement unchanged; 4 edges over
5      placement regions: bank ports and clear queues,     setup -3.5 to -5.8 ns at placement, or
       ports, clear queues, slots, converter and           the whole window below the lower banks,
       projector, each alone                               or 11 tracks over at the channel's mouth
6      placement density 0.65                              window in the channel; 1 edge over
                                                           beside bank 3 (point wires)
7      density 0.70                                        1 edge over beside bank 3
8      0.65, half of the margin beside bank 3 held         30 edges over in the margin
9      0.65, 10% of Metal4 held back (15% before)          routed, no router marker; sign-off's
                                                           ``crossings`` failed (below)
10     9 on the netlist with the kit multiplexer in each   routed; spread of ``clk`` 0.291 ns at
       reset copy                                          sign-off
11     10, lone registers moved at the tree stage          1 edge over in the lower gap; with 20% of
                                                           Metal2 held back 6, at density 0.70 9
12     10, every lone register moved in the ECO stage      0.300 ns (new late leaves)
13     10, only lone registers outside the spread of the   0.255 ns
       shared leaves moved in the ECO stage
14     13, routed repair reading the tree as sign-off      0.2208 ns
       does
15     14 without the ECO stage's move                     0.263 ns
16     14, the four latest leaves' buffers one size up     0.2187 ns, released
=====  ==================================================  ==========================================

Runs 1 to 8: where the window went. With the flow's density of 0.60 the
2.4 netlist, and the 2.3 netlist put through the same flow, placed about
500 of the window's cells (the four clear queues, the port address
registers, the drain's entries and part of the splat engine) in the rows
below the lower banks, 250 um from the RAM pins that they serve. 2.2's
netlist had 183 window cells there, none of them clear queue cells. The
channel between the bank rows is full at that density, so cells spill into
the nearest free rows, and their wires to the channel pass the 40 um gap
between the lower banks::

    violation type: Vertical congestion
        srcs: ... net:u_window.u_splat.write_select\[0\] ... net:u_window.g_bank\[2\].u_port.b_address\[1\] ...
        comment: capacity:18 usage:19 congestion:1
        bbox = (1310.4000, 417.6000) - (1317.6000, 424.8000) on Layer -

At 0.65 only the slots, part of the splat engine and the sweep stay below
(227 cells). Regions were tried first and each made things worse: the
placer answered a region in the channel by moving the rest of the window
below the banks, or by stretching the fill stage across the east region.

Runs 6 to 9: the margin beside bank 3. The converter's last stage sits
north of bank 3, and thirty-odd point wires run down the 10 um margin
between bank 3 and the die edge to the east output registers. One edge
there stayed one track over the router's capacity after every pass, with
free tracks left (``GRT-9010``). Holding back 10% of Metal4 in place of 15%
routed it (``rev/repair/route_global.tcl``); detailed routing took 70 s
and left no marker.

Run 9: crossings. Synthesis had merged each reset copy's scan bypass
(``scan_mode ? raw reset : synchronized copy``) into the FIFO read logic
behind it, an ``a21oi`` with ``scan_mode`` and ``rst_n`` on one side, and
sign-off's crossings check found a path from ``rst_n`` into the answer
FIFO's read pointer in the ring domain::

    fail reset/rst_n: rst_n to u_ring_node.u_answer_fifo.read_binary[0]: stage 1 of 2
    (u_ring_node.u_answer_fifo.read_binary[0]) must feed one flip-flop of its own clock and nothing else

A keep attribute on the bypass net did not stop the merge. The bypass is
now a kit multiplexer (``u_cell``, kept by synthesis as the clock gates
are), and the check passes.

Runs 10 to 16: the clock spread. Sign-off read 0.291 ns, against the goal
of 0.22 ns, where the routed repair's own reading was 0.194 ns. The latest
register was bank 0's ``read_pending`` at 2.346 ns, 53 ps after the next,
alone on a leaf at the end of a long branch of the free tree; the earliest
were two tag registers of the reciprocal, each alone on a leaf behind its
stage gate (2.055 and 2.079 ns). Without the three the spread was 0.210 ns.

- Moving lone registers at the tree stage changed the global route, which
  then overflowed again (run 11), so the move went into the ECO stage on
  the routed layout, where only the touched nets are routed again.
- Moving every lone register made new late leaves (run 12); only those
  whose arrival lies outside the spread of the shared leaves are moved, to
  the shared leaf nearest the middle of that spread. Only ``read_pending``
  qualified. The reciprocal's tag registers have no shared leaf of their
  gate within 300 um and keep their branches.
- The routed repair then reads the tree as sign-off does, under laypnr's
  sign-off aim, coupling between wires included (run 14: 0.2208 ns). The
  ECO stage's timer does not take the aim into its arrivals, which stayed
  as without it.
- The buffers of the four shared leaves within 5 ps of the latest arrival
  go one drive up in the ECO stage (run 16).

Sign-off's clocks of run 16 at the slow corner: earliest
``u_window.u_drain.entry_ready[3]`` at 2.0028 ns, latest
``u_window.u_slots.tag_done[5]`` at 2.2215 ns, spread 0.2187 ns. The goal is
met with 1.3 ps in hand.

Not tried: level balancing of the tree, a lower bound than 0.15 ns for the
tree builder, and density between 0.60 and 0.65.
