Runs
====

One row per run, newest last. Slacks are at the slow corner for setup and the
worse of both corners for hold, in the func mode as sign-off reads it, from
``scripts/flow_report.tcl``. Overflow is global placement's density overflow
at its end; the records give the routing estimates. Area is the standard
cells' (taps left out), then the core's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - commit
   * - r01
     - ims_part stand-in
     - placement
     - -341.7
     - -248,029
     - -0.6
     - not kept
     - not routed
     - 6,477 / 18,771
     - flow 881a9f8
   * - r02
     - ims_part, LANES 16 and 8
     - synthesis
     -
     -
     -
     -
     -
     - 11,079 and 10,616 with SRAMs
     - RTL 1651f1d
   * - r03
     - ims_part, LANES 16
     - placement
     - -157.0
     - -23,742
     - -0.4
     - 0.195
     - not routed
     - 9,339 / 27,544
     - flow 881a9f8, RTL 1651f1d
   * - r05
     - ims_part, LANES 8
     - placement, setup repaired
     - -68.6
     - -755
     - -0.4
     - 0.194
     - not routed
     - 8,786 / 26,338
     - flow b61a8d2, RTL b9c075f
   * - r06
     - ims, four r05 partitions as macros
     - placement, setup repaired
     - 0 (slack +39.6)
     - 0
     - -12.1
     - not kept
     - not routed
     - 3,489 / 123,695
     - flow e242070
   * - r07
     - ims_part, LANES 8
     - placement, setup repaired
     - 0 (slack +8.1)
     - 0
     - -0.3
     - not kept
     - not routed
     - 8,599 / 26,279
     - flow 656d8c8, RTL 093faeb
   * - r08
     - ims_part
     - detailed route, ECO measured, final (see record)
     - 0 at global route; +123.5 extracted
     - 0
     - -28.2 extracted, shift paths
     - 0
     - 0 after round 6
     - 9,489 / 26,131
     - flow 83bbd59 to 164de68, RTL 83bbd59
   * - r09
     - ims, four r08 partitions as macros
     - global route, stopped on overflow
     - -217.7 after the tree
     - -3,763
     - -100.2 after the tree
     - 6,994, then 1,100
     - not routed
     - 3,473 / 123,309
     - flow 83bbd59 to 164de68, RTL 83bbd59
   * - r10
     - ims_part, M6 open to the top outside the SRAMs
     - detailed route, Vt ECO, final (see record)
     - 0 (+0.9) at global route; -28.9 extracted, +30.0 after the Vt ECO
     - -254.5 extracted
     - +13.8 at global route; +5.7 extracted
     - 0
     - 0 after round 6
     - 9,598 / 26,131
     - flow 31f5ccc to the Vt ECO's commit, RTL 83bbd59
   * - r11
     - ims, four r10 partitions (views after their tree)
     - detailed route (four iterations), final, GDS
     - -279.6 at global route; -318.6 extracted
     - -8,716 extracted
     - -37.4 extracted
     - 0 at adjustment 0 (1,826 at 0.10)
     - 6,438
     - 4,098 / 123,309
     - flow 31f5ccc to this commit, RTL 83bbd59
   * - r12
     - ims_part of the release run (``make signoff``, clean checkout)
     - detailed route, Vt ECO, final, GDS, views, ``signoff run``
     - -47.3 at global route; -48.1 extracted, +30.2 after the Vt ECO and at sign-off
     - -655.6 at global route
     - +7.8 at global route; +5.3 extracted
     - 0
     - 0 after iteration 7
     - 9,549 / 25,961 at global route
     - 82ba719 (1eeeb8a and a Makefile fix, not kept), RTL 1eeeb8a
   * - r12
     - ims of the release run, on the final partition views
     - detailed route (four iterations), Vt ECO, final, GDS, views, ``signoff run``
     - -173.9 at global route; -182.3 extracted; -163.1 final; -158.2 at sign-off
     - -917.3 at global route; -1,813.6 final
     - -22.0 at global route; -35.0 final; -34.6 at sign-off (FF)
     - 0
     - 1,862
     - 4,107 / 122,568
     - 82ba719, RTL 1eeeb8a
   * - r13
     - ims_part and ims, trial: pins spread, top tree and grid settings
     - ims_part global route; ims detailed route (four iterations)
     - ims_part +0.6, ims -226.1 at global route
     - ims -2,985.3 at global route
     - ims_part +1.3, ims -24.4 at global route
     - ims 0 (30 rounds)
     - ims 319
     - ims_part 9,343 / 25,961; ims 4,150 / 122,568
     - ims_part 6d5532e, ims df82674 to 40ee520, RTL 1eeeb8a
   * - r14
     - ims_part, from r13's global route
     - detailed route (iteration 7), Vt ECO, final, GDS, views, ``signoff run``
     - -7.1 at global route; -48.8 extracted, +30.0 after the Vt ECO; 0 final; sign-off setup passes
     - -8.6 at global route
     - +1.6 at global route; +2.2 final
     - 0
     - 0 after iteration 7
     - 9,568 / 25,961
     - ims_part 6d5532e to 77ad249, ECO 2e3ac9c, RTL 1eeeb8a
   * - r14
     - ims on the r14 partition's views
     - detailed route (two of twelve iterations, stopped)
     - 0 placed, -62.3 after the tree, -81.1 at global route
     - -444.1 at global route
     - -12.6 at global route
     - 0 (global route)
     - 3,947 after iteration 1
     - 4,183 / 122,568
     - 5eac98f, RTL 1eeeb8a
   * - t14
     - ims trial on the partition's views after its tree
     - detailed route (nine of twelve iterations)
     - -166.0 after the tree
     - -1,008.4 after the tree
     - +10.8 after the tree
     - 0 (global route)
     - 4 after iteration 8
     - 4,184 / 122,568
     - 1bc7909, RTL 1eeeb8a
   * - t15
     - ims at 52%, on the r14 partition's views
     - detailed route (twelve iterations)
     - 0 placed, -66.1 after the tree, -79.8 at global route
     - -1,056.0 at global route
     - -72.7 at global route
     - 0 (global route)
     - 3 after iteration 12
     - 4,164 / 119,311
     - f606b20, RTL 1eeeb8a
   * - ct3
     - ims trial of the designed tree, t15's outline
     - global route
     - -57.8 after the tree, -56.4 at global route
     - not read
     - -61.5 at global route
     - 0 (global route)
     - not routed
     - not read
     - 5c158be (tree script), RTL 1eeeb8a
   * - t16b
     - ims_part trial from r14's placement: leaf split on branch nets, slew repair after the tree, no gate cloning
     - global route
     - -10.6 at global route (-15.9 with the generated RC table)
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - 6ea1d7b (hooks), RTL 1eeeb8a
   * - t17
     - ims_part with the generated RC table and stage margins
     - global route (detailed route stopped)
     - 0 placed, +56.0 after the tree, +26.6 at global route
     - 0
     - -6.3 after the tree, -8.2 at global route
     - 0 (global route)
     - not routed
     - 9,505 / 25,961
     - 69d39d0 to placement, 1347e64 from the tree, RTL 49cfe73
   * - t17
     - ims with the designed tree, the generated RC table and stage margins, on the r14 partition's views
     - Vt ECO, final, ``signoff run`` of the layout checks
     - 0 placed, -51.0 after the tree, -84.3 at global route; -89.4 extracted before the ECO, -80.1 at sign-off
     - -146.6 after the tree, -700.8 at global route
     - -49.1 after the tree, -79.1 at global route; -80.4 at sign-off (FF)
     - 0 (global route)
     - 3 after iteration 12; 4 at sign-off
     - 4,363 / 119,311
     - 1347e64 to placement, 5c158be from the tree, RTL 49cfe73
   * - t18
     - ims with the partitions' reset register, on the r14 partition's views
     - global route
     - 0 placed, -58.7 after the tree, -74.0 at global route
     - -63.1 after the tree, -161.0 at global route
     - +8.4 after the tree, -5.7 at global route
     - 0 (global route)
     - not routed
     - 4,364 / 119,311
     - cfacff7, RTL cfacff7
   * - t19
     - ims trial: t18's placement, the fill bus on the designed branch and the clock gates padded
     - global route
     - -71.5 at global route
     - -71.5 at global route
     - +2.7 at global route (shift mode -15.0)
     - 0 (global route)
     - not routed
     - 4,350 / 119,311
     - ec33f2c (tree script), RTL cfacff7
   * - t23
     - ims trial: t18's placement, repair on the global routes and the hold cleanup (t20 to t27 in runs/t20_top_timing.rst)
     - global route
     - -60.6 at global route
     - -62.8 at global route
     - +24.5 at global route
     - 0 (global route)
     - not routed
     - 4,424 / 119,311
     - 4d9866d (flow), RTL cfacff7
   * - rel1
     - ims_part, release 1.0 from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 25 passed)
     - met at every stage; +26.3 extracted before the ECO, met at sign-off
     - 0
     - -6.3 after the tree, -8.2 at global route; -3.1 at sign-off (FF, SRAM write data)
     - 0 (global route)
     - 0 after iteration 8
     - 9,505 / 25,961
     - 3d45ae2
   * - rel1
     - ims, release 1.0 from a clean checkout, on rel1's partition views
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 23 passed)
     - -44.1 after the tree, -77.2 at global route; -93.5 extracted before the ECO, -60.2 after it and at sign-off
     - -44.1 after the tree, -683.0 at global route, -64.0 final
     - +16.9 after the tree, -35.0 at global route; -34.5 at sign-off (FF)
     - 0 (global route)
     - 4 after iteration 12
     - 4,354 / 119,311
     - 3d45ae2
   * - p30
     - ims_part, trial on rel1's placement (SRAM hold cells, leaf reach)
     - global route
     - +48.0 after the tree, +37.1 at global route
     - 0
     - -6.3 after the tree, -2.0 at global route
     - 0 (global route)
     - not routed
     - 9,495 / 25,961
     - b3bcb3d
   * - t29
     - ims, trial from rel1's synthesis on rel1's partition views (mode map grid, repair at global route, hold cleanup, useful skew)
     - global route
     - +24.0 after the tree, -43.5 at global route
     - -395.4 at global route
     - +4.5 after the tree, +2.6 at global route
     - 0 (global route)
     - not routed
     - 4,428 / 119,311
     - b3bcb3d with the macro edge blockages
   * - t30
     - ims, as t29 on rel1's partition re-modelled at 150 ps of input slew, with setup from scan_en dropped in the flow
     - global route
     - +12.7 after the tree, +8.5 at global route
     - 0
     - +4.7 after the tree, +20.6 at global route
     - 0 (global route)
     - routing
     - 4,440 / 119,311
     - a4cae88 with 12a4241's SDC
   * - p31
     - ims_part, trial from rel1's floorplan with a 40 ps setup margin and setup from scan_en dropped
     - global route
     - +26.8 after the tree, -6.1 at global route
     - -6.6 at global route
     - -6.2 after the tree, +3.9 at global route
     - 0 (global route)
     - not routed
     - 9,525 / 25,961
     - ef3bc88
   * - rel2
     - ims_part, make signoff from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 25 passed: a stale pending row and the die goal)
     - +37.1 after the tree, +35.0 at global route; +16.7 extracted before the ECO and at sign-off
     - 0
     - +8.8 after the tree, +3.5 at global route; -1.6 at sign-off (FF, one scan input)
     - 0 (global route)
     - 0 after iteration 8
     - 9,491 / 26,094
     - b3bcb3d
   * - rel2
     - ims, make signoff from a clean checkout, on rel2's partition views
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 22 passed)
     - +16.7 after the tree, -20.2 at global route; -5.3 extracted before the ECO, +8.0 at sign-off
     - -46.2 at global route
     - -1.9 after the tree, +5.4 at global route; -3.9 at sign-off (FF, 2 endpoints)
     - 0 (global route)
     - 8 after iteration 12
     - 4,425 / 119,878
     - b3bcb3d
   * - rel3
     - ims_part, make signoff from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 27 passed: only a stale pending row)
     - +19.2 after the tree, +16.3 at global route; -1.9 extracted before the ECO, +5.6 at sign-off
     - 0
     - +9.1 after the tree, +7.6 at global route; +3.1 at sign-off (FF)
     - 0 (global route)
     - 0 after iteration 8
     - 9,581 / 25,961
     - f391e45
   * - rel3
     - ims, make signoff from a clean checkout, on rel3's partition views
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 25 passed)
     - +19.3 after the tree, -46.8 at global route; -18.4 extracted before the ECO, -23.2 at sign-off
     - -36.6 at the final report
     - +19.3 after the tree, +24.8 at global route; -3.6 at sign-off (FF, 12 endpoints)
     - 0 (global route)
     - 1 after iteration 13
     - 4,443 / 119,311
     - f391e45
   * - t31
     - ims, rel3's routed top, ECO run again with a hold-only round after the Vt round
     - ECO
     - -18.4 after the ECO (its own extraction)
     - not read
     - +5.5 after the ECO (its own extraction)
     - not run
     - 0 after the ECO's incremental route
     - not read
     - ce676f2 (working tree)
   * - t32
     - ims, rel3's routed top, ECO run again with a full round after the Vt round
     - final, ``signoff run --only slack,routing,drc,lvs,electrical,clocks``
     - +5.1 after the ECO, +4.0 at sign-off
     - 0 at sign-off
     - +5.5 after the ECO, +1.0 at sign-off (FF)
     - not run
     - 0 after the ECO's incremental route, ``routing`` passes
     - not read
     - ce676f2
   * - rel4
     - ims_part, make signoff from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 28 passed)
     - +19.2 after the tree, +16.3 at global route; -1.9 extracted before the ECO, +5.6 at sign-off
     - 0
     - +9.1 after the tree, +7.6 at global route; +3.1 at sign-off (FF)
     - 0 (global route)
     - 0 after iteration 8
     - 9,581 / 25,961
     - ce676f2
   * - rel4
     - ims, make signoff from a clean checkout, on rel4's partition views
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 29 passed)
     - +19.3 after the tree, -46.8 at global route; -18.4 extracted before the ECO, +5.1 after it, +4.0 at sign-off
     - 0 at sign-off
     - +19.3 after the tree, +24.8 at global route; -5.6 before the ECO, +1.0 at sign-off (FF)
     - 0 (global route)
     - 1 after iteration 13, 0 after the ECO's route
     - 4,443 / 119,311
     - ce676f2
   * - t33
     - ims, rel3's placed top from the tree with a 15 ps hold margin, 4 threads
     - final
     - +27.3 after the tree, +11.5 at global route; -1.7 before the ECO, +5.9 after it
     - not read
     - +8.4 after the tree, +15.0 at global route; -9.0 before the ECO, -2.3 in the final report
     - not read
     - 635 after the ECO's incremental route
     - not read
     - ce676f2 (working tree)
   * - t34
     - ims, rel4's top from the tree with a setup round after the hold round at global route
     - final, ``signoff run --only slack,routing,drc,lvs,electrical,clocks`` (6 passed)
     - +19.3 after the tree, +28.6 at global route; -14.4 before the ECO, +5.8 after it, +5.7 at sign-off
     - 0 at sign-off
     - +19.3 after the tree, +24.8 at global route; -3.2 before the ECO, +3.1 at sign-off (FF)
     - 0 (global route)
     - 0 after iteration 12, 0 after the ECO's route
     - 4,446 / 119,311
     - 64c6a89 (working tree)
   * - rel5
     - ims_part, release run: make signoff from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 28 passed)
     - +19.2 after the tree, +16.3 at global route; -1.9 extracted before the ECO, +5.6 at sign-off
     - 0
     - +9.1 after the tree, +7.6 at global route; +3.1 at sign-off (FF)
     - 0 (global route)
     - 0 after iteration 8
     - 9,581 / 25,961
     - 64c6a89
   * - rel5
     - ims, release run, on rel5's partition views
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 29 passed)
     - +19.3 after the tree, -46.8 at global route; -18.4 extracted before the ECO, +5.1 after it, +4.0 at sign-off
     - 0 at sign-off
     - +19.3 after the tree, +24.8 at global route; -5.6 before the ECO, +1.0 at sign-off (FF)
     - 0 (global route)
     - 1 after iteration 13, 0 after the ECO's route
     - 4,443 / 119,311
     - 64c6a89
   * - t35
     - ims_part, make signoff of main from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 28 passed)
     - +19.2 after the tree, +16.3 at global route; +5.6 at sign-off
     - 0
     - +3.1 at sign-off (FF)
     - 0 (global route)
     - 0
     - 9,581 / 25,961
     - 7ef0d7d
   * - t35
     - ims, make signoff of main, on t35's partition views
     - ECO route (run not finished when recorded)
     - +19.3 after the tree, +28.6 at global route
     - not read
     - +19.3 after the tree, +24.8 at global route
     - 0 (global route)
     - 0 after iteration 12
     - not read
     - 7ef0d7d
   * - rel6
     - ims_part, make signoff of release 1.2's candidate from a clean checkout
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL on hold, 27 passed)
     - +19.2 after the tree, +21.2 at global route; -1.6 extracted before the ECO, +5.7 at sign-off
     - 0
     - +9.1 after the tree, +1.9 at global route; -2.3 before the ECO, -1.8 at sign-off (FF)
     - 0 (global route)
     - 0 after the detailed route
     - 9,498 / 25,961
     - cc8b2a7
   * - t37
     - ims, rel6's tree with a spacing rule on 1,474 spine nets
     - global route stopped (GRT-0228); control ends
     - control -50.0 before repair
     - control -437.0
     - not read
     - 6,659 congested edges; control 0
     - not routed
     - not read
     - bb48998
   * - t39
     - ims, rel6's tree with a setup round after the hold round
     - tree
     - -24.0 before, +40.0 after
     - 0 after
     - +9.9 before, +9.2 after
     - not run
     - not routed
     - not read
     - 2d62310
   * - t38
     - ims_part, rel6's routed partition after its Vt round, with a hold round
     - ECO route
     - +5.7 before and after
     - not read
     - -2.3 before, +5.0 after (extracted)
     - 0 (global route)
     - 0 after the ECO's route
     - not read
     - cc71df1
   * - rel6
     - ims, make signoff of release 1.2's candidate, on rel6's partition views
     - final, hand-off views; ``signoff run`` not ended when recorded (every ended check passed)
     - -24.0 after the tree, +35.4 at global route; -5.0 extracted before the ECO, +5.7 after it, +6.8 at sign-off
     - 0 at sign-off
     - +9.9 after the tree, +22.3 at global route; +6.1 before the ECO, +14.4 at sign-off (FF)
     - 0 (global route)
     - 4 after the detailed route, routed again by the ECO
     - 4,449 / 119,311
     - cc8b2a7
   * - t40
     - ims, the register ring's reset change, on the partition's tree views
     - global route; detailed route stopped
     - +11.9 after the tree, +40.3 at global route
     - 0 after the tree
     - +10.7 after the tree, +18.1 at global route
     - not read
     - not routed
     - not read
     - 00b82a5
   * - rel7
     - ims_part, from a clean clone, with the ECO's hold round
     - final, hand-off views, ``signoff run``
     - +21.2 at global route; -1.6 extracted before the ECO, +5.7 after it, +3.8 at sign-off
     - 0 at sign-off
     - +1.9 at global route; -2.3 before the ECO, +5.0 after it, +4.9 at sign-off (FF)
     - 0 (global route)
     - 0 after the detailed route and after the ECO's route
     - not read
     - 1c99860, sign-off at 643ed03
   * - rel8
     - ims_part, make signoff in rel7's clone (rel7's layout, same input sums)
     - ``signoff run`` (SIGNOFF PASS, 28 passed)
     - +3.8 at sign-off
     - 0 at sign-off
     - +4.9 at sign-off (FF)
     - 0 (global route)
     - 0
     - not read
     - 4f560d8
   * - rel8
     - ims, make signoff, the register ring's change, on the partition's final views
     - final, hand-off views, ``signoff run`` (FAIL on ``clocks``: port-register skew 49.5 ps; end not read)
     - +83.2 placed, +17.7 after the tree, +40.0 at global route; -0.6 extracted before the ECO, +1.2 after it, +0.3 final
     - not read
     - -60.8 placed, +0.5 after the tree, +4.2 at global route; -1.2 before the ECO, +5.1 after it, +4.1 final
     - 0 (global route)
     - 2 after iteration 12, routed again by the ECO
     - 4,454 at global route / 119,311
     - 4f560d8, sign-off at ded96f5
   * - t41
     - ims, on rel9's partition tree views: the port-register stage (bound lowered to 30 ps)
     - detailed route, port-register stage (two forms)
     - +11.9 after the tree, +40.3 at global route; -4.5 extracted before the stage, -3.8 after it
     - not read
     - +10.7 after the tree, +18.1 at global route; +6.6 before the stage, +0.6 after it (scan_en free)
     - not read
     - 4 after iteration 12; 0 in the stage's route
     - not read
     - 03f14b4 to cb8eb4a
   * - rel9
     - ims_part, make signoff from a clean clone (rel7's layout again)
     - final, hand-off views, ``signoff run`` (SIGNOFF PASS, 28 passed)
     - +19.2 after the tree, +21.2 at global route; -1.6 extracted before the ECO, +3.8 final
     - 0
     - +9.1 after the tree, +1.9 at global route; -2.3 before the ECO, +4.6 final
     - 0 (global route)
     - 0 after the detailed route
     - not read
     - ded96f5, sign-off at f9eb16c
   * - rel9
     - ims, make signoff, with the port-register stage
     - final, hand-off views, ``signoff run`` (SIGNOFF FAIL, 27 passed: setup -0.26 ps, a stale pending row)
     - +83.2 placed, +17.7 after the tree, +40.0 at global route; -0.6 extracted before the stage, -0.3 after it; +1.2 after the ECO (estimate), -0.3 final, -0.26 at sign-off
     - -0.3 final
     - -60.8 placed, +0.5 after the tree, +4.2 at global route; -12.8 before and after the stage (scan_en free); +4.0 final
     - 0 (global route)
     - 2 after iteration 12; 0 in the stage's route
     - not read
     - f9eb16c, stage script cb8eb4a
   * - t42
     - ims, rel9's routed top: a second full ECO round on a fresh extraction
     - ECO round, extraction
     - -0.3 extracted before the round, +15.4 extracted after it
     - not read
     - +2.6 before and after (scan_en free)
     - not read
     - 0 in the round's route
     - not read
     - 4941313
   * - rel10
     - ims_part, make signoff in rel9's clone and build (rel7's layout again)
     - ``signoff run`` (SIGNOFF PASS, 28 at f979967, 29 at a25cd9d)
     - +3.8 at sign-off
     - 0
     - +4.9 at sign-off (FF)
     - 0 (global route)
     - 0
     - not read
     - f979967, sign-off again at a25cd9d
   * - rel10
     - ims, make signoff in rel9's clone and build, ECO ``vt 1 1``
     - final, hand-off views, ``signoff run`` (see runs/rel10_run.rst)
     - +40.0 at global route; -0.3 extracted before the second repair round, +2.8 at sign-off
     - 0 at sign-off
     - +2.6 before the second repair round (scan_en free); +4.0 at sign-off (FF)
     - 0 (global route)
     - 0 in each ECO route
     - 4,459 final / 119,311
     - f979967, sign-off at a25cd9d
