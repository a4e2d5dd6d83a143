Partition, second pass to GDS
=============================

The partition of RTL 83bbd59 ran again from placement, on run r08's synthesis
and floorplan, with the flow of commits 31f5ccc to 590374c at 8 threads. It
was run for the faults that run r08's sign-off found, and to give the top M6
above the partition.

Changes from run r08
--------------------

- **M6 left to the top.** Signals may use M6 only over the two SRAMs and the
  channel between them, 2 um past them (x 0 to 46.5 um, y 0 to 87.1 um);
  ``flow/common/keepout.tcl`` puts an obstruction on the rest after the power
  grid. The abstract narrows its M6 obstruction to that region
  (``scripts/flow_abstract.tcl``), beside the M6 supply pins.
- **Router patches kept.** Run r08's ECO stage wrote its database after
  ``extract_parasitics``, which drops the detailed router's patches. That was
  the source of 22,422 M2 minimum-area and 7,441 corner-spacing items in
  ``routing`` and of the V1 enclosure items in the deck. The stage now
  extracts in a session of its own (``flow/common/eco_extract.tcl``) and
  writes its database before it extracts.
- **Port buffer on scan_out.** The stitch puts a buffer between each chain's
  last flop and its ``scan_out`` port.
- **Setup margin 30 ps** (from 10): run r08's stage-margin check read the
  flow 18 to 21 ps above sign-off after the tree and global route.

Stages
------

.. list-table:: Slow corner setup and worst hold from ``scripts/flow_report.tcl``; times are the ORFS logs' elapsed times
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cells
     - SLVT
     - cell area (um2)
     - time
   * - placement
     - 0 (met)
     - -0.3
     - 56,588
     - 16.3%
     - 8,466
     - 21 min
   * - clock tree and repair
     - 0 (+29.9)
     - +13.7
     - 65,374
     - 14.6%
     - 9,506
     - 17 min
   * - global route and repair
     - 0 (+0.9)
     - +13.8
     - 66,541
     - 16.1%
     - 9,598
     - 46 min
   * - detailed route
     - -28.9 extracted (ECO stage)
     - +5.7 extracted
     -
     -
     -
     - 103 min

Placement: the stitch took all 9,997 scan flops, 4,998 and 4,999 a chain (run
r08 left 43 ``SDFHx4`` out). Clock tree: 6,408 hold buffers; the SRAM clock
pins went on leaves 4.3 and 1.9 um from them.

Global route: no overflow. M6 carries 10.3% of its 63,317 remaining
resources (the keep-out took the rest), M2 38.7%, M3 32.2%, M4 24.0%, M5
8.2%::

   M2  599735  232138  38.71%
   M6   63317    6509  10.28%
   Total 2620176 680190 25.96%  overflow 0

The repair after global routing stopped short of the 30 ps margin::

   final | ... | 20.163 | -11304.1 | 0.0 | 34 | u_refstore.block_held\[44\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed route: violations by iteration 29,855, 5,962, 4,645, 216, 6, 0;
antenna check 0 nets; 25.4 GB peak.

ECO stage
---------

The first ECO run stopped in ``repair_design``, since its session had no wire
RC after ``read_spef`` took the place of extraction::

   ECO before setup_ps -28.9 hold_ps 5.7 slew_violations 22 cap_violations 0
   [ERROR RSZ-0089] Could not find a resistance value for any corner.

The stage now reads the layer and wire RC (commit 590374c) and ran again. Its
repair met the 30 ps margin against the extracted parasitics: 173 cells
resized (151 of them to a faster Vt), 2 cloned, pins swapped on 16, one
buffer::

   0* | 0 |   0 | 0 | 0 |  0 | +0.0% | -28.939 | -12092.4 | -254.5 | 646 | u_lanes.u_window.win_side\[32\]$_DFF_P_/D
   final | 0 | 173 | 0 | 2 | 16 | +0.0% | 30.039 | -12013.0 | 0.0 | 0 | ...

Its incremental detailed route then stopped on a pin of a flop that the
repair had not touched::

   [ERROR DRT-1231] Pin u_refstore.g_left\[8\].g_line\[1\].store\[3\]\[6\]$_DFF_P_/SE does not have access point

A third run also routed again the nets of every cell within 1 um of a moved
or new cell (196 cells, 7,366 nets) and met the same error on the same pin.
Its retry, which reads the pin's name from the session log, found the log not
yet written and gave up in its first round. The pass went on with the ECO
stage measuring only (``ECO_REPAIR=0``), so the routed database goes to the
final stage unchanged and keeps the -28.9 ps. Since 151 of the 173 changes
are Vt swaps, which change no footprint, a repair by Vt alone on the routed
database needs no routing and is the next thing to try.

Vt ECO and final layout
-----------------------

The ECO stage then ran in its Vt-only mode (``ECO_REPAIR=vt``, commit
0b3ee52). A first trial crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``) until the
router's incremental mode was opened around the repair; a second trial was
stopped by the stage's own check, since ``-match_cell_footprint`` with the skip
flags still sized ``INVx4_ASAP7_75t_SL`` up to ``INVx8_ASAP7_75t_SL``. With the
move sequence held to ``vt_swap``::

   ECO before setup_ps -28.9 hold_ps 5.7 slew_violations 22 cap_violations 0
   ECO 144 cells swapped to another Vt
   ECO after setup_ps 30.0 hold_ps 5.7 slew_violations 22 cap_violations 0

