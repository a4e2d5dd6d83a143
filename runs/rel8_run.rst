Run rel8: the top laid out with the register ring's reset change
================================================================

Run rel8 is ``make signoff`` in the clean clone of run rel7, started at
03:00 UTC on 2026-12-29 at commit ``4f560d8`` and brought to commit
``ded96f5`` while the top's flow ran (that commit changes
``signoff/pending`` alone: the ``levels`` row goes). The partition's stages
had the same input sums as rel7's, so make reused rel7's partition layout
and views, and ran the partition's sign-off again beside the top's flow. The
top was laid out for the first time with the register ring's change (the
specification, Changes after the freeze), on the partition's final views,
at 8 threads.

The machine that held the run was replaced before the run ended, and its
build folder went with it. The figures below were read from the run's logs
and the flow's stage reports while it ran; the report files themselves, the
run's ``runs/signoff.csv`` rows and the end of the top's ``signoff run``
were not kept. The picture of the top (``runs/rel8_top_final.png``) was
drawn from its final database during the run with ``scripts/flow_image.tcl``.

Partition
---------

``signoff run`` of the partition (commit ``4f560d8``) ended in **SIGNOFF
PASS ims_part, 28 passed**, with rel7's figures: setup +3.8 ps at SS, hold
+4.9 ps at FF, 57,458 cells after synthesis, 65,484 placed, utilization
47.8%, power 31.00 mW and static IR drop 0.128%. The partition's four-state
reset simulation passed (0 of 4 control outputs unknown), and the scan
shift passed through both of its chains.

Top flow
--------

.. list-table:: Top, setup / hold (ps), from ``scripts/flow_report.tcl``
   :header-rows: 1

   * - stage
     - rel6 (before the ring change)
     - rel8
   * - placement
     - not kept
     - +83.2 / -60.8 (23,001 cells)
   * - tree
     - -24.0 / +9.9
     - +17.7 / +0.5 (30,384 cells, SLVT 4.7%)
   * - global route
     - +35.4 / +22.3
     - +40.0 / +4.2 (31,132 cells, overflow 0, cell area 4,454 um2, SLVT 5.2%)
   * - extracted, before the ECO
     - -5.0 / +6.1
     - -0.6 / -1.2
   * - after the ECO
     - +5.7 / not kept
     - +1.2 / +5.1
   * - final report
     - not kept
     - +0.3 / +4.1

Synthesis gave 22,462 cells. The tree's setup round after its hold round
(trial t39) took the tree to +17.7 ps, against rel6's -24.0 ps. The
detailed route ended its 12 iterations with 2 violations (45, 10 and 3 in
the iterations before). The ECO's Vt round swapped cells for +1.2 ps of
setup and dropped one change that was no Vt swap (a hold cell
``HB4xp67`` to ``BUFx4``); its repair round routed again the 3 nets of the
router's violation report, placed 22 cells, and routed 1,040 nets and 145
scan enable nets again in about an hour, to setup +1.2 ps and hold +5.1 ps
under its own extraction.

The hand-off views' read-back of the final layout, in ``func``: setup
+0.3 ps and hold +10.8 ps at SS, +173.6 and +20.0 ps at TT, +253.5 and
+4.1 ps at FF. The worst setup path at SS ends at ``fill_data_s[56]`` from
``u_refdist.g_entry[9].data_q[56]``; the worst input path,
``luma_tdata`` into ``u_ingest.fill_data[80]``, keeps +5.6 ps. In
``shift`` the read-back gives setup -1,733.2 ps at SS on ``scan_en`` into
``u_partN/scan_en`` (rel6: -1,416.7 ps), the path that the top's ``shift``
models do not time (see the README, Open). The top's four-state reset
simulation passed: 0 of 21 control outputs unknown after reset.

Top sign-off
------------

``signoff run -j 8`` of the top (commit ``ded96f5``) passed, among the
checks that had ended when the run was last read: placement, grid, size,
design (14 of 14), structure, electrical, parasitics, slack (36 of 36),
corners, equiv, crossings (7 of 7), constrained, bench (15 of 15),
exceptions, routing, sdc (21 of 21), power, macros, gatesim (22 of 22),
coverage (14 of 14), ir, lvs and rtl. It failed ``clocks``, 15 of 16 items:
``port_skew/func/SS/clk`` read 49.465 ps against at most 47.345 ps (5% of
the period), at ``u_ingest.fill_data[71]``, whose clock arrived at
0.6419 ns against the mean of 0.6913 ns; 19 of the 323 port registers lay
beyond the limit. The ``drc`` and ``mutants`` checks and a few others had not
ended, nor had ``make checks``, the top's scan shift or ``make handoff``. So
the top's verdict is SIGNOFF FAIL on ``clocks`` at least, and no
``SIGNOFF`` line of the top was read.

Cause of the port-register skew
-------------------------------

The clock arrival of every register below each zone buffer of the
port-register branch (``flow/ims/clock_tree.tcl``) was measured under the
extraction of the routed top against the mean arrival of the registers of
``clk``, with ``::clock_arrival::measure`` of the SDC's library:

.. list-table:: Branch zones, offset from the mean at SS (ps)
   :header-rows: 1

   * - zone
     - delay buffer before it
     - offset at SS
   * - ``clkport_zone_95`` (20 registers, ``u_ingest.fill_data`` 50 to 55 and 65 to 79)
     - none
     - -49.5 to -47.6
   * - ``clkport_zone_96``
     - none
     - -43.1 to -40.9
   * - ``clkport_zone_97``
     - none
     - -41.1 to -39.3
   * - ``clkport_zone_98``
     - none
     - -43.5 to -42.4
   * - ``clkport_zone_94``
     - one
     - -24.9 to -22.3
   * - ``clkport_zone_93``
     - one
     - about -10
   * - ``clkport_zone_89`` and ``_92``
     - one
     - about 0
   * - ``clkport_zone_91``
     - one
     - +13 to +14

At FF every zone lay within 15 ps of the mean. The four zones that the
branch's root drives without a delay buffer are the early ones: the tree
stage balances the zones on placement estimates, and kept no pad on them
there. Their registers keep 35 to 39 ps of setup on the input paths
into them at SS and 20 ps of hold on the paths that they launch at FF.

The mend is a scripted stage on the routed top after its ECO,
``flow/ims/eco_port_pads.tcl`` (``make ims-pads``, before the final stage):
it measures each zone under extraction and puts one delay buffer in front
of each zone whose earliest register lies more than three quarters of the
limit before the mean, where the pad's measured delay leaves the setup of
the paths that the zone launches and the hold of the paths that it
captures. It has not yet run on rel8's layout, which is gone.

What did not run
----------------

The end of the top's ``signoff run`` (``drc``, ``mutants`` and the checks
still running), the top's scan shift, ``make checks`` (flat timing,
utilization, SLVT share, RC correlation, stage margins) and ``make
handoff``. The stage margins of the top can be read from the figures above
(tree +17.7 ps and global route +40.0 ps, each less the 40 ps margin,
against +0.3 ps at the final report), but ``check_stage_margin`` has not
run on them.
