Partition, first pass to GDS
============================

The partition of RTL 83bbd59 (the RTL is the same at c60ba95) ran through
scan stitching, the clock tree, global and detailed routing, the ECO stage and
the final stage with the flow of commits 83bbd59 to da38660, at 8 threads.
Synthesis and the floorplan ran once; placement ran twice and global routing
twice, for the two faults below.

.. list-table:: Stages, slow corner setup and worst hold, from ``scripts/flow_report.tcl``
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cells
     - SLVT
     - cell area (um2)
     - time
   * - placement
     - 0 (met)
     - -0.3
     - 56,588
     - 16.3%
     - 8,466
     - 18 min
   * - clock tree and repair
     - 0 (+11.2)
     - +9.5
     - 64,845
     - 14.5%
     - 9,451
     - 10 min
   * - global route and repair
     - 0
     - +7.6
     - 65,316
     - 14.6%
     - 9,489
     - 26 min
   * - detailed route
     - see the ECO
     -
     -
     -
     -
     - 93 min

Placement: the two chains hold 4,977 flops each (``3_scan_chains.txt``). The
core is 191.6 x 136.4 um, for 26,131 um2.

Clock tree: the two SRAM clock pins were hung on leaf
``clknet_leaf_29_clk_regs``, 5.7 um from the pins. The tree needed 5,899 hold
buffers (+5.1% area), most of them on the shift paths from QN to SI, which the
flow times with ``scan_en`` free.

Global route: the first attempt stopped at once::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (160, 154) usage=3410 limit=3300

The same database routed with no overflow (35% usage) in a scratch session once
the 218 nets of the tree had lost their non-default rule, and failed as before
with it. ``flow/common/pre_global_route.tcl`` now clears the rule before global
routing. The second attempt had no overflow (22% usage), and repair left setup
and hold met.

Detailed route: 26,655 violations after the first round, then 4,884, 3,553,
161, 5 and 0. Antenna check: 0 net and 0 pin violations.

ECO: OpenRCX on the routed database read setup +123.5 ps, and hold -28.2 ps on
1,766 endpoints, all of them shift paths into SI. Resizing 31 cells left hold at
-0.05 ps (RSZ-0064). The first ECO stopped in the incremental global route with
GRT-0116, since the routed wires counted against its capacity; it now runs with
``-allow_congestion`` and the platform's adjustment of 0.25.
