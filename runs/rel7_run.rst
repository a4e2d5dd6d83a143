Run rel7: the partition with its ECO hold round, and the register ring's reset change
====================================================================================

Run rel7 lays out the block again after the register ring's reset change
(the specification, Changes after the freeze). The change is in the top's
RTL alone, and the partition's stages now read only the files its synthesis
reads, so the partition was built first, from commit ``1c99860`` in a fresh
clone with ``build/`` a link to an empty folder, at the default 8 threads
(``make ims_part-handoff``, started 20:57 UTC on 2026-12-28). Its sign-off
ran in the same clone at commit ``643ed03``, whose partition inputs are the
same, with ``signoff run -j 12`` in place of the Makefile's ``-j 4`` to save
time. The top has not been laid out with the change; trial t40 took it
through global route on the partition's tree views
(runs/t40_top_trial.rst). A CI run and the testbench work shared the
machine.

Partition
---------

Every stage up to the routed database repeats rel6 exactly, as expected at a
fixed thread count: 57,458 cells after synthesis, the tree at setup +19.2 ps
and hold +9.1 ps, global route at +21.2 ps and +1.9 ps, and a detailed route
with 0 violations. The ECO then took its new hold round after the Vt round,
as in trial t38::

   ECO before setup_ps -1.6 hold_ps -2.3 slew_violations 0 cap_violations 0
   ECO 16 cells swapped to another Vt, 0 nets without wire before and after
   ECO before setup_ps 5.7 hold_ps -2.3 slew_violations 0 cap_violations 0
   ECO 40 cells moved or new
   ECO 2367 nets routed again
   ECO after setup_ps 5.7 hold_ps 5.0 slew_violations 0 cap_violations 0

The hold round took about 1 h 5 min at 8 threads and 26 GB. The hand-off
views were written at 01:11, one corner a session.

``signoff run`` of the partition ended at 01:45 in SIGNOFF PASS, with hold
met at every corner and mode::

   PASS  slack        36 of 36 items passed, 238 s
   PASS  bench        8 of 8 items passed, 281 s
   PASS  gatesim      10 of 10 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1466 s
   SIGNOFF PASS ims_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup reads +3.8 ps at SS and hold +4.9 ps at FF (rel6: +5.7 and -1.8 ps).
The 40 hold cells took 1.9 ps of setup from the paths beside them. Port
skew is 17.4 ps at FF, clock-pin slew 27.9 ps at TT, static IR drop 0.128%,
power 31.00 mW, coverage 99.8% of lines and branches, and the mutant check
catches 28 of 30 and 18 of 20 (survivors 12 and 109, as in rel6). The
figures are in ``runs/signoff.csv``.

Project scripts on the partition
--------------------------------

Run by hand from the clone's ``flow/checks.mk`` targets, since ``make
signoff`` was not run, with the partition's four-state reset simulation::

   check_utilization ims_part: utilization 47.8%, target 48% within 3 points
   check_slvt ims_part: SLVT 9939 of 65484 standard cells, 15.2%, at most 35%
   check_rc ims_part: M6     226 nets     3441.9 um, table 0.1432 fF/um, flow     492.8 fF, extracted     499.9 fF (0.1452 fF/um),   -1.4%
   check_rc ims_part: 1000 worst setup paths, 107 beyond 5%, median -0.6%, largest +9.8% at u_lanes.u_best6.entry[0][194]$_SDFFE_PP1P_/D
   check_rc ims_part: fail
   PASS ims_part: 0 of 4 control outputs unknown after reset

and the stage margins, against this sign-off report::

   check_stage_margin ims_part: 4_cts setup slack 19.2 ps, less the 50 ps margin -30.8 ps, -34.6 ps from sign-off
   check_stage_margin ims_part: 5_1_grt setup slack 21.2 ps, less the 50 ps margin -28.8 ps, -32.6 ps from sign-off
   check_stage_margin ims_part: pass

The RC check reads the routed database before the ECO, which is rel6's, so
its figures are rel6's. Every layer lies within 1.5%.

.. list-table:: Partition, setup / hold (ps)
   :header-rows: 1

   * - stage
     - rel6
     - rel7
   * - global route
     - +21.2 / +1.9
     - +21.2 / +1.9
   * - extracted, before the ECO
     - -1.6 / -2.3
     - -1.6 / -2.3
   * - after the ECO
     - +5.7 / -2.3
     - +5.7 / +5.0
   * - sign-off
     - +5.7 / -1.8
     - +3.8 / +4.9

What did not run
----------------

The top's flow was started at commit ``77e4ed2`` in the same clone, with
the partition's final views, and reached its clock tree: 22,462 cells after
synthesis, setup +17.7 ps and hold +0.5 ps after the tree (hold is repaired
again at global route). Its later stages, its sign-off, the scan shift,
the top's reset simulation, flat timing and the top's project scripts have
not run with the register ring's change. ``runs/rel7_part_final.png`` was drawn from the partition's
final layout with ``scripts/flow_image.tcl`` and ``scripts/flow_image.py``.
