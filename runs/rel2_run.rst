Run rel2: make signoff from a clean checkout of commit b3bcb3d
==============================================================

``make signoff`` in a fresh clone of commit ``b3bcb3d``, with ``build/`` a
link to an empty folder, at the default 8 threads, started at 12:19 (UTC)
on 2026-12-26, beside trials at two to four threads. The commit holds the
flow changes after release 1.0: the mode map SRAM's own supply grid, repair
on the top's global routes, the hold cleanup and useful skew at the top,
delay cells at the partition's SRAM inputs, a clock buffer beside far
registers on the partition's branch nets, and the assertions' reset count.
It does not hold the later changes of trials t29 to t30 (runs/t29_trials.rst).

Partition
---------

Synthesis gave 57,458 cells (rel1: 57,009 from the same RTL but for
assertion lines, which synthesis drops), and the floorplan made the die
26,807 um2 from them. The partition reached its hand-off views at 15:33.

.. list-table:: Partition stages, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - met
     - -0.3
     - 56,456
   * - clock tree
     - +37.1
     - +8.8
     - 64,711
   * - global route
     - +35.0
     - +3.5
     - 65,269
   * - routed, extracted, before the ECO
     - +16.7
     - -1.0
     -

The detailed route ended with 0 violations after eight iterations. The ECO swaps Vt flavours for
setup only and had nothing to do.

``signoff run`` of the partition ended in SIGNOFF FAIL with 25 checks
passed::

   FAIL  clocks       10 of 11 items passed, 2277 s
   FAIL  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL ims_part (not signed off): 25 passed; failed: clocks, goals; open: slack; ...

- ``clocks`` fails only on its pending row: every clock pin lies within
  26.1 ps of slew at TT (rel1: 83.3 ps on one pin) and the port registers
  within 17.3 ps of the mean, so the row ``ims_part:clocks`` no longer
  covers a miss (``nothing fails under the pending row ims_part:clocks:
  remove the row``). The clock buffer beside far registers fixed it.
- ``goals`` fails on the die: ``die_area_um2 26807 (at most 26700)``. The
  larger netlist of this synthesis grew the core at the 48% target. The
  floorplan now shrinks the core to the goal where it would pass it (commit
  ``87ea37e``); with rel2's netlist that gives rel1's 26,672 um2.
- ``slack`` stays open under its row: hold at FF -1.6 ps on one scan input
  (``u_seq.issue_line[0]`` into a ``u_refstore`` store register), where
  rel1 missed by -3.1 ps on ten SRAM write-data pins. The SRAM delay cells
  cleared those. Setup at SS is +16.7 ps.

``ir`` passes at 0.135%, ``drc`` with 0 kit violations, ``power`` reads
31.05 mW, ``mutants`` 96.7% and 85.0%, ``coverage`` 99.8% of lines and
branches, and ``bench`` (7 of 7), ``gatesim`` (8 of 8), ``equiv``, ``lvs``,
``electrical`` and ``routing`` pass.

The final layout is in ``runs/rel2_part_final.png``.

Top
---

The top's flow ran on rel2's partition views, which are timed at no input
slew, and with ``scan_en`` still timed for setup in the flow. The hold
cleanup moved 19 loads ahead of 54 hold cells, and useful skew padded 7 of
7 registers that missed setup. The repair after global route again met
4,399 endpoints below its margin, nearly all of them SE pins.

.. list-table:: Top stages, ``scripts/flow_report.tcl`` (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - placement
     - +87.4
     - -60.5
   * - clock tree
     - +16.7
     - -1.9
   * - global route
     - -20.2 (TNS -46.2)
     - +5.4
   * - routed, extracted, before the ECO
     - -5.3
     - -4.4

The detailed route left 8 violations after twelve iterations: 6 metal
spacing (two M2 at the east edge of ``u_edge``'s SRAM, as in rel1) and 2
shorts, some against the supply beside the SRAM column. The ECO saw 25 pins
over the slew limit and swapped 2 cells. The partition's larger die grew
the top's core to 119,878 um2 (rel1: 119,311 um2). The top's ``signoff
run -j 8 --record`` ran from about 17:38 to 18:47::

   SIGNOFF FAIL ims (not signed off): 22 passed; failed: ir, lvs, goals; open: routing, slack, electrical, levels; ...

- ``slack`` (open): setup +8.0 ps at SS; hold -3.9 ps at FF on 2 endpoints
  in ``u_list_fifo`` (``shown_q`` into ``store_count[1]``), both modes.
- ``electrical`` (open): 27 pins over 0.32 ns at FF, worst ``_27990_/A``
  at 0.3337 ns; none at SS.
- ``routing`` (open) and ``lvs``: the 8 route violations, 4 of them M2
  spacing at the east edge of ``u_edge``'s SRAM and 2 shorts to VDD on M3
  beside the SRAM column, which ``lvs`` counts as one short.
- ``ir`` fails only on its pending row: the drop is 1.62% with the mode
  map's own grid (rel1: 2.89%).
- ``goals``: ``die_area_um2 1.214e+05 (at most 1.21e+05)``, from the
  partition's larger die.
- ``levels`` (open): the partition's report says FAIL.

``gatesim`` passes 22 of 22 (rel1: 11 of 22), with the assertions' reset
count, and ``bench`` 15 of 15, ``clocks`` 16 of 16, ``drc``, ``mutants``,
``coverage``, ``equiv`` and ``crossings`` pass. ``power`` reads
156.67 mW.

rel2 does not hold the changes of trial t30 (runs/t29_trials.rst), which
cleared the slack, slew and route misses of the same flow on rel1's
partition. The die cap is on ``main`` since.

The reset simulation and the scan shift pass on rel2. Of ``make checks``,
these lines were read before the machine was replaced and the build folder
with it, so the stage-margin figures of rel2 were never read:

- flat timing fails: func at SS setup -165.8 ps and hold -32.6 ps, hold at FF
  -36.3 ps (rel2's partition models were timed at no input slew, as rel1's);
- utilization passes (47.5% and 53.1%), and so does the SLVT share;
- RC correlation fails at both levels: 4 of the partition's 1,000 worst
  paths beyond 5% with every layer within it, and the top's M5 at +5.9% with
  358 paths beyond 5%.
