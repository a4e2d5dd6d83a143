Run rel4: make signoff from a clean checkout of commit ce676f2
==============================================================

``make signoff`` in a fresh clone of commit ``ce676f2``, with ``build/`` a
link to an empty folder, at the default 8 threads, started at 22:23 (UTC)
on 2026-12-26, beside trials at four threads. The commit is run rel3's
(runs/rel3_run.rst) with two changes: the top's ECO takes a full repair
round after its Vt round, which also routes the nets of the router's
violation report again (trial t32), and the rows ``ims_part:slack`` and
``ims:levels``, which rel3 left stale, are out of ``signoff/pending``.

Partition
---------

The partition's inputs are those of rel3, and every stage repeated rel3's
figures: the ECO read setup -1.9 ps and hold +1.4 ps before its 13 Vt
swaps, as in rel3. It reached its views at 00:09, and ``signoff run`` gave
the first SIGNOFF PASS of a level from a clean checkout::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  crossings    2 of 2 items passed, 68 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  macros       7 of 7 items passed, 462 s
   PASS  coverage     5 of 5 items passed, 790 s
   PASS  bench        7 of 7 items passed, 798 s
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 831 s
   PASS  corners      11 of 11 items passed, 833 s
   PASS  slack        36 of 36 items passed, 833 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  power        3 of 3 items passed, 1197 s
   PASS  exceptions   3 of 3 items passed, 1392 s
   PASS  clocks       10 of 10 items passed, 1392 s
   PASS  constrained  19 of 19 items passed, 1392 s
   PASS  sdc          20 of 20 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  gatesim      8 of 8 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  rtl          6 of 6 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 1933 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ims_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.6 ps at SS and hold +3.1 ps at FF in both modes, the die
26,672 um2 and the power 30.99 mW (workload run, func, TT).

Top
---

The top's stages repeated rel3's up to the ECO (tree +19.3 ps, global
route -46.8 ps, one route violation after 13 iterations, and the ECO's
reading before it of setup -18.4 ps and hold -5.6 ps). The ECO's Vt round
made the same 12 swaps. Its full round then did what it did in trial t32::

   ECO before setup_ps -18.4 hold_ps -5.6 slew_violations 0 cap_violations 0
   ECO 1 signal nets in the router's violation report
   ECO 1493 nets routed again
   ECO after setup_ps 5.1 hold_ps 5.5 slew_violations 0 cap_violations 0

The incremental route ended with an empty violation report, and the final
report read setup +4.0 ps and hold +1.0 ps. The top reached its views at
01:44, and its ``signoff run`` started then.

Trial t33: the top's hold margin at 15 ps
-----------------------------------------

rel3's top lost setup on its ``luma_tdata`` port paths to a second hold
cell that the 25 ps hold margin before routing had asked for (hold +70.0 ps
at FF with both cells, about +22 ps with one). Trial t33 ran rel3's placed
top again from the tree with ``HOLD_SLACK_MARGIN=15`` at 4 threads, with
the ECO of commit ``ce676f2``.

.. list-table:: Top stages, hold margin 25 ps (rel3) and 15 ps (t33)
   :header-rows: 1

   * - stage
     - rel3 setup / hold (ps)
     - t33 setup / hold (ps)
   * - clock tree
     - +19.3 / +19.3
     - +27.3 / +8.4
   * - global route
     - -46.8 / +24.8
     - +11.5 / +15.0
   * - extracted, before the ECO
     - -18.4 / -5.6, no slew pin
     - -1.7 / -9.0, 13 slew pins
   * - after the ECO (its own extraction)
     - +5.1 / +5.5, 0 route violations
     - +5.9 / +5.1, 635 route violations

Global route then lies within the stage-margin window (+11.5 ps less the
40 ps margin). But the extraction read 13 pins over their slew limit, and
the ECO's full round made their driver stronger (``place4893`` from
``BUFx5`` to ``BUFx6f``), moved 66 cells and routed 3,044 nets again, and
the incremental route ended with 635 violations (217 end-of-line
keep-out, 174 shorts, 149 metal spacing), as the partition's full round
did in run r14. The final report read hold -2.3 ps. The margin stays at
25 ps, and the top's stage margins stay open.

``signoff run`` of the top ended at 02:20 in SIGNOFF PASS, so this run
signs off both levels from a clean checkout::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  corners      11 of 11 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  crossings    6 of 6 items passed, 96 s
   PASS  bench        15 of 15 items passed, 399 s
   PASS  constrained  19 of 19 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  routing      6 of 6 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 453 s
   PASS  power        4 of 4 items passed, 454 s
   PASS  sdc          21 of 21 items passed, 454 s
   PASS  macros       15 of 15 items passed, 484 s
   PASS  coverage     14 of 14 items passed, 497 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  gatesim      22 of 22 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 701 s
   PASS  rtl          6 of 6 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ims: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +4.0 ps at SS and hold +1.0 ps at FF in both modes (the ECO read
hold 4.5 ps higher on its own extraction), the die 120,832 um2, IR drop
1.50% on VDD and 1.61% on VSS at the mode map SRAM, the power 156.5 mW,
and ``levels`` reads the partition's PASS. The detailed route left 0
violations and ``drc`` reads 0 kit markers. ``mutants`` reads 93.3% and
90.0% with the four survivors of rel1 and rel3.

Project scripts
---------------

The reset simulation and the scan shift pass. ``make checks`` ran to its
end at 02:35::

   check_flat_timing func slow: worst setup slack 5.6 ps, worst hold slack 5.5 ps
   check_flat_timing func fast: worst setup slack 271.0 ps, worst hold slack 1.0 ps
   check_flat_timing shift slow: worst setup slack 4965.1 ps, worst hold slack 20.8 ps
   check_flat_timing shift fast: worst setup slack 5712.7 ps, worst hold slack 1.0 ps
   check_utilization ims_part: pass
   check_utilization ims: pass
   check_slvt ims_part: pass
   check_slvt ims: pass
   check_rc ims_part: MISS M6 wire capacitance differs by +5.8%
   check_rc ims_part: MISS 9 path delays differ by more than 5%
   check_rc ims: MISS 245 path delays differ by more than 5%
   check_stage_margin ims_part: pass
   check_stage_margin ims: 4_cts setup slack 19.3 ps, less the 40 ps margin -20.7 ps, -24.7 ps from sign-off
   check_stage_margin ims: MISS 5_1_grt reads 90.8 ps below sign-off, more than 50 ps

Flat timing passes at every corner in both modes, and utilization,
channels, SLVT share and the partition's stage margins pass. The RC
figures are those of rel3, whose routed databases before the ECO rel4
repeats (runs/rel3_run.rst), and they fail at both levels. The top's stage
margins fail at global route, whose reading of the port paths through two
hold cells only the ECO's full round mends (trial t33 tried a lower hold
margin). Both misses stay in ``signoff/pending`` with their figures and
causes.

``make signoff`` builds both levels' hand-off views but does not collect
them. ``make handoff`` was run afterwards on rel4's build: it rebuilt no
stage and collected 29 files, with the flow set-up folder, in
``build/handoff`` (``handoff_collect: 29 files``).
