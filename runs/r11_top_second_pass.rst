Top, second pass: M6 open above the partitions, to GDS
=====================================================

The top of RTL 83bbd59 ran with the flow of commits 31f5ccc to c62f90f, with a trial global-route hook described below, at 6
threads, against the views of run r10's partition after its clock tree
(``make ims_part-cts-views``). Those views leave M6 open above the partition
except over its SRAMs (x 0 to 46.5 um, y 0 to 87.1 um of the partition), so
the top has M6 as well as M7 above the partitions. Synthesis is run r09's
(same RTL); the floorplan, with the partitions rounded down onto the routing
grid, and placement ran once. The clock tree ran twice, global routing three
times and detailed routing twice.

Trial: global route of the placed top
-------------------------------------

Before the run, a scratch global route of a placed top (run r08's views with
their M6 obstruction narrowed by hand to the same SRAM region, adjustment
0.10, 30 rounds) ended with 30 overflow, against 1,100 in run r09::

   M2  19.45%  17
   M3  20.49%   2
   M4  16.93%   8
   M5  11.88%   2
   M6  14.36%   1
   M7   2.57%   0
   Total 15.09%  30

pdngen put none of the top's M5 or M6 straps over the partitions (only its
M7 to M9 straps and the V6 cuts onto the partitions' M6 supply pins), so the
open M6 is free for signals between the partitions' supply pins.

Placement
---------

``3_place.report.log``: setup -178.6 ps (TNS -646.8 ps), hold -53.3 ps,
22,478 cells, 8.8% SLVT, 3,482 um2 of cells. The worst paths run from the
east partitions' ``scan_out`` to the south-west scan ports (-178.6 ps) and
from the scan ports to the east partitions' ``scan_in`` (-114.5 ps).

First clock tree: partitions at the root
----------------------------------------

With the partitions' clock pins hung on the root net after the tree
(``IMS_MACRO_CLOCK_ROOT``), setup after the tree was -409.5 ps (TNS
-3,804.8 ps), hold -24.4 ps, 28,262 cells. The farthest partition's clock pin
had no driver near it::

   446.3  446.3   clock network delay (propagated)
   1145.3    0.0  446.3 ^ u_part3/clk (ims_part)
        534.3  980.5 v u_part3/scan_out[0] (ims_part)

against 182.3 ps of arrival at ``u_part2/clk``. Chain 11 holds the
``ring_clk`` registers, but its ports counted from ``clk``, so the port path to
its first register fell under the ``clk`` to ``ring_clk`` bound::

   scan_in[11] -> u_ring.status[13]$_SDFFE_PN0P_/SI    -92.8 (max_delay 946.9)

and in shift mode it had no hold check, which the crossing's hold false path
removes. Global routing overflowed by 2,056 (M2 1,129, M4 730, M6 130) and
stopped in the flow's incremental round after power recovery::

   [ERROR GRT-0116] Global routing finished with congestion.

Fixes (commit c62f90f): the partitions stay on the clock tree, which
balances their clock pins against the registers with their views' insertion
delay (``IMS_TREE_MACROS``); the SRAMs still leave the tree and are hung on
it afterwards. Scan ports ``scan_in[11]`` and ``scan_out[11]`` count from
``ring_clk`` in both modes.

Second clock tree: partitions on the tree
-----------------------------------------

After the tree: setup -236.9 ps (TNS -2,566.2 ps), hold +2.3 ps, 27,619
cells, 7.7% SLVT. The four partition clock pins now arrive within 1.6 ps of
each other (300.1 to 301.7 ps at the slow corner, by ``report`` in a scratch
session), and with the partitions' own insertion the registers inside them
line up with the top's, whose mean clock arrival is 639 ps. Their slew is
341 to 344 ps at the slow corner, too high for the clock-pin slew limit: the
macro tree ends far from the pins. ::

   -236.9      2  scan_in -> u_part1/scan_in
   -216.7      2  scan_in -> u_part3/scan_in
   -153.6      2  u_part3/scan_out -> scan_out
   -143.0      2  u_part1/scan_out -> scan_out
   -126.7      1  u_mpm.q_rd -> u_sched.queue_full
   -117.0      7  u_mpm.q_rd -> u_sched.words_left
    -76.2      1  scan_in -> u_part0/scan_in

