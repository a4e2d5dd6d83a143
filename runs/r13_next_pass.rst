Next pass: spread partition pins, top clock and grid settings
=============================================================

A trial pass in a build folder of its own, beside the release run r12, to
judge at the tree and global route the fixes that runs r10 and r11 called
for. The partition ran from synthesis at commit 6d5532e to its clock tree and
its views after the tree, then to global route; the top ran on those views
from synthesis at commit df82674, its tree again at 277fbc6 and its routing at
40ee520 (30 global-route rounds), all at 6 threads. Its figures come
from ``scripts/flow_report.tcl`` and from probes of the databases.

Changes
-------

- **Partition pins spread** over the whole north edge: 244 pins 16 M5 tracks
  (0.768 um) apart, up to x = 188.7 um (FLW-0913), in place of four tracks
  in the west 49 um.
- **Slew margin 30%** in the partition's repair after global route.
- **Leaf clock clusters within 20 um** (CTS_CLUSTER_DIAMETER), since taken
  out again (below).
- **Top:** scan ports untimed for setup in the func mode; the tree buffers its
  own long segments every 80 um and clusters macro clock sinks within 50 um
  (CTS_ARGS); the grid's halo around the partitions 0.5 um; 30 global-route
  rounds.

Partition
---------

.. list-table:: Slow corner setup and worst hold, ``scripts/flow_report.tcl``
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cells
     - SLVT
   * - clock tree (r10)
     - +29.9
     - +13.7
     - 65,374
     -
   * - clock tree (this pass)
     - +20.6
     - +12.3
     - 62,617
     - 13.1%
   * - global route (r10)
     - +0.9
     - +13.8
     - 66,541
     - 16.1%
   * - global route (this pass)
     - +0.6
     - +1.3
     - 65,033
     - 13.2%

Global route took 57 minutes at 4 threads (its repair inserted 50 buffers for
setup and 61 for hold).

Clock-pin slew at TT, read from the global routes (``estimate_parasitics
-global_routing``) over all 10,098 register clock pins: run r10 had 50 over
60 ps (worst 99.8 ps), and its final layout 41 (100.0 ps), so the global route
already shows the miss. This pass has 292 over 60 ps, worst 109.0 ps. The
leaf nets of the line gates are the cause in both. Their half-perimeter over
the sinks: median 54.1 um and 403 of 491 over 40 um after r10's tree, median
67.2 um and 484 over 40 um after this one. The same trees built in a scratch
session on this pass's placement without the 20 um bound, with
``-sink_clustering_size 8``, or with ``-sink_buffer_max_cap_derate`` 0.003 or
0.5, all gave the same spans (median 67.3 um): the tree builder splits a
gated net by buffer load and ignores those bounds there, while the bound
tripled the register tree's buffers (169 to 492). It is taken out again. The
registers of one line gate lie farther apart with the pins spread, and a leaf
that spans 44 x 29 um behind a BUFx12 reads 17.7 ps at the driver and up to
109 ps at its sinks.

The fix, ``flow/common/clock_leaves.tcl`` after the tree: each leaf net whose
register clock pins span more than 25 um (half-perimeter) has its sinks
halved across the longer side of their box until every group spans 25 um at
most, and each group gets a BUFx4 of its own at its centre. Tried in a scratch
session on this pass's database after the tree (then legalized and routed
globally, clock-pin slew at TT read as above): 406 leaf nets split behind
1,651 buffers, and the pins over 60 ps fell from 292 to 30, all 30 on one
register leaf (``clknet_leaf_12_clk_regs``) that also carried both SRAMs'
25 fF clock pins, hung there by ``flow/common/macro_clocks.tcl`` (71 fF on a
BUFx8). With a BUFx8 of its own before each SRAM clock pin as well: 0 pins
over 60 ps, worst 44.0 ps. Both are in the flow from commit 77ad249; their
effect on timing after the tree's repair is not yet measured.

Top
---

.. list-table:: Slow corner setup and worst hold, ``scripts/flow_report.tcl``
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - placement (r11)
     - -178.6
     - -646.8
     - -53.3
     - 22,478
   * - placement (this pass)
     - 0.0 (+23.6)
     - 0
     - -29.1
     - 22,607
   * - clock tree (r11)
     - -236.9
     - -2,566.2
     - +2.3
     - 27,619
   * - clock tree (this pass)
     - -166.0
     - -981.1
     - -4.6
     - 28,050
   * - global route (r11)
     - -279.6
     -
     -
     -
   * - global route (this pass)
     - -226.1
     - -2,985.3
     - -24.4
     - 28,050

- The first tree with ``-macro_clustering_size 1`` crashed the tree builder
  (signal 11 in ``writeClockNetsToDb``, after "clustering size of 0"); a
  50 um bound on macro clusters serves instead.
- The worst path after the tree still comes from clock skew: a register
  clocked at 701 ps launches into ``u_mpm.mode_left[3]``, clocked at 564 ps,
  through a 166 ps hold buffer.
- Global route: with 10 rounds one net, a repair buffer pair from the column
  gap (x 221) to the merge registers that placement put in the strip (x 12),
  kept 81 gcells of M6 overflow over ``u_part0``'s SRAMs, where the
  partition leaves M6 no capacity, and the flow's closing incremental route
  stopped (GRT-0116). With 30 rounds: no overflow (M2 20.6%, M3 18.3%, M4
  19.0%, M5 9.5%, M6 7.5% used).
- Detailed route, four iterations as in r11 (79 minutes at 6 threads):
  14,978, 3,549, 2,802, then 319 violations, against r11's 25,951, 11,942,
  11,066 and 6,438. Of the 319: 101 end-of-line keep-out, 85 shorts, 77 metal
  spacing, on M2 (137), M3 (106) and M4 (59); 225 lie at x 0 to 50 um and 57
  at x 200 to 250 um, nearly all at y 125 to 175 um: where the spine meets
  the strip and where it crosses the column gap.

The picture of the top after its tree (``scripts/flow_image.tcl``,
``runs/r13_top_cts.png``) shows the spine's logic over its west half and the
column gap, as in r11; the spine east of x 320 um stays nearly empty.

Partition tree with the clock-leaf hook
---------------------------------------

The partition's tree stage again, at commit c91e440 with the hook in the
flow, on the same placement (4 threads): the first try stopped with
EST-0104 ("inconsistent parasitics state") when ``macro_clocks.tcl`` called
``insert_buffer`` after connecting pins through odb; the second on a
variable that ORFS's procedure scope hid (``::ims_dbu``). With both fixed the
hook split 393 leaf nets behind 1,625 BUFx4, and after the tree's repair:
setup +23.2 ps, hold +0.9 ps, 65,129 cells, SLVT 12.7% (without the hook:
+20.6 ps, +12.3 ps, 62,617 cells, 13.1%).

Its global route (57 minutes at 4 threads): setup -7.1 ps (TNS -8.6 ps),
hold +1.6 ps, 66,384 cells, SLVT 13.1%; clock-pin slew at TT read from the
global routes: 1 pin over 60 ps (79.1 ps at ``u_refstore.b_above_end[1]``),
against 292 on the same placement without the hook and 50 on run r10.
