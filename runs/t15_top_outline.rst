Trial t15: the top at 52%
=========================

The top was built from synthesis at commit f606b20 on run r14's final
partition views, to judge the new outline at global route before the top
goes further. Only the outline changed against run r14 (the strip from 25 to
24 um, the column gap from 12 um to the partitions' grid with placement
blocked in it), so the clock tree, the RC table and the margins are still
r14's. Figures come from ``scripts/flow_report.tcl``, the flow's logs and
probes of the databases named here.

Outline
-------

``pre_floorplan.tcl`` wrote::

   strip_um 24.030
   core_um 413.370 x 288.630
   die_um 415.530 x 290.790

The die is 120,832 um2 against the goal of 121,000 um2 (r12: 124,113), at
1.43:1. The column gap came out at 1.94 um after the partitions' snap to
0.432 um.

Global route
------------

The global route of the tree's database ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              430367        114887           26.70%             0 /  0 /  0
   M3              536575        114007           21.25%             0 /  0 /  0
   M4              413659         92603           22.39%             0 /  0 /  0
   M5              429916         51104           11.89%             0 /  0 /  0
   M6             1039772         84758            8.15%             0 /  0 /  0
   M7             2535591         22950            0.91%             0 /  0 /  0
   Total          5385880        480309            8.92%             0 /  0 /  0

The strip's and the spine's rows were read by a probe of the databases that
sums the cells whose centre lies in each region:

.. list-table::
   :header-rows: 1

   * - region, stage
     - r14 (rows / cells, um2)
     - t15 (rows / cells, um2)
   * - strip, placed
     - 4,330 / 1,802 (41.6%)
     - 4,089 / 1,926 (47.1%)
   * - strip, global route
     - 4,330 / 2,281 (52.7%)
     - 4,089 / 2,416 (59.1%)
   * - spine, placed
     - 3,955 / 1,558 (39.4%)
     - 3,824 / 1,657 (43.3%)
   * - spine, global route
     - 3,955 / 1,745 (44.1%)
     - 3,824 / 1,849 (48.4%)

.. list-table:: Against run r14
   :header-rows: 1

   * - figure
     - r14
     - t15
   * - WNS placed / after the tree / global route (ps)
     - 0 / -62.3 / -81.1
     - 0 / -66.1 / -79.8
   * - TNS at global route (ps)
     - -444.1
     - -1,056.0
   * - hold at global route (ps)
     - -12.6
     - -72.7
   * - overflow
     - 0
     - 0
   * - wire length (um)
     - 337,530
     - 329,192
   * - cells and taps (um2)
     - 4,183
     - 4,164

The outline holds at global route: no overflow, and the strip's density
rose by about 6 points. The timing moved with the tree, not the outline. The
worst setup paths after the tree run from the reset synchronizer to the
partitions' ``rst_n`` (-66.1 ps, 457 ps of clock skew against the
partitions' clock pins), and the worst hold path at the fast corner runs
from ``u_refdist`` into ``fill_data_s`` with 176 ps of skew (-72.7 ps).
Both belong to the top's clock tree, which the designed tree replaces.

Checks on the placed top
------------------------

The floorplan check passed the placed top (58 checks, utilization 45.8%
before the tree), and failed a copy without the mode map SRAM, written by a
scratch script that deletes ``u_mpm.u_map.u_macro``::

   MISS expected three fakeram_256x64 and one fakeram7_64x28 in the top, found 3: fakeram_256x64 fakeram_256x64 fakeram_256x64
   check_floorplan ims: 57 checks, 1 misses

The utilization script, now holding each level to its target within 3
points, failed run r12's final top and passed run r14's final partition::

   check_utilization ims: utilization 40.7%, target 52% within 3 points
   check_utilization ims: MISS utilization 40.7% is more than 3 points from 52%
   check_utilization ims_part: utilization 48.0%, target 48% within 3 points
   check_utilization ims_part: pass

Detailed route
--------------

The detailed route went on at 4 threads (1 h 49 min) for the violation map
of the new outline. A script that sorts the router's reports by floorplan
region gave:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - where
   * - 0
     - 15,592 (r14: 16,424)
     -
   * - 1
     - 3,783 (r14: 3,947)
     -
   * - 5
     - 37
     - 28 in the spine's west half (M2 8, M3 13, M4 5, M5 1, V3 1), 9 in the
       strip's rows
   * - 12
     - 3
     - M2 spacing at the east edge of ``u_recon.g_bank[0]``'s SRAM (2) and
       the west edge of ``u_part2`` (1)

Sign-off of the outline
-----------------------

The ECO stage (Vt round, extracted before it: setup -164.8 ps, hold
-90.9 ps, 90 slew pins) and the final stage followed, and ``signoff run -j
4 signoff/ims.toml`` ran on the final layout with run r14's partition views,
GDS and sign-off report. Against run r12:

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - t15
   * - ``lvs``
     - 132 shorts
     - no short; the only miss is the pending row ``ims:lvs``, now removed
   * - ``routing``
     - 30 of 34 rule items fail
     - 3 M2 spacing violations
   * - ``ir``
     - VDD 36.9% on a spine rail, VSS 2.69%
     - VDD 2.867% and VSS 2.674%, both at the mode map SRAM
   * - ``electrical``
     - 152 slew pins at SS
     - 38, worst 0.6256 ns
   * - ``clocks``
     - port-register skew 140.3 ps
     - 132.5 ps (146 of 323 port registers over 47.3), clock-pin slew passes
   * - ``slack``
     - setup -158.2 ps, hold -34.6 ps at FF
     - setup -131.5 ps (``u_mpm.q_rd`` into ``u_sched.queue_full``), hold
       -91.5 ps at FF (``u_refdist`` into ``fill_data_s``)

``crossings`` failed on the scan inputs into the partitions in the func mode,
which commit 6a302ed lists as a static crossing. ``grid``, ``equiv``,
``gatesim`` (22 of 22), ``mutants``, ``coverage``, ``bench`` (15 of 15),
``power``, ``macros``, ``sdc``, ``constrained`` and ``exceptions`` passed.
The run was stopped in ``drc`` (238 of 252 windows done) to free the cores
for run t17's sign-off, so ``drc``, ``levels``, ``goals`` and ``record`` did
not report.

The halo fix of the supply grid works: VDD fell from 36.9% to 2.9%. Both
rails now peak at the mode map SRAM. Run t17, with M5 straps every 1.08 um
over the SRAMs (commit e60823d), read the same there (VDD 2.86%, VSS
2.81%), so those straps were taken out again. The clock and timing misses belong to
the builder's tree, which run t17 replaces.

.. image:: t15_top_final.png
