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
