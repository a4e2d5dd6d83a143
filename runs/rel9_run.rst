Run rel9: both levels rebuilt, with the port-register stage at the top
=====================================================================

The machine that held run rel8 was replaced with its build folder. Run
rel9 is ``make signoff`` in a fresh clone with ``build/`` a link to an
empty folder, at the default 8 threads, started at 15:24 UTC on 2026-12-29
at commit ``ded96f5``. Once the partition's views were written it was
stopped and started again at commit ``f9eb16c``, which adds the
port-register stage between the top's detailed route and its ECO, and the
clone was brought to ``cb8eb4a`` (the stage's repeater form,
runs/t41_port_repeaters.rst) before the top's route ended. Make had read the
Makefile of ``f9eb16c``, so the stage ran one round, the recipe of that
commit; the rounds loop of ``3d4a8e9`` did not run here. The partition's
stages and sign-off do not read the files that changed, and the top's
stages before the route neither. 

Partition
---------

The partition's flow repeats rel7 exactly: 57,458 cells after synthesis,
the tree at setup +19.2 ps and hold +9.1 ps, global route +21.2 and
+1.9 ps, and the ECO's lines::

   ECO before setup_ps -1.6 hold_ps -2.3 slew_violations 0 cap_violations 0
   ECO 16 cells to swap to another Vt, 0 other changes dropped
   ECO 40 cells moved or new
   ECO 2367 nets routed again
   ECO after setup_ps 5.7 hold_ps 5.0 slew_violations 0 cap_violations 0

with the final report at setup +3.8 ps and hold +4.6 ps. It took 2 h 20 min
from synthesis to the final layout (rel7: 4 h 15 min to its views, with
other work beside it). ``signoff run`` at commit ``f9eb16c``::

   PASS  slack        36 of 36 items passed, 1105 s
   PASS  clocks       10 of 10 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  mutants      2 of 2 items passed, 2369 s
   SIGNOFF PASS ims_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are rel7's, unchanged.

Top
---

