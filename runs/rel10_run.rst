Run rel10: the top's second ECO round, and both levels signed off
=================================================================

Run rel10 is ``make signoff`` at commit ``f979967`` in run rel9's clone,
with run rel9's build folder (which survived into this session), at the
default 8 threads, started at 01:35 UTC on 2026-12-30. The stages rerun
when their inputs' content changes, and only the top's ECO had new inputs
(``ims_ECO_REPAIR`` from ``vt 1`` to ``vt 1 1``, trial t42,
runs/t42_eco_round.rst). So the partition's layout is rel9's (rel7's again),
and the top's stages up to the port-register stage are rel9's; the stage
ran rel9's one round, and a second round would repeat nothing (trial t43,
runs/t43_pads_round2.rst). It is not a build from an empty folder.

Top ECO
-------

The Vt round and the first repair round repeated rel9's exactly (one Vt
swap; setup +1.2 ps before and after the repair round, 35 cells placed,
1,136 nets and 144 scan enable nets routed again). The second repair round,
on a fresh extraction of that database (``build/ims/eco_repair_3.log``)::

   ECO before setup_ps -0.3 hold_ps 2.6 slew_violations 0 cap_violations 0
   ECO 0 signal nets in the router's violation report
   ECO 31169 unchanged cells held in place during legalization
   ECO 1 cells moved or new
   ECO 159 scan enable nets routed again as well
   ECO 252 nets routed again
   ECO after setup_ps 15.8 hold_ps 2.6 slew_violations 0 cap_violations 0

as in trial t42: ``hold8158`` from ``HB4xp67_ASAP7_75t_R`` to
``BUFx4_ASAP7_75t_SL``, with an empty violation report. The ECO took 01:36
to 02:32 (the second repair round 25 minutes).

Sign-off
--------

In ``make signoff`` (commit ``f979967``) the partition signed off again,
**SIGNOFF PASS** with 28 checks. The top ended in SIGNOFF FAIL with
28 checks passed and one failed, ``slack``, 36 of 37, whose only failure
was the pending row::

   fail pending/setup/func/SS: nothing fails under the pending row ims:slack:setup/func/SS: remove the row

Setup at SS read +2.84 ps (worst endpoint ``u_ingest.fill_data[80]``
from ``luma_tdata[102]``), hold +4.03 ps at FF; ``drc`` passed in 2,473 s.
The reset simulation (``RESET SIM PASS``, 0 of 21 control outputs unknown
after reset) and the top's scan shift (12 of 12 chains, ``SCAN SHIFT
PASS``) passed. ``make checks``:

- flat timing passes in ``func`` at SS (setup +2.8 ps, hold +7.4 ps) and FF
  (hold +4.0 ps), and in ``shift`` at SS (hold +7.4 ps) and FF (hold
  +4.0 ps);
- utilization and channels pass (partition 47.8%, top 53.5%; channels
  11.87 and 1.94 um), and so does the SLVT share (15.2% and 5.2%);
- RC correlation fails at both levels, as in rel9: 107 of the 1,000 worst
  paths beyond 5% in the partition and 232 at the top (median -0.0%,
  largest +20.8% at ``u_part0/fill_data[77]``), every layer within 1.5% and
  1.6%;
- stage margins pass at both levels. At the top the tree (+17.7 ps) and
  global route (+40.0 ps), less the 40 ps margin, lie 25.1 and 2.8 ps below
  sign-off's +2.8 ps.

The pending rows of the top's setup (``ims:slack:setup/func/SS``) and of
the top's stage margin (``margin_ims``) were removed (commits ``adf46d2``
and ``a25cd9d``), and both levels' ``signoff run`` were started again at
``a25cd9d``. The partition's run was started beside the top's, which emptied
the partition's report folder that the top's ``power``, ``ir`` and
``levels`` checks read, so that top run ended with those three in ERROR
(``there is no file build/signoff/ims_part/report.json``) and 26 passed;
its other checks passed, ``slack`` 36 of 36 among them. The partition's
run at ``a25cd9d`` ended in **SIGNOFF PASS** with 29 checks. The top's run
was then made again alone, after the partition's had ended:

started at 04:29 and ended at 05:12::

   PASS  slack        36 of 36 items passed, 87 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ims: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=156.41 period_ns=0.9469 setup_slack_ns=0.00284 hold_slack_ns=0.004031 ...

Every other check passed as in the first run. ``runs/signoff.csv`` holds
this run's figures for the top and rel7's, unchanged, for the partition.
So both levels end in SIGNOFF PASS at commit ``a25cd9d``. The RC
correlation path figure stays open at both levels (``rc_ims_part``,
``rc_ims``), so the block is not signed off, and since the run reused
rel9's build it is no release run.

RC correlation by net
---------------------

``scripts/rc_breakdown.tcl``, run by hand with the settings of ``make
check-rc-ims`` on the top's routed database before the ECO (4 threads, 19
minutes), broke the 232 paths beyond 5% down by net::

   rc_breakdown ims: beyond 5%, 232 paths, 6783.9 ps of path error
   rc_breakdown ims:   class      nets   share  load_ps  wire_ps    dC_fF   length    layer  pin_acc   per_um     vias   dR_pct
   rc_breakdown ims:   partition   130   11.8%    535.5    261.7    22.41    49.48     0.24   -47.99    20.91     0.00    +2.0%
   rc_breakdown ims:   short       311    6.8%    421.4     43.0    34.49     5.00     0.28    17.54    11.96     0.00   +28.6%
   rc_breakdown ims:   spine       183   56.8%    242.5   3614.0  1089.55   227.33    13.33   -72.24   934.46     0.00    -1.2%
   rc_breakdown ims:   strip        72   14.8%    532.5    474.1   209.20   172.22    53.18   -64.94   101.92     0.00    -6.5%
   rc_breakdown ims:   other       203    9.7%    616.1     43.0   108.31    20.33     4.93    -0.02    88.00     0.00    +2.8%

As in rel6, the spine's nets carry most of the error (56.8%), and on them
capacitance per um (the neighbours and coupling that the table's pattern
does not match) is the largest term, 934.5 fF in the table's dC column of
1,089.6 fF.

CI
--

``.ci/run`` in a fresh clone of commit ``229504c``, with an empty HOME,
passed 13 of 13 steps in 18 min 51 s.

Layout
------

``runs/rel10_top_final.png`` is drawn from the top's final database with
``scripts/flow_image.tcl`` and ``scripts/flow_image.py``.