The final stage's own report (``6_final.report.log``, its SPEF at both
corners): setup met (WNS 0), hold +2.3 ps, 66,541 cells, 16.3% SLVT. The
flow's IR analysis read 2.35% worst drop. The hand-off views were written one
corner a session; the LEF's M6 obstruction is ``RECT 0.000 0.000 46.520
87.104``.

.. image:: r10_part_final.png

The final partition (``scripts/flow_image.tcl``): SRAMs in the south-west, the
pin edge on the north, flops red, other cells blue and buffers orange.

Sign-off of the Vt ECO's layout, stopped
----------------------------------------

``signoff run`` on this layout read, before it was stopped:

- ``slack``: every timing item passes, setup at SS among them; only the
  pending row for it fails, since nothing fails under it any more.
- ``electrical``: the scan output port buffers pass; 12 pins over the
  0.32 ns slew limit at SS (worst ``_98331_/B``, 0.3266 ns).
- ``clocks``: clock-pin slew at TT 99.3 ps against 60 on 38 of 9,997 pins
  (worst ``u_refstore.g_left[15].g_line[1].store[3][4]$_DFF_P_/CLK``).
- ``lvs``: the 13 missing M2 shapes of run r08 are gone, but 454 of 66,097
  nets are open, and ``parasitics`` found the same 454 nets unannotated::

     fail opens: 454 of 66097 nets open: _13593_ (_54332_/Y on M1 at 24.979 10.566 um does not reach _54333_/A), ...

The router's database has a wire on every net with two or more pins; the
ECO's output had 454 nets without one. The Vt ECO's closing ``global_route
-end_incremental`` had destroyed the detailed wires of every net on its 144
swapped cells. The run was stopped. The Vt ECO now only lists its swaps, and
``flow/common/eco_swap.tcl`` makes them on the router's database in a session
without the global router, failing if any net loses its wire; the ECO, final
and hand-off stages ran again with it.

Sign-off of the final layout
----------------------------

``signoff run signoff/ims_part.toml`` on the layout with the swaps made by
``eco_swap.tcl`` (0 nets without wire before and after). Verdict: SIGNOFF FAIL
with 21 checks passed; after the rows that nothing fails under are gone, the
misses are ``clocks`` and ``electrical``, and ``record`` is open (log
``build/signoff_ims_part_r10b.log``):

- pass: lock, placement, size, structure, design, grid, crossings, bench,
  equiv, macros, parasitics, corners, coverage, exceptions, constrained, sdc,
  power, gatesim, ir, mutants.
- ``drc``: the kit deck finds nothing that stock blocks have none of (run
  r08 had 16,482 V1 enclosure and 1,966 corner-spacing items); only the
  pending row failed, and it is gone.
- ``routing``: every rule item passes (run r08 had 7,470); only the pending
  row failed, and it is gone.
- ``slack``: every timing item passes, setup and hold at SS, TT and FF in
  both modes; only the pending row failed, and it is gone.
- ``lvs``: no open, no short, and the GDS holds every wire of the database;
  only the pending row for the missing M2 shapes failed, and it is gone.
- ``electrical``: the port buffers pass; 22 pins over the 0.32 ns slew limit
  at SS (worst ``_98331_/B``, 0.3287 ns), 7 at TT, 8 at FF.
- ``clocks``: clock-pin slew at TT 99.96 ps against 60 on 41 of 9,997 pins.
  The worst sink is on ``clknet_2_0_0_u_refstore.g_left[15].g_line[1].u_gate.gated_clk``,
  11 sinks behind one ``BUFx12_ASAP7_75t_L``. Run r08 passed this check; the
  change since is the M6 keep-out, which leaves the clock nets M4 and M5
  outside the SRAM region. That cause is not yet shown.

The project's own scripts on this partition: utilization 47.8% and SLVT
16.3% pass; the scan shift passes on both chains (4,998 and 4,999 flops,
10,000 cycles) and the four-state reset simulation passes (0 of 4 control
outputs unknown), both run on the netlist of the first Vt layout. Its connections are those of
the final one; only Vt flavours may differ, which the gate models do not see.

After the run
-------------

A probe of the worst clock pin (``u_refstore.g_left[15].g_line[1].store[3][4]``,
99.96 ps at TT in sign-off) on r10's final database, with the flow's SPEF:
its leaf net ``clknet_2_0_0_u_refstore.g_left[15].g_line[1].u_gate.gated_clk``
has 10 sinks spread over 35 x 34 um behind one BUFx12. The slew is 16 ps at
the driver and 38 to 100 ps at the sinks; the net has 4.2 kohm of wire in 78
segments, 48 um of it on M3, 24 on M2, 35 on M4 and 2 on M5. Over all 1,572
clock nets, 26,600 of 51,000 um of clock wire lie on M2 and M3. The tree
builder saw each line gate's 32 registers spread over up to 60 x 51 um and
clustered them by buffer load alone, with no bound on a cluster's span. The
next partition pass bounds leaf clusters to 20 um (CTS_CLUSTER_DIAMETER).