Synthesis, placement (+83.2 / -60.8 ps), the tree (+17.7 / +0.5 ps) and
global route (+40.0 / +4.2 ps) repeat rel8 exactly, and the detailed route
ended again with 2 violations. The port-register stage read the routed top
under its extraction (``build/ims/pads.log``; the hold figure is with
``scan_en`` free, as the flow's SDC leaves it, not a sign-off mode)::

   PADS before setup_ps -0.6 hold_ps -12.8
   PADS before clkport_zone_866636: 35 registers, slow -37.4 to -27.5, fast -14.7 to -5.7 ps from the mean
   PADS before clkport_zone_956645: 20 registers, slow -48.9 to -47.1, fast -12.3 to -11.2 ps from the mean
   PADS before clkport_zone_966646: 30 registers, slow -42.6 to -40.4, fast -9.8 to -8.1 ps from the mean
   PADS before clkport_zone_976647: 36 registers, slow -40.6 to -38.7, fast -7.5 to -6.1 ps from the mean
   PADS before clkport_zone_986648: 36 registers, slow -43.0 to -41.9, fast -8.4 to -7.5 ps from the mean
   PADS before: worst branch register 48.9 ps from the mean, limit 47.3 ps
   PADS shift taken as 31.3 ps at slow and 16.8 ps at fast
   PADS round 1, clkport_zone_866636: -37.4 ps early; launch setup 238.6 ps, capture hold 29.4 ps; repeated
   PADS round 1, clkport_zone_956645: -48.9 ps early; launch setup 42.7 ps, capture hold 6.4 ps; repeated
   PADS clkport_zone_966646: -42.6 ps early, but its launch setup -0.6 ps leaves no room (capture hold 8.2 ps)
   PADS clkport_zone_976647: -40.6 ps early, but its launch setup 19.6 ps leaves no room (capture hold 3.2 ps)
   PADS round 1, clkport_zone_986648: -43.0 ps early; launch setup 64.2 ps, capture hold 2.8 ps; repeated
   PADS 3 repeaters, 240 nets routed again
   PADS 0 violations in the router's report .../5_route_pads_pads_drc.rpt
   PADS after setup_ps -0.3 hold_ps -12.8
   PADS after clkport_zone_866636: 35 registers, slow -16.5 to -12.0, fast -1.7 to +2.6 ps from the mean
   PADS after clkport_zone_956645: 20 registers, slow -27.2 to -25.3, fast +0.5 to +1.7 ps from the mean
   PADS after clkport_zone_966646: 30 registers, slow -43.2 to -41.0, fast -10.3 to -8.5 ps from the mean
   PADS after clkport_zone_976647: 36 registers, slow -41.3 to -39.4, fast -8.0 to -6.6 ps from the mean
   PADS after clkport_zone_986648: 36 registers, slow -20.5 to -19.3, fast +5.1 to +6.1 ps from the mean
   PADS after: worst branch register 43.2 ps from the mean, limit 47.3 ps

``clkport_zone_956645`` holds the registers that failed rel8's sign-off
(``u_ingest.fill_data``, 48.9 ps here, 49.5 ps in sign-off's reading of
rel8). The three repeated zones moved 21 to 23 ps at SS and 13 to 14 ps at
FF; the others by 0.6 ps or less. Two zones were left, since the paths they
launch keep -0.6 and 19.6 ps of setup before the ECO, so the branch's worst
register now lies 43.2 ps before the mean, 4.1 ps inside the limit, by the
stage's own reading. Sign-off reads the same measure of the clock arrival,
after the ECO, which may move it.

ECO, final layout and sign-off
------------------------------

The ECO's Vt round swapped one cell (setup -0.3 to +1.2 ps) and dropped one
change that was no swap; its repair round routed the 3 nets of the
router's report again, placed 35 cells and routed 1,136 nets and 144 scan
enable nets again, and read setup +1.2 ps and hold +5.1 ps. The final report
reads setup -0.3 ps and hold +4.0 ps (31,170 cells, SLVT 5.2%).

``signoff run -j 8`` of the top (commit ``cb8eb4a``) ended::

   FAIL  slack        35 of 36 items passed, 77 s
           fail setup/func/SS: -0.000263 ns (at least 0), u_refdist.g_entry[9].data_q[56]$_DFF_P_/QN to fill_data_s[56]$_DFF_P_/D; 1 of 11116 endpoints miss, by 0.000263 ns in all
   FAIL  clocks       16 of 17 items passed, 271 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row ims:clocks:port_skew/func/SS/clk: remove the row
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF FAIL ims (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The port-register skew now passes, and its pending row goes. Setup misses
by 0.26 ps on the path that read +0.3 ps in rel8. The ECO's repair round
read +1.2 ps on it, an estimate (see the README, Open). A last Vt round on a
fresh extraction of the final top's routed database, run by hand on a copy
with the ECO's own script (``IMS_ECO_REPAIR=vt``), read setup -0.3 ps and
found no Vt swap: its one change, the hold cell ``hold8158`` to a buffer,
is no swap and was dropped. So that round was not added to the flow.

The rest of make signoff
------------------------

Read from the log of ``make signoff`` once it had ended (its build folder
survived into the next session):

- scan shift at the top: 12 of 12 chains, 10,000 cycles, ``SCAN SHIFT
  PASS``; the reset simulation ended with exit 0.
- ``make checks``: flat timing fails in ``func`` at SS on the same
  endpoint (setup -0.3 ps, hold +10.6 ps) and passes in ``func`` at FF
  (hold +4.0 ps) and in ``shift`` at both corners (hold +10.6 and +4.0 ps).
  Utilization passes (partition 47.8%, top 53.5% against 52% within 3
  points; channels 11.87 and 1.94 um), and so does the SLVT share
  (15.2% and 5.2%). RC correlation fails at both levels: the partition
  repeats rel7 (107 of the 1,000 worst paths beyond 5%), and at the top
  every layer lies within 1.6% and 232 paths lie beyond 5% (median -0.0%,
  largest +20.8% at ``u_part0/fill_data[77]``). Stage margins pass in the
  partition and fail at the top only because global route, less its
  40 ps margin, reads 0.0 ps, 0.3 ps above sign-off's -0.3 ps.
- ``make handoff`` collected 34 files.

The mend tried next is a second full ECO round on a fresh extraction
(trial t42, runs/t42_eco_round.rst), which run rel10 carries.