The scan paths are structural. ``scan_in[2]`` counts 426 ps after the mean
register arrival (693 ps at that port's reference), and the partition's view
asks for its ``scan_in`` by 1,238 ps, so about 120 ps are left for some
370 um from the south-west scan ports to the east partitions' pin edge::

   426.0 1119.5 v input external delay
   194.8 1360.5 v place4061/Y (BUFx12f_ASAP7_75t_SL)
         1475.3   data arrival time
         1238.4   data required time
         -236.9   slack (VIOLATED)

No buffering reaches that in the func mode's port budgets. The partition
chains are wired straight to the top's scan ports in the RTL; a register
stage at the top on each partition chain, near the scan ports, would give
these paths a full cycle at the shift clock and a register-to-port path near
the ports. That is an RTL change, with this report as its reason.

Global routing overflowed by 1,826 (M2 760, M3 19, M4 858, M5 44, M6 145,
usage 16.6%). For this run only, a hook gave the flow's incremental rounds
``-allow_congestion``; the stage then stopped one step later, and the hook
was dropped::

   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Where the overflow lies (``congestion.rpt``, 25 um bins, overflow summed):
1,220 in gcells with capacity, nearly all at the spine's west end (x 25 to
125 um, y 125 to 150 um), where every partition's pins sit (their pin edges
are filled from the west end, over about 115 um) and where the top places
its fill, dispatch and merge logic; 520 more in gcells of no capacity just
inside the partitions' pin edges and in rows under their M6 supply straps.

Adjustment
----------

A scratch global route of the same database after the tree, 40 rounds, ended
with no overflow at an adjustment of 0 (usage 13.6%: M2 17.3%, M3 16.4%, M4
15.7%, M5 11.2%, M6 14.2%, M7 3.3%) in 52 s. The top's global route now gets
adjustment 0 (``flow/ims/pre_global_route.tcl``), and its detailed route shows
what that costs in the spine.

Routing at adjustment 0
-----------------------

.. image:: r11_top_route.png

The routed top (``scripts/flow_image.tcl``): partitions in grey, the SRAMs in
the west strip, flops red, other cells blue and buffers orange.

Global routing of the database after the tree, in the flow, ended with no
overflow (usage 13.6%), and the flow's incremental rounds passed. The top has
no repair after global routing (``SKIP_INCREMENTAL_REPAIR``), so
``5_1_grt.report.log`` reads setup -279.6 ps (TNS -3,552.4 ps) and hold
-31.8 ps, 27,619 cells; the worst groups are the scan-port paths above
(-279.6 ps into ``u_part3/scan_in``, -185.3 ps out of ``u_part1/scan_out``),
then ``u_mpm.q_rd`` to ``u_sched.queue_full`` (-147.4 ps).

The detailed router, with the platform's 20 iterations, went from 25,951
violations to 11,942 and 11,066 in three iterations of about 25 minutes each
at 6 threads, and was stopped. It ran again from the saved global route with
an end iteration of 3 (``DETAIL_ONLY=1 DETAILED_ROUTE_END_ITERATION=3``, at 8
threads), which gave four iterations, and ended with 6,438 violations::

   25951, 11942, 11066, 6438

By type: 2,514 end-of-line keep-out, 2,065 shorts, 741 metal spacing, 583
end-of-line spacing, 341 cut spacing. By layer: M2 2,887, M4 1,808, M3 1,148.
By place (50 x 25 um bins): 3,256 at x 50 to 100, y 125 to 150 um; 1,695 at
x 0 to 50; 872 at x 100 to 150; everything else under 250 a bin. That is the
spine's west end and the strip beside it, where the global router had no
margin left at adjustment 0.

ECO and final layout
--------------------

The ECO stage measured only (``ECO_REPAIR=0``)::

   ECO before setup_ps -318.6 hold_ps -38.0 slew_violations 287 cap_violations 0

The final stage then ran against run r10's final partition GDS, which now goes
into the top's GDS (``ADDITIONAL_GDS``); the views were still those after the
partition's tree. ``6_final.report.log``: setup -318.6 ps (TNS -8,716.2 ps),
hold -37.4 ps, 27,619 cells, 7.7% SLVT. The flow's IR analysis read a worst
drop of 0.86 V on VDD (136.51%, average 7.0 mV) and 3.67% on VSS, though all
shapes of VDD are connected; sign-off's IR check measures it apart.

Sign-off run
------------

``signoff run signoff/ims.toml`` on the final top read, check by check (log
``build/signoff_ims_r11.log``; the list is of what had ended when this record
was written):

- pass: lock, size, design, equiv, grid, bench, parasitics, corners,
  constrained, exceptions, sdc, coverage, rtl.
- ``structure``: 48 unread inputs (the two LSBs of each 10-bit luma and
  reconstructed sample) and 6 constant outputs (list word bits 127 to 122)
  were not listed; they now are, and ``signoff run --only structure`` passes.
- ``placement``: only the pending row failed, which nothing fails under.
- ``slack``: setup at SS -257.2 ps (``u_mpm.q_rd`` to ``u_sched.words_left``,
  138 of 11,092 endpoints); outputs -106.1 ps (``u_part3/scan_out[0]`` to
  ``scan_out[6]``); hold at FF -49.2 ps (``scan_in[9]`` to
  ``u_ring.status_hold[24]``, 184 endpoints), in both modes.
