Trial t34: a setup round after the hold round at global route
==============================================================

The top's stage margins failed in runs rel3 and rel4 at global route, which
read -46.8 ps against sign-off's +4.0 ps, 90.8 ps below it. The worst path
runs from ``luma_tdata[123]`` through two hold cells into
``u_ingest.fill_data[97]``. Both hold cells were placed by the repair after
the tree, where the path read +50.6 ps of setup at SS and +50.6 ps of hold
at FF. So the hold cells alone do not explain the miss.

Cause
-----

The flow's repair on the global routes fixes setup first and hold second,
then legalizes. In rel4 the setup round took the worst slack from -95.1 ps
to its 40 ps margin, and the hold round then inserted 139 hold cells, most
of them near the west-edge ports. Legalizing them moved the port buffer
``input37`` 21 um, from (1.19, 201.15) to (7.99, 215.46), which is the
largest displacement in the log::

   max displacement           21.2 u

The hold cell ahead of it then drove 5.3 fF instead of 1.0 fF, and the path
gained 87 ps between the tree and global route (hold cell 109.7 to
153.5 ps, port buffer 31.9 to 56.1 ps, second hold cell 114.8 to
142.2 ps). Nothing looked at setup after that.

Fix
---

``flow/common/post_global_route.tcl``, the top's ``POST_GLOBAL_ROUTE_TCL``,
repairs setup once more on the final global routes with the delay cells
still barred, legalizes, and routes the moved nets again. Trial t34 ran
rel4's top from its tree database (commit ``64c6a89`` with the hook) at 8
threads, beside release run rel5. The round found 18 endpoints below the
margin and mended them with 17 Vt swaps, which move no cell::

   0* | ... |  -35.223 | ... |     18 | u_ingest.fill_data\[97\]$_DFFE_PP_/D
   final | 0 | 17 | 0 | 0 | 0 | +0.0% | 40.172 | ... | 0 | u_ingest.fill_data\[51\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
   max displacement            0.0 u

The rest of the flow was unchanged. The detailed route ended with
0 violations (rel4: 1). The ECO's Vt round made 12 swaps and its full round
moved 24 cells and routed 1,311 nets again.

.. list-table:: Top, rel4 and trial t34 (ps, func mode)
   :header-rows: 1

   * - stage
     - rel4 setup / hold
     - t34 setup / hold
   * - clock tree
     - +19.3 / +19.3
     - +19.3 / +19.3
   * - global route
     - -46.8 / +24.8
     - +28.6 / +24.8
   * - extracted, before the ECO
     - -18.4 / -5.6
     - -14.4 / -3.2
   * - after the ECO (its own extraction)
     - +5.1 / +5.5
     - +5.8 / +5.1
   * - sign-off (SS setup, FF hold)
     - +4.0 / +1.0
     - +5.7 / +3.1

The hook's own session read +40.2 ps at global route, the stage report
+28.6 ps, because the report picks the port budgets' reference register
afresh on the global routes.

``signoff run --only slack,routing,drc,lvs,electrical,clocks`` on t34's
final top::

   PASS  routing      6 of 6 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 453 s
   PASS  slack        36 of 36 items passed, 453 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  lvs          7 of 7 items passed, 726 s
   PASS  drc          3 of 3 items passed, 4060 s
   SIGNOFF PARTIAL ims (not signed off): 6 passed

``scripts/check_stage_margin.py`` on that run's report and t34's stage
reports::

   check_stage_margin ims: sign-off setup_slack_func_SS_ns 5.7 ps, setup_slack_ns 5.7 ps
   check_stage_margin ims: 4_cts setup slack 19.3 ps, less the 40 ps margin -20.7 ps, -26.4 ps from sign-off
   check_stage_margin ims: 5_1_grt setup slack 28.6 ps, less the 40 ps margin -11.4 ps, -17.1 ps from sign-off
   check_stage_margin ims: pass

Both readings lie inside the 50 ps window, so the top's stage margins hold
on this trial. ``check_rc ims`` on t34 reads
every layer within 2.7% and 263 of the 1,000 worst paths beyond 5%
(rel4: 245), so the path figure stays open.

What was not run: the whole ``signoff run`` (bench, mutants, gate
simulation and the other checks that do not read the layout were not run
again), flat timing, and a clean ``make signoff`` with the hook. The
partition is unchanged, since only the top sets the hook.
