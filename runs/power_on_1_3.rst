Power on 1.3
============

Before any gating was written we measured release 1.3 in the way the power
revision is judged, so that the gating plan could be ordered by what each
group costs. All figures are from the routed 1.3 layout
(``build/eco/row_start/flow``) at the typical corner in func mode.

Workload
--------

Sign-off's power check on the 1.3 configuration
(``signoff run signoff/glasseye_ldc_row_start.toml --only power``) gave
35.52 mW over the workload run (1.42 ms): registers 18.29 mW, clock network
8.79, combinational cells 4.55, RAMs 3.89, leakage 0.01. The same run
through our own script (below) gave 35.68 mW. With sign-off's extraction in
place of the flow's it gave 35.50 mW, with the clock, combinational and RAM
groups equal, so the flow's parasitics read about 0.5% high and the idle
figures carry that error.

Idle
----

``make idle-power`` runs the wake-up bench's ``idle`` run on the routed
netlist in Verilator, with cells from Liberty and the kit's RAM models. The
run loads the grid, writes the registers, streams the workload frame,
waits until the last rectified row is sent and then offers nothing for
17.4 us with both outputs ready and both clocks running. The bench prints
the window's ends as ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns``. A
probe bound into the netlist counts every net's changes inside the window
and writes them as SAIF, and OpenSTA reads them with the typical Liberty,
the flow's extraction and the func-mode SDC, with no clocks defined, so
that gated clocks take their simulated activity. The check fails on a
window under 10 us, on fewer than 95% of pins annotated, on a missing file
or an unparsed line, and on a figure over 5.0 mW. ``make
idle-power-selftest`` shows it failing on a 5 us window, on an activity
file with the logic cells removed, on a busy 12 us window of the workload
and on a missing layout.

=============  =======
group          1.3 mW
=============  =======
sequential     8.894
clock          4.468
combinational  0.004
macro          0.369
total          13.735
=============  =======

The idle block burns two fifths of its workload power, almost all of it in
clocked registers and the clock network.

Census
------

``make power-census`` counts the flops of the 1.3 netlist by clock, traced
through buffers to their gate or root, finds the register groups still on
hold multiplexers, and sums sign-off's per-instance workload power by unit.

=============  =====  ========  =============  ========  =========  ==========
group          flops  clk free  behind a gate  ring_clk  hold bits  power mW
=============  =====  ========  =============  ========  =========  ==========
P0               132       132              0         0         98       0.93
column engine    467        64            403         0        217       0.84
point path      1611        18           1593         0          0      15.86
splat engine     240       240              0         0          0       2.04
drain            601       441            160         0        380       3.66
bank ports       348        20            328         0          0       1.62
window slots     150       150              0         0        137       1.04
BIST             310       310              0         0        291       2.27
register file    210        41            169         0        131       0.31
ring node        644       145              0       499        265       2.65
others            18        16              0         2         10       0.12
RAMs               0         0              0         0          0       4.12
total           4731      1577           2653       501       1529      35.52
=============  =====  ========  =============  ========  =========  ==========

The shares of workload edges on which each unit's enable is low come from
the enables bound into the 1.3 RTL (``make lp-enables``): point path, splat
engine and drain 5.9% (the grid load), column engine 68.0%, BIST 100%. Each
unit gate saves its share of the unit's clock power (the clock-pin power of
its free flops and gates, from the idle run) and of the free tree above
them. Each planned leaf gate saves the clock power of its group on the
edges on which the group's unit is open and the group does not load (its
load share from the workload activity), plus its hold multiplexer, less the
new gate.

==============================  ========
step                            mW
==============================  ========
workload, as measured           35.520
unit gates                      -2.876
leaf gates on hold groups       -1.546
clock pins of the unit gates    +0.009
expected 2.0 workload           31.107
==============================  ========

The BIST unit gives 2.25 mW of the unit gates' saving. The largest leaf
gates are the slot queue (0.35 mW) and the four clear queues (0.19 mW
each). The target was therefore set at 34.0 mW, with room for the rebuilt
tree and the enable logic, which the census does not model. The 2.0 layout
came out at 30.40 mW in sign-off (run record "Power revision layout").

Weak points: the hold multiplexers are found by a search of small cones,
which left 177 enabled flops untraced and uncounted; a register takes the
select that most of its bits share; and a flop's clock power comes from the
idle run, which is exact only for flops that are clocked in idle.