- ``electrical``: 282 pins over the 0.32 ns slew limit at SS (worst
  ``place3758/A``, 0.61 ns, on the scan output path).
- ``clocks``: port-register skew 145.9 ps against 47.3 at SS (152 of 328
  port registers); clock-pin slew at TT 167.3 ps against 60 (384 of 5,041).
- ``crossings``: the ``other`` entry for the resets in shift mode matched
  nothing, since the shift mode is not searched; the entry is gone.
- ``lvs``: 178 shorts, from the detailed router's violations.
- ``routing``: 4 of 36 items pass; the rule items lie at the spine's west end.
- ``macros``: the partition's LEF differs from the one the top was built
  with (the views after its tree), in 12 places.
- ``gatesim``: all 22 runs stop at time 0 with the flops started at ones::

     [0] %Error: ims_refstore.sv:660: Assertion failed in ims_tb.dut.u_u_part0.u_refstore.a_descriptor_free

  The partitions' ``rst_n`` comes from the top's two-flop reset
  synchronizer, which starts released when its flops start at one, so the
  partition's assertion is live before any reset has reached it. The
  assertions need a qualifier for "a reset has been seen", or the partitions'
  reset an asynchronous assertion; either is an RTL change, with this run as
  its reason.
- ``power`` and ``ir`` could not run: the partition's sign-off report, which
  they read, had been removed by a partition sign-off run started after.

- ``drc``: 304 M4.AUX.3, 286 M4.S.2, 222 M4.S.1, 81 V4.S.1-2-3 and smaller
  counts in 9 more rules, at the spine's west end. ``levels`` could not run
  for the same reason as ``power``; ``mutants`` passes.

Verdict: SIGNOFF FAIL with 15 checks passed.

The project's own scripts on the final top: the four-state reset simulation
passes (0 of 21 control outputs unknown after reset), the scan shift passes
on all 12 chains (10,000 cycles), channels (11.94 and 11.83 um) and SLVT
(7.7%) pass.

Open
----

The routing violations at the spine's west end, and: the scan port paths above (a
register stage at the top on each partition chain, near the scan ports, is an
RTL change with this report as its reason), the partition clock pins' slew (a
buffer near each pin), and the pin density at the spine's west end
(spreading the partition's pins over its whole 193 um pin edge needs a new
partition pass).

After the run
-------------

Checks and probes on run r11's final top, made after its sign-off run:

- ``signoff run --only gatesim`` with the partition's assertions waiting for a
  first reset (a flag that only the assertions read): 22 of 22 runs pass; the
  only failing item was the pending row, now removed. ``--only
  rtl,equiv,design,structure`` on the partition pass with the change (an
  ```ifndef SYNTHESIS`` guard around the flag failed ``design``'s
  ``rtl/tool_switches`` item, so the flag is plain RTL).
- ``signoff run --only power,ir,levels``: ``power`` passes (156.5 mW).
  ``ir`` fails: VDD 36.8% (258 mV at ``place3840``, 113.9, 140.67) and VSS
  2.74% at ``u_mpm.u_map.u_macro``. The 400 instances under 0.68 V all sit
  on one rail, y = 140.67, from x 26.9 to 217.8: the first cell row of the
  spine above ``u_part0``. A probe of the grid shows that rail with no via to
  M5: the spine's M5 straps start at y = 141.187, since the partition grid's
  halo of 1 um trims them, so the rail is fed only where it leaves the
  spine, 200 um apart. In a pdngen run on r11's floorplan with a halo of
  0.5 um the straps start at 140.647 and take vias onto that rail. ``levels``
  now fails since the partition's RTL changed after its sign-off report.
- ``signoff run --only sdc,exceptions,constrained,slack`` with the scan ports
  left untimed for setup in the func mode (the interface times them in shift
  only): sdc, exceptions and constrained pass; ``slack`` keeps setup at SS
  -257.2 ps (MPM queue), one output at -2.8 ps (``recon_ready``) and hold at
  FF -49.2 ps; the scan port setup misses are gone.
- The MPM queue path: the launch register ``u_mpm.q_rd[0]`` is clocked at
  0.842 ns, the capture register ``u_sched.words_left[1]`` at 0.623 ns. Of the
  219 ps, 120 ps is ``wire4283`` (BUFx16f), which the tree builder's closing
  long-wire repair (RSZ-0048: 10 buffers in 9 nets) put into one branch after
  its balancing. The data path itself is 0.97 ns, with a 128 ps hold buffer
  after the launch register.
