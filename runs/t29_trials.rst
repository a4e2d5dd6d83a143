Trials t29, t30 and p30: the flow changes after release 1.0
============================================================

After release run rel1 the flow gained repair on the top's global routes,
the hold cleanup and useful skew after the top's tree, delay cells at the
partition's SRAM inputs, a clock buffer beside far registers on the
partition's branch nets, and the mode map SRAM's own supply grid. None of
them had been through a flow run. We ran them in trial clones on rel1's
databases, each to global route, at two to four threads beside the next
release run.

- **p30** (partition, ``main`` at ``b3bcb3d``): rel1's placement, tree and
  global route.
- **t29** (top, ``b3bcb3d`` with the macro edge blockages of ``main``):
  rel1's synthesis, then floorplan to global route on rel1's partition views.
- **t30** (top, ``main`` at ``a4cae88`` with the scan enable exception of
  ``12a4241``): as t29, on rel1's partition re-modelled at 150 ps of input
  slew (``IMS_PIN_SLEW``), with the top's new M4 and M5 dense shares.

Partition
---------

The SRAM hold step placed 132 delay cells at 140 SRAM inputs, and the leaf
split 395 nets behind 1,616 buffers (rel1: 394 and 1,615)::

   [INFO FLW-0961] sram hold: 132 delay cells at 140 SRAM inputs

.. list-table:: Partition, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - rel1
     - p30
   * - tree
     - +56.0 ps, hold -6.3 ps
     - +48.0 ps, hold -6.3 ps
   * - global route
     - +26.6 ps, hold -8.2 ps
     - +37.1 ps, hold -2.0 ps

Trial p31 ran the partition from rel1's floorplan with the 40 ps setup
margin then derived from rel1 and the scan enable exception (``main`` at
``ef3bc88``). The repair after the tree found 399 endpoints below the
margin (rel1: 1,705 below 65 ps), and the tree read +26.8 ps with hold
-6.2 ps, but global route read -6.1 ps (TNS -6.6 ps) with hold +3.9 ps. The
margin is 50 ps since (the flow set-up note).

At global route the worst hold paths of p30 run from the ``fill_data``
inputs into ``fill_data_q`` (-2.0 ps), which the ECO's hold repair covers.
The SRAM write data no longer leads. p30 was not routed, so its clock-pin
slew at TT, the other miss of rel1, was not measured.

Top
---

In t29 the hold cleanup moved 15 loads ahead of 58 hold cells and removed
14, and useful skew padded 13 of the 14 registers below the setup margin,
which took the tree's reading from -44.1 ps (rel1) to +24.0 ps. Global
route then read -43.5 ps (TNS -395.4 ps), into ``u_merge.best_mode`` from
``rank_cost_s``, a port register 69.7 ps later than its capture register.

The repair after global route never reached that path. The flow's SDC
leaves ``scan_en`` free so that shift paths get their hold repair, and its
tree into every SE pin then read -415 ps at func speed. The repair spent
all its moves there::

   [INFO RSZ-0094] Found 4471 endpoints with setup violations.
       0* | ... | -415.415 |   -55888.9 |  -382228.4 |   4471 | u_ring.settings_hold\[26\]$_DFFE_PP_/SE
    final | ... | -409.736 |   -55883.3 |  -274088.1 |   4055 | u_ring.settings_hold\[24\]$_DFFE_PP_/SE

Sign-off holds ``scan_en`` constant in both modes, so the flow's SDC now
drops setup from it at both levels and keeps its hold checks (commit
``12a4241``). The same SE pins had stood below the partition's margin too.

t30 adds that exception and the partition's 150 ps models. Placement
buffered the partition inputs to the new limit (1,588 and 717 buffers in
its two repairs against 1,239 and 783 in t29). The repair after the tree
found 14 endpoints below the margin instead of thousands, and global route
ended with no overflow:

.. list-table:: Top, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - rel1
     - t29
     - t30
   * - tree
     - -44.1 ps, hold +16.9 ps
     - +24.0 ps, hold +4.5 ps
     - +12.7 ps, hold +4.7 ps
   * - global route
     - -77.2 ps (TNS -683.0), hold -35.0 ps
     - -43.5 ps (TNS -395.4), hold +2.6 ps
     - +8.5 ps, hold +20.6 ps
   * - cells at global route
     - 30,145
     - 30,760
     - 31,149

The repair after global route in t30 found 79 endpoints below the 40 ps
margin and placed 361 hold buffers in 151 s; in t29 it ran 899 s.

t30 to sign-off
---------------

t30 went on to detailed route with the macro edge blockages added to its
global-route database (``main`` at ``4d94033``). The route ended with 0
violations after 12 iterations (17,032 after the first, 5 after the tenth
and eleventh). Extracted before the ECO it read -42.5 ps with hold +1.9 ps
and no slew or capacitance violation, and the Vt ECO swapped 12 cells. The
final stage and ``signoff run signoff/ims.toml -j 4`` with the layout
checks (``--only`` slack, clocks, electrical, ir, drc, routing, lvs, grid,
placement, macros, power, corners, parasitics, sdc, constrained,
exceptions, levels, goals, structure, size) followed, on rel1's final
partition and its 150 ps views:

- slack: setup +5.4 ps at SS (into ``u_part1/fill_data[84]``), hold
  +11.2 ps at FF, in both modes; every corner passes;
- no pin over its slew, capacitance or fanout limit at SS, TT or FF,
  including the partitions' 150 ps input limit;
- static IR drop VDD 1.73% and VSS 1.61% with the mode map's own grid
  (rel1: 2.89% and 2.69%);
- ``clocks`` 16 of 16, ``lvs`` 7 of 7 and ``drc`` (0 kit violations) pass.

The verdict lists only misses that the layout does not have::

   SIGNOFF FAIL ims (not signed off): 14 passed; failed: routing, ir, slack, electrical, goals; open: levels; ...
   routing | nothing fails under the pending row ims:routing: remove the row
   slack | nothing fails under the pending row ims:slack: remove the row

``routing``, ``ir``, ``slack`` and ``electrical`` fail only on their
pending rows, which no longer cover a miss and are removed since.
``goals`` wants the bench's CTU figure, which this run left out, and
``levels`` reads rel1's partition report.

The top's RC figures on the routed database before the ECO (``check_rc.tcl``)
read M2 to M6 within 2.9% with the new shares, M7 -6.1%, and 523 of the
1,000 worst paths beyond 5% (median -4.3%): the global-route estimate is
faster than the extraction on most of them, and the setup WNS moves from
-9.2 ps to -42.4 ps.

Flat timing (``make check-flat-timing`` on t30's sign-off netlist and
extraction with rel1's partition, ``main`` at ``d4e059c``) passes at SS in
both modes, setup +16.0 ps and hold +0.3 ps, where rel1 read -93.9 ps. At FF
it misses hold by -3.1 ps in both modes, into ``g_bank[0].u_mem.u_macro``
of each partition from ``fill_data_q[107]``: rel1's own partition miss,
which rel2's SRAM delay cells cleared.

Not checked
-----------

- The partition's models at 150 ps were made from rel1's final partition,
  not from p30 or p31, and t30's sign-off used rel1's partition sign-off.
- t30 is a trial: its stages ran in a clone with uncommitted files, and its
  function checks (bench, coverage, mutants, gate simulation, equivalence)
  were not run.
