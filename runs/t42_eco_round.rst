Trial t42: a second full ECO round on the routed top
====================================================

Run rel9's top missed setup at SS by 0.26 ps at sign-off, on one endpoint:
``u_refdist.g_entry[9].data_q[56]`` to ``fill_data_s[56]`` (runs/rel9_run.rst).
The data path carries three hold cells (``hold12671``, ``hold8158`` and
``hold9552``, HB4xp67, 0.38 ns together at SS). The ECO's repair round, which
adds hold cells, read setup +1.2 ps before and after its changes; its closing
reading is an estimate, since the timer keeps the extraction read before for
the nets that stayed and sees no wire on the nets that the round changed.

Trial t42 ran ``flow/common/eco.tcl`` once more, in its full repair mode
(``IMS_ECO_REPAIR=1``), on rel9's routed top (``5_route.odb`` after the repair
round) with a fresh extraction (``eco_extract.tcl``), at 8 threads and with the
settings of the top's ECO. Its violation report was the repair round's, which
is empty. A fresh extraction of the result was then read in a session of its
own (``IMS_ECO_REPAIR=0``, which measures only).

::

   ECO before setup_ps -0.3 hold_ps 2.6 slew_violations 0 cap_violations 0
   ECO 0 signal nets in the router's violation report
   ECO 31169 unchanged cells held in place during legalization
   ECO 1 cells moved or new
   ECO 159 scan enable nets routed again as well
   ECO 252 nets routed again
   ECO after setup_ps 15.8 hold_ps 2.6 slew_violations 0 cap_violations 0

   (fresh extraction, own session)
   ECO before setup_ps 15.4 hold_ps 2.6 slew_violations 0 cap_violations 0

The extraction read the same -0.263 ps on the same endpoint as sign-off. The
resizer's setup repair found one move: ``hold8158`` from
``HB4xp67_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_SL``, which it counts as a Vt
swap (same outline). The router's report of the round is empty. The worst endpoint is then ``u_part1/fill_data[62]`` at
+15.4 ps. Hold, the worse of both corners in the func SDC with ``scan_en``
free, read +2.6 ps before and after. The round took 25 minutes.

The ECO's Vt round (``IMS_ECO_REPAIR=vt``, sequence ``vt_swap`` alone) on the
same database had found no swap and dropped this change as no Vt swap
(runs/rel9_run.rst); the full repair's move sequence takes it.

What it changed
---------------

The top's ECO is now ``vt 1 1``: the Vt round, the full repair round, and a
second full repair round on a fresh extraction of the first's routed database
(Makefile, ``ims_ECO_REPAIR``). Run rel10 is that ECO in a make signoff, on
rel9's build.
