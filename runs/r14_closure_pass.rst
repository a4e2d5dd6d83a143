Closure pass r14: partition with the clock-leaf hook, ECO slew repair, top clock leaves
=====================================================================================

A pass in the trial build folder of run r13, beside the release run r12. The
partition went on from run r13's global route (synthesis and placement at
commit 6d5532e, the tree with ``flow/common/clock_leaves.tcl`` at commit
77ad249; the sources of those stages are unchanged since, apart from
``CTS_CLUSTER_DIAMETER``, which r13 took out before its tree). The top ran
as trial t14 on the partition's views after its tree, from run r13's
placement. All figures come from the flow's logs, ``scripts/flow_report.tcl``
and probes of the databases named here.

Partition
---------

- **Detailed route** (6 threads, 1 h 43 min, peak 24 GB): 29,172, 6,392,
  4,711, 218, 28, 4, 4 and 0 violations after iterations 0 to 7.
- **ECO, Vt round:** extracted before it, setup -48.8 ps, hold +1.4 ps, 15
  pins over the slew limit. 421 cells took a faster Vt for setup, and one
  more, the driver of pins over their slew limit (new in this pass: the
  drivers found under the extraction take the fastest Vt of their size).
  Extracted after it: setup +30.0 ps, 9 slew pins.
- **ECO, repair round (tried, not kept):** the drivers left (``place9389``,
  BUFx12f_SL with 27 sinks, and ``place7105``, BUFx6f_SL with 17) were made
  stronger (BUFx16f, BUFx8); the resizer's ``repair_design`` found nothing,
  as it judges slew from its own wire estimate. 165 nets were routed again.
  The detailed router stopped on DRT-1231 at an SE pin of an untouched
  scan flop in each of the first two rounds (``u_refstore.ref_left0[864]``,
  ``ref_left2[401]``); the retry, which now reads the pins from the router's
  captured output (the session's log is not flushed while it runs, so the
  retry had never found a pin before), rerouted their nets, and the third
  round routed. It left 356 violations (180 shorts) over 60 x 30 um around
  the two stronger drivers' nets, where the Vt round had left none, and 2
  slew pins. The partition keeps the Vt round alone; the repair round now
  also reroutes every scan enable net up front (294 nets on 9,997 SE
  pins), which has not yet run.
- **Final** (Vt round alone): WNS 0, hold +2.2 ps, 66,384 cells, SLVT
  13.7% (``scripts/flow_report.tcl``), then GDS and the hand-off views.
- **Sign-off** (``signoff run -j 4 --record``, 21:01 to 21:48, with the
  pending rows of ``main``): SIGNOFF OPEN, 24 checks passed (slack at every
  corner and mode, lvs, routing, drc, grid, IR, power, gate simulation,
  mutants, equivalence and the rest); nothing failed outright. Open:

  - ``electrical``: 9 pins over the 0.32 ns slew limit at SS (run r12: 24),
    worst ``place9386/A`` 0.3296 ns; 8 at TT, 16 at FF (worst 0.3361 ns).
    All lie on two nets, behind ``place9389`` (BUFx12f_SL, 27 sinks) and
    ``place7105`` (17 sinks), which are already in the fastest Vt: only a
    stronger cell and its rerouting mend them (the repair round above).
  - ``clocks``: clock-pin slew at TT over 60 ps on 1 of 9,997 pins (run r12:
    44), 74.8 ps at ``u_refstore.b_above_end[1]``. That register hangs on a
    branch net of the tree, beside seven leaf buffers, 26 um from its
    BUFx12 driver: the leaf hook takes only nets whose every load is a
    register, so it passed this one over.

  The clone lies outside the project's usual place, so ``lock`` reads N/A.

Picture of the final layout: ``runs/r14_part_final.png``.

Top clock leaves (trial t14)
----------------------------

On run r13's top placement (views of the partition after its tree), the
tree again with ``flow/common/clock_leaves.tcl`` at a 25 um span. Clock-pin
slew at TT read from the global routes over 5,053 register clock pins:

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 60 ps
     - worst
   * - run r13 (no hook)
     - 349
     - 268.7 ps (``u_refdist.g_entry[2].tag_q[5]``)
   * - span over 25 um split (90 nets, 229 BUFx4)
     - 230
     - 210.5 ps
   * - and a buffer beside the registers of each leaf whose driver lies over
       25 um from their box (61 more)
     - 0
     - 44.3 ps (scratch session); 44.9 ps in the flow (151 nets, 290 BUFx4)

The reference distributor's entry gates sit at the west edge with the first
stages of their trees, 70 um from registers that span 25 um, so their
leaves missed the span rule. Setup after the tree is unchanged (-166.0 ps),
global route has no overflow.

Top port-register skew (finding)
--------------------------------

The interface counts the ports from the mean clock arrival of the top's
registers, and the registers on port paths must lie within 47.3 ps of it.
A probe of the arrivals at SS (placement estimate after the tree, and the
flow's extraction of run r12's final layout) gives:

- run r12 final: mean 730.7 ps over 4,892 registers; 121 of the 323 port
  registers beyond 47.3 ps (sign-off: 123 of 328, with the partitions),
  all late;
- trial t14 after the tree: mean 635.0 ps; 108 beyond, all late
  (``u_ingest`` 605 to 706 ps, ``u_list_fifo`` 644 to 701 ps).

The late ones hang behind slew-repair buffers that the tree builder adds
after balancing: ``load_slew4707`` (BUFx16f, 25 leaf buffers along the west
edge, x 4 to 22 um, y 150 to 262 um) hangs 150 to 200 um from the
level-five buffer above it and adds 50 to 65 ps. A scratch hook that hung
such leaves one or more stages higher found no stage within 100 um, and
allowed 250 um it made the worst +99.9 ps (from +70.2). The top's tree needs
its own trunk to the west edge; the hook was not kept.

Top detailed route (trial t14)
------------------------------

With twelve rounds allowed (``DETAILED_ROUTE_END_ITERATION``), on the
t14 tree (views of the partition after its tree), 4 threads, violations
after each iteration: 15,186 (27 min), 3,659 (28 min), 2,912 (14 min), 330
(8 min), 93, 33, 21, 21 (2 to 7 min each), then 4 after the ninth (17 min) (run r13 stopped after four: 319; r12 on the final
views: 1,862). The trial was stopped there, before its ECO.

Top on the final partition views (r14)
---------------------------------------

A clone of commit 5eac98f in a build folder of its own, from synthesis, on
the r14 partition's hand-off views, 4 threads, with the top's new tree
settings (leaf span and reach):

.. list-table:: ``scripts/flow_report.tcl``, slow corner setup and worst hold
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement (r12)
     - -67.7
     -
     -
   * - placement
     - 0.0
     - 0.0
     - -59.9 (before the tree)
   * - clock tree (r12)
     - -187.7
     -
     -
   * - clock tree
     - -62.3
     - -390.0
     - -11.0
   * - global route (r12)
     - -173.9
     - -917.3
     - -22.0
   * - global route
     - -81.1
     - -444.1
     - -12.6

Global route has no overflow. The worst setup path at global route ends in
``u_mpm.mode_above``. Its detailed route (4 threads, twelve iterations
allowed) left 16,424 violations after iteration 0 and 3,947 after
iteration 1 (r12 on the same flow before the pins were spread: 19,470 and
6,287), and was stopped there, 1 h 8 min in; the global route is saved for
the next pass.
