Run rel3: make signoff from a clean checkout of commit f391e45
==============================================================

``make signoff`` in a fresh clone of commit ``f391e45``, with ``build/`` a
link to an empty folder, at the default 8 threads, started at 19:31 (UTC)
on 2026-12-26. The commit holds every change of trials t29 to t31 and of
run rel2's partition: setup from ``scan_en`` dropped in the flow's SDC,
the partition's models timed at 150 ps of input slew with that limit on
each input pin, the M3 blockages at block macro edges, the die held to its
goal, the top's M4, M5 and M7 shares and the partition's 50 ps setup
margin. The partition reached its views at 21:04 and the top at 22:03;
both ``signoff run`` verdicts were in by 22:40.

Partition
---------

Synthesis gave 57,458 cells, and the floorplan held the die to
26,672 um2 (rel2: 26,807).

.. list-table:: Partition stages, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - +47.3
     - -0.4
     - 56,425
   * - clock tree
     - +19.2
     - +9.1
     - 64,188
   * - global route
     - +16.3
     - +7.6
     - 66,584
   * - routed, extracted, before the ECO
     - -1.9
     - +1.4
     -
   * - final (after 13 Vt swaps)
     - +5.6
     - +3.1
     - 66,584

The detailed route ended with 0 violations after eight iterations. The
repair after global routing inserted 2,299 hold buffers against the 10 ps
margin, and hold at global route still read 7.6 ps, on scan inputs inside
``u_refstore`` with over 700 ps of setup slack each.

