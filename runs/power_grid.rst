Metal5 mesh over the core
=========================

The layout at RTL freeze had Metal5 straps over the banks only. Its
standard-cell rows took their supply from TopMetal1 alone, through via
stacks as wide as the 4 um TopMetal1 straps, ten cuts on every level. We
built the grid as planned, with Metal5 straps east-west over the whole core,
on the frozen RTL and with no other change to the flow (commit f3ecf91).
Synthesis, the floorplan and scan replacement gave the same files as before,
byte for byte.

Grid builder
------------

With Metal5 straps in the core grid the grid builder stopped, whether the
rails were joined to Metal5 or only to TopMetal1::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (1625.0600, 34.2400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

It repairs each rail towards the lowest strap layer above it in the same
grid, and Metal5 runs along the rails, so no via can join them. The Metal5
straps therefore stand in a second grid of the core domain, joined only to
the TopMetal1 straps of the first, and each is centred on a rail of its own
net so that the rail's stacks pass through it. This arrangement builds with
every shape of both nets connected.

Runs
----

The first mesh had 1.6 um straps every eight rows, which take five Metal5
tracks each. Global routing overflowed by one track on three vertical gcell
edges at the north end of the bank gap, (1310, 576) to (1332, 590) um, after
its extra rounds::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   Error: route_global.tcl, 37 global route overflows on 3 gcell edges

The nets there are the channel's own (bank 2 and 3 port addresses, the drain
and the comparators), which dip into the gap where the channel's horizontal
tracks near the south banks' pins are full. The Metal5 straps had taken
8% of the Metal5 capacity that global routing sees. Narrowing the rail
stacks to two cuts gave Metal2 and Metal4 10% more capacity but left the
same three edges over by one. Straps of 0.62 um, the narrowest that takes a
row of TopMetal1 vias, block three tracks each, and with them global routing
ended with no overflow at the first try. The specification's power section
derives the width and pitch.

Figures
-------

The old column is the release run on the layout at RTL freeze (commit
9257897); the new one is the flow on commit f3ecf91, with sign-off's
``--only slack,electrical`` and ``--only ir,grid,power,routing`` runs on its
final layout. Channel figures count signal wires on Metal5 in the bank
channel, 617.76 to 2,029.44 um east and 591.12 to 771.12 um north, against
its 429 tracks, from the final DEF.

=========================================  ==================  ==================
figure                                     old grid            new grid
=========================================  ==================  ==================
Metal5 straps over the rows                none                84, 0.62 um
Metal5 to TopMetal1 vias of the mesh       --                  1,403
rail stacks, cuts a level                  10                  2
static drop, VDD                           0.052% (0.63 mV)    0.175% (2.10 mV)
static drop, VSS                           0.044% (0.52 mV)    0.204% (2.45 mV)
global route capacity, Metal2              293,620             323,502
global route capacity, Metal4              352,184             388,051
global route capacity, Metal5              596,970             566,401
global route overflow                      0                   0
Metal5 tracks free of straps in channel    429                 394
Metal5 use in the channel, mean            40.2%               39.3%
Metal5 use, busiest 100 um                 48.8%               49.6%
setup WNS, slow (ns)                       +0.738              +0.788
hold WNS, fast (ns)                        +0.033              +0.096
router markers                             0                   0
wire length (um)                           1,881,599           1,848,801
vias                                       256,557             252,361
power on the workload (mW)                 35.1                36.1
=========================================  ==================  ==================

The static drop per rail rose about fourfold but stays under 7% of the 3%
limit. On the final layout of the run record "Sign-off on the Metal5 mesh"
it is 0.186% on VDD and 0.167% on VSS. We read the rise as the stacks' resistance, since each
stack now has two cuts a level where it had ten and the rails still reach
the mesh only through them. No run separated the two changes. The worst
points are a clock buffer in the bank channel (VDD, 987.6, 756.5 um) and
a cell in the ray channel (VSS, 189.5, 986.3 um). Wire length fell 1.7%,
since Metal5 is no longer crossed by full-width stacks at every TopMetal1
strap.

Hold into the RAMs
------------------

The flow repairs hold at both corners after the clock tree and again on the
global routes, with a 0.1 ns margin, and the RAM inputs are among the pins
it repairs: at global route the worst fast-corner ends, bank 1's B_ADDR[3]
among them, all stand at +0.100 ns. Extraction of the routed wires then
takes most of that margin from the RAM inputs alone, whose paths are short,
since each port register sits against its RAM's pins, and whose hold times
are the largest in the block::

   0.006  u_window.g_bank[2].u_port.b_address[5]$_DFF_PP0_/Q   g_bank_ram[2].u_bank_ram.u_macro/B_ADDR[5]
   0.010  u_window.g_bank[2].u_port.b_address[4]$_DFF_PP0_/Q   g_bank_ram[2].u_bank_ram.u_macro/B_ADDR[4]
   0.019  u_point_path.u_ray_interpolator.write_data_q[5]$_DFFE_PP0P_/Q   g_ray_ram[1].u_ray_ram.u_macro/A_DIN[5]

On the old layout the routed hold was +0.027 ns, above the ECO round's
trigger of 0.02 ns, so no round ran and sign-off measured +0.033 ns. On the
new one it was +0.006 ns, so the ECO round ran on the extracted wires: seven
ends under its 0.05 ns margin, 61 hold buffers and 36 resized cells, and
the routed layout then read +0.095 ns. Sign-off measures, at the fast
corner in every mode::

   hold/func/fast_1p32V_m40C pass 0.095509 ns (at least 0), u_window.g_bank[2].u_port.b_enable_q$_DFF_PP0_/Q to g_bank_ram[2].u_bank_ram.u_macro/B_MEN
   hold/mbist/fast_1p32V_m40C pass 0.095509 ns (at least 0), ...
   hold/scan_shift/fast_1p32V_m40C pass 0.095504 ns (at least 0), ...

The slow corner has +0.272 ns in every mode. The RAM inputs stay the worst
ends because the repair stops at its margin on the estimated wires and the
extracted ones are faster on these short paths. The ECO round repairs them
again on extracted wires, and it stops at its own margin. Its trigger was
0.02 ns, so the layout at RTL freeze went to sign-off unrepaired at
+0.027 ns. The round now runs whenever routed hold is under its own margin
of 0.05 ns (commit 98dbf1a).

The exception change that followed (run record "Exceptions accounted")
moved the placement. On that final layout the routed hold was -0.022 ns on
bank 2's B_ADDR[5]. The ECO round repaired six ends with 78 hold buffers
and 25 resized cells, and sign-off (run record "Sign-off on the Metal5
mesh") measures the RAM inputs at +0.101 ns at the fast corner and
+0.293 ns at the slow one, in every mode. They are no longer the worst
ends: that is a scan path in the reciprocal at +0.095 ns, fast corner.

Not checked here
----------------

The drop is fed at the block's own TopMetal1 pins, so it is the block's
share alone. DRC and LVS of the new grid are in the whole sign-off run
(run record "Sign-off on the Metal5 mesh").
