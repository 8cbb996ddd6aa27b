Runs
====

One row per run of the flow that decided something. Slack is in ns at the
slow corner in func mode, with 0.26 ns of setup uncertainty and 5% derates;
hold is at the fast corner once a clock tree exists. Area is the standard
cells' area in um2 (RAMs excluded). A dash means the stage did not report the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - trial placement, RECIP_WIDTH 18
     - e7b4cb5
     - detailed placement
     - +0.790
     - 0
     - --
     - --
     - --
     - 536,000
     - Placement of the trial netlist
   * - trial placement, RECIP_WIDTH 20
     - 1c2bed4
     - detailed placement
     - +0.678
     - 0
     - --
     - --
     - --
     - 551,906
     - Placement of the trial netlist
   * - clock trees with a 160 um buffer distance
     - 1258388
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - First routed layout
   * - global route at 0.65 on Metal2 and 0.5 on Metal3
     - 1258388
     - global route
     - +0.776
     - 0
     - -0.040
     - 119
     - --
     - --
     - First routed layout
   * - routed, chain 1 ending on a pointer synchronizer
     - 1258388
     - ECO round
     - +0.588
     - 0
     - +0.097
     - 0
     - 0
     - --
     - First routed layout
   * - first routed layout, die at (0.08, 1.34) um
     - 1258388
     - sign-off (PASS)
     - +0.755
     - 0
     - +0.042
     - 0
     - 0
     - 582,430
     - First routed layout
   * - die at the origin, no channel blockages
     - ca4ee18
     - global route (stopped)
     - +0.748
     - 0
     - +0.100
     - 2
     - --
     - --
     - First routed layout
   * - die at the origin, soft blockages at the channel mouths
     - ca4ee18
     - sign-off (PASS)
     - +0.719
     - 0
     - +0.065
     - 0
     - 0
     - 574,426
     - First routed layout
   * - RTL freeze, outline from 53%
     - 8945b1a
     - sign-off (PASS)
     - +0.738
     - 0
     - +0.033
     - 0
     - 0
     - 576,322
     - Sign-off at RTL freeze
   * - Metal5 mesh of 1.6 um straps
     - f3ecf91, straps at 1.6 um
     - global route (stopped)
     - --
     - --
     - --
     - 3
     - --
     - --
     - Metal5 mesh over the core
   * - Metal5 mesh of 0.62 um straps, rail stacks two cuts wide
     - f3ecf91
     - sign-off slack, electrical, ir, drc, lvs (PASS)
     - +0.788
     - 0
     - +0.096
     - 0
     - 0
     - 581,490
     - Metal5 mesh over the core
   * - reset bound to the synchronizer registers
     - not committed (cdb38f5 with ``-to`` the registers)
     - ECO round
     - +0.487
     - 0
     - +0.085
     - 0
     - 0
     - --
     - Exceptions accounted
   * - reset bound to the clocks, views for every mode
     - fcaf422
     - sign-off (PASS)
     - +0.853
     - 0
     - +0.095
     - 0
     - 0
     - 579,554
     - Sign-off on the Metal5 mesh
   * - release 1.0, clean clone
     - 76aa058
     - sign-off (PASS), then --release (PASS)
     - +0.853
     - 0
     - +0.095
     - 0
     - 0
     - 579,554
     - Release 1.0
   * - pins from the contract, no port register regions
     - not committed
     - ECO round
     - +0.670
     - 0
     - +0.090
     - 0
     - 0
     - --
     - Pin contract
   * - regions for P0, P5 and the fill's output registers only
     - not committed
     - global route (failed, 8 edges over)
     - +0.794
     - 0
     - +0.100
     - 8 edges
     - --
     - --
     - Pin contract
   * - pin contract, whole fill stage in the east region
     - c7f6c62
     - sign-off (PASS)
     - +0.686
     - 0
     - +0.090
     - 0
     - 0
     - 576,830
     - Pin contract
   * - clean clone of the first 1.1 documents
     - 4905639
     - sign-off (PASS), then --release (PASS)
     - +0.686
     - 0
     - +0.090
     - 0
     - 0
     - 576,830
     - Pin contract
   * - pin access bands from the floorplan, over the pins
     - not committed
     - ECO round (failed, 151 shorts)
     - +0.519
     - 0
     - +0.046
     - 0
     - 151
     - --
     - Pin contract
   * - bands short of the pins, pins 2.00 um long
     - not committed
     - sign-off slack only (utilization 53.03%, check failed)
     - +0.736
     - 0
     - +0.074
     - 0
     - 0
     - --
     - Pin contract
   * - bands at global route, pins 0.72 um
     - ff65a3d
     - sign-off (PASS)
     - +0.689
     - 0
     - +0.071
     - 0
     - 0
     - 576,769
     - Pin contract
   * - release 1.1, clean clone
     - a1ae0d9
     - sign-off (PASS), then --release (PASS)
     - +0.689
     - 0
     - +0.071
     - 0
     - 0
     - 576,769
     - Release 1.1
   * - near-range ECO on the 1.1 database, whole ECO sign-off
     - 561916a
     - sign-off of the ECO configuration (30 passed, ``record`` failed:
       no ECO rows in ``runs/signoff.csv`` yet)
     - +0.689
     - 0
     - +0.0715
     - 0
     - 0
     - 582,030
     - Near-range ECO
   * - release 1.2, clean clone (1.1 and the near-range ECO)
     - 44d0751
     - both configurations signed off (PASS), then --release (PASS) on the ECO
       configuration
     - +0.689
     - 0
     - +0.0715
     - 0
     - 0
     - 582,030
     - Release 1.2
   * - row-start ECO, changed cones copied whole (abandoned)
     - before ac054fd, not committed
     - ECO route
     - -4.7
     - --
     - --
     - --
     - --
     - --
     - Row-start ECO
   * - row-start ECO by the change's entry point, whole ECO sign-off
     - ac054fd
     - sign-off of the ECO configuration (30 passed, ``record`` failed:
       no row-start rows in ``runs/signoff.csv`` yet), with the 1.2 bench
     - +0.689
     - 0
     - +0.0714
     - 0
     - 0
     - 582,120
     - Row-start ECO
   * - release 1.3, clean clone (1.1, the near-range and the row-start ECO)
     - 697c881
     - all three configurations signed off (PASS), then --release on the
       row-start configuration
     - +0.689
     - 0
     - +0.0714
     - 0
     - 0
     - 582,116
     - Release 1.3
   * - 2.0 run A: unit gates only, a fifth of the way toward the clock pin
     - 8bccc95 (earlier patch)
     - global route (scratch copy routed past the overflow)
     - --
     - --
     - --
     - 4 edges
     - --
     - --
     - Power revision layout
   * - 2.0 run B: unit gates only, halfway toward the clock pin
     - 8bccc95 (earlier patch)
     - global route
     - +0.598
     - 0
     - --
     - 2 edges
     - --
     - --
     - Power revision layout
   * - 2.0 run C: unit and leaf gates, ``rst_n`` on the unit enables
     - 8bccc95 (earlier patch)
     - sign-off (FAIL, crossings)
     - +0.383
     - 0
     - +0.084
     - 0
     - 0
     - 570,520
     - Power revision layout
   * - 2.0 run D: synchronized reset alone on the enables
     - 8bccc95
     - sign-off (PASS before the skew goal was added)
     - +0.321
     - 0
     - +0.062
     - 0
     - 0
     - 572,002
     - Power revision layout
   * - 2.0 run E: tree skew bound 0.08 ns
     - f52df76 (scratch setting)
     - sign-off clocks, slack and power; idle 5.13 mW
     - +0.327
     - 0
     - +0.060
     - 0
     - 0
     - --
     - Power revision layout
   * - 2.0 runs F and G: 200 um between tree buffers; non-default rules on
       every tree level
     - f52df76 (scratch settings)
     - F routed (latency 3.3 ns); G global route
     - +0.368, --
     - 0, --
     - +0.101, --
     - 0, 4 edges
     - --
     - --
     - Power revision layout
   * - 2.1 attempt A: P5's data gates and the fill's output gates on the
       root clock
     - 9d027c6 (scratch patch)
     - sign-off clocks, slack and power; idle 5.193 mW
     - +0.511
     - 0
     - +0.085
     - 0
     - --
     - --
     - Clock skew of the power revision
   * - 2.1 attempt B: a copy of the point unit gate beside P5
     - 9d027c6 (scratch patch)
     - global route (2 edges overflowed)
     - --
     - --
     - --
     - 2 edges
     - --
     - --
     - Clock skew of the power revision
   * - 2.1 attempt C: drive 4 behind cascaded leaf gates
     - 11e189a
     - sign-off clocks, slack and power; skew 0.269 ns, idle 4.945 mW
     - +0.147
     - 0
     - +0.054
     - 0
     - --
     - --
     - Clock skew of the power revision
   * - 2.1 attempt D: C with the routed tree repaired
     - d52c4a0
     - sign-off but mutants, coverage and record; skew 0.2146 ns, idle
       4.787 mW
     - +0.147
     - 0
     - +0.062
     - 0
     - 0
     - 572,494
     - Clock skew of the power revision
   * - release 2.1: make signoff on a clean clone, four configurations
     - 46c381e
     - sign-off (PASS, all four; own checks passed; abstract bytes open);
       --release on 2.1 PASS
     - +0.147
     - 0
     - +0.062
     - 0
     - 0
     - 572,494
     - Release 2.1
   * - 2.2 run 1: groups at the tiles' centres
     - before 23aac14 (not committed)
     - global route (1 edge overflowed)
     - --
     - --
     - --
     - 1 edge
     - --
     - --
     - Spare cells
   * - 2.2 run 2: 40 um strips before the RAM pins
     - before 23aac14 (not committed)
     - sign-off clocks and slack; skew 0.2254 ns, idle 4.632 mW
     - +0.109
     - 0
     - +0.067
     - 0
     - --
     - --
     - Spare cells
   * - 2.2 run 3: run 2 with spare-only leaves moved
     - before 23aac14 (not committed)
     - sign-off clocks and slack; skew 0.1946 ns; 392 cells over 200 um
     - +0.352
     - 0
     - +0.065
     - 0
     - --
     - --
     - Spare cells
   * - 2.2 run 4: 20 um strips
     - before 23aac14 (not committed)
     - routed; 2 cells over 200 um (203.1 um)
     - --
     - --
     - --
     - 0
     - --
     - --
     - Spare cells
   * - 2.2 run 5: groups at the centroid of each tile's rows
     - 23aac14
     - sign-off (29 of 30, record not yet written); skew 0.2175 ns, idle
       4.760 mW
     - +0.411
     - 0
     - +0.037
     - 0
     - 0
     - 594,590
     - Spare cells
   * - release 2.2: make signoff on a clean clone, five configurations
     - 94f3063
     - sign-off (PASS, all five; own checks passed; 2.1's abstract bytes
       open); --release on 2.2 PASS
     - +0.411
     - 0
     - +0.037
     - 0
     - 0
     - 594,590
     - Release 2.2
   * - 2.3 run 1: changed old nets rerouted whole
     - 6663969
     - final stage and views; sign-off frozen, clocks, slack, electrical, antenna, routing, power, placement, structure (PASS); views 68 arcs over 1 ps (13.7 ps)
     - --
     - --
     - --
     - --
     - 0
     - 594,590
     - Metal-only change: fill disable
   * - 2.3 run 3: as released, 5x spacing
     - before db0f619 (not committed)
     - final stage and views; views 16 arcs over 1 ps (2.32 ps)
     - --
     - --
     - --
     - --
     - 0
     - 594,590
     - Metal-only change: fill disable
   * - 2.3 run 4: as released, clock and port nets widened in the scratch DEF
     - before db0f619 (not committed)
     - final stage and views; views 48 arcs over 1 ps (14.0 ps)
     - --
     - --
     - --
     - --
     - 0
     - 594,590
     - Metal-only change: fill disable
   * - 2.3 fill disable: 18 nets routed alone on the routed 2.2 database,
       old nets keeping their wires
     - cd40569 (layout as built there)
     - sign-off of the 2.3 configuration: 30 checks PASS, record not yet
       written; skew 0.2179 ns, idle 4.760 mW; views 12 arcs over 1 ps
       (1.38 ps)
     - +0.411
     - 0
     - +0.037
     - --
     - --
     - 594,590
     - Metal-only change: fill disable
   * - release 2.3: make signoff on a clean clone, six configurations
     - cd40569
     - sign-off (PASS, all six; own checks of 1.1 to 2.2 passed, 2.3's
       still running at the time of writing); --release on 2.3 not ended
     - +0.411
     - 0
     - +0.037
     - 0
     - 0
     - 594,590
     - Release 2.3
   * - 2.4 repair, first layout: the 2.2 flow on the 2.4 netlist
     - 38a1adb
     - global route (overflow in the gap between the lower banks)
     - +0.662
     - 0
     - +0.100
     - 5 edges
     - --
     - --
     - Repair release layout
   * - 2.4: density 0.65, 10% of Metal4 held back, tree of buffers
     - 1f3a358
     - sign-off (crossings failed, skew 0.291 ns after the bypass mend)
     - +0.455
     - 0
     - +0.047
     - 0
     - 0
     - --
     - Repair release layout
   * - 2.4: routed repair with sign-off's aim, clock ECO (read_pending
       moved, four late leaves one size up)
     - e1f49d7
     - sign-off of slack, clocks and goals: skew 0.2187 ns
     - +0.463
     - 0
     - +0.058
     - 0
     - 0
     - 587,940
     - Repair release layout
   * - release 2.4: make signoff on a clean clone
     - 9ab4d77
     - sign-off (PASS, 29 checks, every own check passed in the run);
       --release PASS (30 checks)
     - +0.463
     - 0
     - +0.058
     - 0
     - 0
     - 587,940
     - Release 2.4
