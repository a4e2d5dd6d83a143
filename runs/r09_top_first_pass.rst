Top, first pass: stopped at global routing
==========================================

The top of RTL 83bbd59 ran with the flow of commits 83bbd59 to 164de68, at 6
threads, against views of the partition of run r08. It reached global routing
three times and did not get past it. Nothing of the top was detail routed.

First attempt, placed views
---------------------------

Synthesis, floorplan, placement and clock tree ran against views written from
the placed partition. After the tree the stage report read -19.3 ns on the
paths out of the partitions. Those views have no tree behind the clock pin::

   pin("clk") { capacitance : 1930.6731; ... max_clock_tree_path ... values("9394.99414");

so every branch that drives a partition carried 1.9 pF. Global routing then
stopped on the pin access of two partitions::

   [ERROR DRT-0073] No access point for u_part0/clk (ims_part).
   [ERROR DRT-0073] No access point for u_part2/clk (ims_part).

Both copies stood at x = 26.082 um, off the 0.048 um M5 grid, and the clock
pin's wider rule needs a track. ``flow/ims/floorplan.tcl`` now puts each copy's
origin on 0.432 um in x and its pin edge on 0.192 um in y, and the top takes
the partition's views after its clock tree (``make ims_part-cts-views``), whose
clock pin has 12.8 fF and 290 to 393 ps of insertion at the slow corner.

Second attempt, views after the tree
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cells
     - SLVT
     - cell area / core (um2)
   * - placement
     - 0 (met)
     - -10.9
     - 22,450
     - 8.6%
     - 3,473 / 123,309

The stage report after the tree first read the placed views, since the
Makefile's session settings did not pass the views on (fixed in 20aa4bc). Read
again with the views after the tree, the database after the tree has setup
-217.7 ps (TNS -3,763 ps) and hold -100.2 ps, 28,514 cells::

   -217.7      2  u_part3/scan_out -> scan_out
   -213.7      2  u_part1/scan_out -> scan_out
   -181.5      1  u_reset_sync.sync_rst_n -> u_part2/rst_n
   -175.3      1  u_reset_sync.sync_rst_n -> u_part0/rst_n
   -174.7     13  u_refdist.stage_rd -> fill_data_s
   -153.3      1  u_mpm.q_wr -> u_sched.queue_full

The worst paths cross the die: the east partitions' scan outputs to the
south-west scan pins, the reset to the partitions, and the fill bus. In
``func`` the scan paths fall away by case analysis; the flow leaves
``scan_en`` free, so it times them at the main clock.

Global routing overflowed and ran 30 rounds in 47 minutes without clearing it::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              465436        173805           37.34%             3 /  1 / 2649
   M3              585885        259191           44.24%             1 /  3 / 1847
   M4              448046        158367           35.35%             4 /  1 / 1332
   Total          2590325        818651           31.60%            12 /  8 / 6994

Of the 6,334 congested cells in the report, 5,956 lie inside the partitions'
footprints, where the top has no capacity below M7, and most of the rest in
the spine. They gather at the spine's west end and along the west partitions'
first 40 um (x 20 to 60 um, y 100 to 190 um). Above the partitions the top
has only M7, which runs north to south, so every east-west wire between the
partitions and the west strip goes through the 12 um spine.

Third attempt, adjustment 0.10
------------------------------

With the global router's adjustment at 0.10 (from the platform's 0.25) and ten
rounds, the overflow fell to 1,100 (usage 16.5%, max 4 a cell on M4). The
flow's incremental rounds after ``repair_design`` then ran for over an hour
without an end and were stopped. Without them, the round after power recovery
stopped on the remaining overflow::

   [ERROR GRT-0116] Global routing finished with congestion.

Cause and next step
-------------------

The congestion is structural. Every wire of the four partitions leaves through
the pin edge that faces the spine, and the partitions block M1 to M6 across
their whole area, since their abstracts are written with the occupied layers
bloated. The partition's global route (run r08) used 8.9% of M6 and 7.1% of
M5, against 36% of M2. Keeping the partition's signals to M5 and writing its abstract with the
real M6 shapes would give the top the horizontal M6 tracks above the
partitions, and with them an east-west route that does not pass the spine.
This changes the partition's routing and needs a new partition pass.