``signoff run`` of the partition ended in SIGNOFF FAIL with 27 checks
passed, and the one failure is a pending row that no longer covers a miss::

   FAIL  slack        36 of 37 items passed, 388 s
           fail pending/*: nothing fails under the pending row ims_part:slack: remove the row
   SIGNOFF FAIL ims_part (not signed off): 27 passed; failed: slack; ...

Every other check passes: setup +5.6 ps at SS and hold +3.1 ps at FF in both
modes, ``clocks`` (clock-pin slew 26.9 ps at TT, port registers within
16.3 ps of the mean), ``electrical``, ``routing``, ``drc``, ``lvs``, ``ir``
(0.127%), ``power`` (30.99 mW), ``goals`` (die 26,672 um2), ``mutants``
(96.7% and 85.0%), ``coverage`` (99.8% of lines), ``bench`` (7 of 7),
``gatesim`` (8 of 8) and ``equiv``. The row ``ims_part:slack`` is gone
from ``signoff/pending`` since (commit ``ce676f2``).

The four survivors of ``mutants`` are those of rel1 (12, 102, 105 and
109), each with its unit test or proof under ``tb/unit`` (runs/v01_mutants.rst).

Top
---

.. list-table:: Top stages, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - +106.6
     - -61.5
     - 23,176
   * - clock tree
     - +19.3
     - +19.3
     - 30,519
   * - global route
     - -46.8
     - +24.8
     - 31,076
   * - routed, extracted, before the ECO
     - -18.4
     - -5.6
     -
   * - final (after 12 Vt swaps)
     - -18.4
     - -3.6
     - 31,076

The detailed route ended with 1 violation after 13 iterations. ``signoff
run`` of the top ended in SIGNOFF FAIL with 25 checks passed::

   FAIL  slack        33 of 36 items passed, 59 s
           fail setup/func/SS: -0.023158 ns (at least 0), luma_tdata[123] to u_ingest.fill_data[97]$_DFFE_PP_/D; 2 of 11112 endpoints miss, by 0.04607 ns in all
           fail hold/func/FF: -0.003578 ns (at least 0), u_merge.cost0[5]$_DFFE_PP_/QN to u_merge.diffs[26]$_DFFE_PP_/D; 12 of 11122 endpoints miss, by 0.01469 ns in all
   FAIL  routing      5 of 6 items passed, 585 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and net5843 at 39.180 143.658 um
   FAIL  drc          3 of 4 items passed, 2081 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ims (not signed off): 25 passed; failed: routing, drc, slack; open: levels; ...

- **Setup:** the two misses are ``luma_tdata`` port paths into
  ``u_ingest.fill_data``. Each runs through two HB4xp67 hold cells (151 and
  136 ps at SS, 54 and 48 ps at FF) and reads hold +70.0 ps at FF, so one
  cell is more than hold needs. The hold cleanup keeps a cell whose removal
  would leave less than the 25 ps margin (22 ps here). The Vt round may
  not resize a hold cell to a buffer (``ECO dropped: hold7731 from
  HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL is no Vt swap``), so the ECO
  gained nothing on these paths. The port budget itself: the input delay
  counts from the mean clock arrival with the late derate, the register's
  clock takes the early one, and the 5% derates cost about 70 ps of the
  426 ps budget at SS.
- **Hold:** 12 endpoints in ``u_merge`` and ``u_list_fifo`` at FF, worst
  -3.6 ps; global route read +24.8 ps, so the extraction reads these
  register paths more than 28 ps worse than the estimate. The Vt ECO
  repairs no hold.
- **Routing and drc:** one M4 spacing violation between ``net5843`` and
  VSS at (39.18, 143.66) um, which the router left after 13 iterations and
  ``drc`` reads as two markers.
- ``levels`` is open because the partition's report says FAIL, on its
  stale row.

``clocks`` passes (16 of 16), and so do ``electrical`` (no slew pin),
``lvs``, ``ir`` (VSS 1.61%, VDD 1.50%), ``goals`` (die 120,832 um2),
``gatesim`` (22 of 22), ``bench`` (15 of 15), ``mutants`` (93.3% and
90.0%), ``coverage``, ``crossings`` and ``equiv``. ``power`` reads
156.5 mW. The four survivors of ``mutants`` are those of rel1 (14, 15, 97
and 106), each with its unit test or proof (runs/v01_mutants.rst).

The reset simulation and the scan shift pass.

Project checks
--------------

``make checks`` ran to its end on rel3's build (22:40 to 22:55)::

   check_flat_timing func slow: MISS negative setup slack -23.2 ps
   check_flat_timing func fast: MISS negative hold slack -3.6 ps
   check_flat_timing shift slow: pass
   check_flat_timing shift fast: MISS negative hold slack -3.6 ps
   check_utilization ims_part: utilization 48.1%, target 48% within 3 points
   check_utilization ims: utilization 53.4%, target 52% within 3 points
   check_utilization ims: channels 11.87 11.87 um (spine west, east), 1.94 1.94 um (column gap south, north), at most 12 um
   check_slvt ims_part: SLVT 9796 of 66584 standard cells, 14.7%, at most 35%
   check_slvt ims: SLVT 1664 of 31076 standard cells, 5.4%, at most 35%
   check_rc ims_part: M6 ... flow 525.5 fF, extracted 496.9 fF (0.1441 fF/um), +5.8%
   check_rc ims_part: 1000 worst setup paths, 9 beyond 5%, median -1.9%, largest +10.4% at u_refstore.g_above[16].g_line[2].g_block.store[0][7]$_DFF_P_/D
   check_rc ims: 1000 worst setup paths, 245 beyond 5%, median -0.4%, largest +12.5% at u_part3/cu_size[1]
   check_stage_margin ims_part: 4_cts setup slack 19.2 ps, less the 50 ps margin -30.8 ps, -36.4 ps from sign-off
   check_stage_margin ims_part: 5_1_grt setup slack 16.3 ps, less the 50 ps margin -33.7 ps, -39.3 ps from sign-off
   check_stage_margin ims_part: pass
   check_stage_margin ims: MISS 4_cts reads 2.5 ps above sign-off
   check_stage_margin ims: MISS 5_1_grt reads 63.6 ps below sign-off, more than 50 ps

- **Flat timing** fails only on the top's own misses (the same two
  endpoints and hold paths as its sign-off). Every path across the
  partition boundary passes now that the models carry 150 ps of input slew
  (rel1: -93.9 ps into ``u_part1``).
- **Utilization, channels and SLVT share** pass at both levels.
- **RC:** the top's layers all lie within 2.7% (M7 -0.3% with its 0.35
  share; rel1 +5.1% and +5.4% on M4 and M5), and the partition's within
  1.3% but for M6 (+5.8% on 225 nets, whose share is already the sparsest
  pattern). The path figure fails at both levels: 9 partition paths and 245
  top paths beyond 5%, with medians of -1.9% and -0.4%.
- **Stage margins** pass in the partition (both readings within 40 ps
  below sign-off) and fail at the top, where global route read the port
  paths through two hold cells at -46.8 ps.

``scripts/rc_fit.tcl`` (a derivation aid, not a check) timed the same
1,000 paths with each layer's resistance moved toward the resistance per
um that OpenRCX gives its routed segments (partition M2 to M6 +34.5%,
+34.6%, +19.0%, +6.2%, +2.8% over the table; top M2 to M7 +24.7%,
+29.8%, +13.9%, +12.3%, +6.5%, +1.1%):

.. list-table:: Paths beyond 5% against the share of the resistance gap closed
   :header-rows: 1

   * - level
     - table (0)
     - half (0.5)
     - all (1.0)
   * - ``ims_part``
     - 9, median -1.92%
     - 9, median +0.01%
     - 16, median +1.86%
   * - ``ims``
     - 245, median -0.35%
     - 206, median +0.48%
     - 197, median +1.21%

Resistance moves the median, not the spread, so the top's 245 paths come
from routes that differ between global and detailed routing (layer and
detour), not from the table. The table was left as it is.

Trials on rel3's routed top
---------------------------

Both trials copy rel3's top build folder and rerun only its ECO stage, at
4 threads, with the partition views of rel3.

- **t31**, ``ims_ECO_REPAIR="vt hold"`` (the Vt round, then a round of hold
  repair alone): the hold round found 45 endpoints under its 5 ps margin,
  inserted 14 hold buffers, routed 1,401 nets again with 0 violations, and
  read hold +5.5 ps and setup -18.4 ps after it (``ECO after setup_ps -18.4
  hold_ps 5.5``).
- **t32**, ``ims_ECO_REPAIR="vt 1"`` with the router's violation nets
  routed again (commit ``ce676f2``): the full round's setup repair made 2
  Vt swaps on the port paths (-18.4 to +5.1 ps), its hold repair inserted
  hold buffers for the 45 endpoints under the 5 ps margin, and it routed
  1,493 nets again (among them ``net5843`` from the router's report) with
  0 violations: ``ECO after setup_ps 5.1 hold_ps 5.5 slew_violations 0
  cap_violations 0``. ``signoff run --only
  slack,routing,drc,lvs,electrical,clocks`` on its final top passed all
  six::

     PASS  electrical   13 of 13 items passed, 343 s
     PASS  slack        36 of 36 items passed, 367 s
     PASS  routing      6 of 6 items passed, 377 s
     PASS  clocks       16 of 16 items passed, 408 s
     PASS  lvs          7 of 7 items passed, 561 s
     PASS  drc          3 of 3 items passed, 3111 s

  Setup reads +4.0 ps at SS and hold +1.0 ps at FF in both modes, 4.5 ps
  below the ECO's own reading of hold on its extraction.
