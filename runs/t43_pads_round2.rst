Trial t43: the port-register stage's second round on rel9's top
===============================================================

Run rel9's top ran the port-register stage as one round, the recipe of
commit ``f9eb16c`` that make had read; the rounds loop (at most three rounds,
ending with the first that repeats no zone) came with commit ``3d4a8e9``. Run
rel10 reused that stage's database, since the stage's inputs had not
changed. Trial t43 ran the second round that a build from an empty folder
would run: ``flow/ims/eco_port_pads.tcl`` with ``IMS_PADS_ROUND=2`` on rel9's
``5_route_pads.odb`` and the SPEF that its first round wrote, with the
top's settings, at 2 threads (the stage only measures when it repeats
nothing). From ``pads_2.log``::

   PADS before: worst branch register 43.2 ps from the mean, limit 47.3 ps
   PADS shift taken as 30.1 ps at slow and 16.5 ps at fast
   PADS clkport_zone_966646: -43.2 ps early, but its launch setup -0.3 ps leaves no room (capture hold 8.5 ps)
   PADS clkport_zone_976647: -41.3 ps early, but its launch setup 20.0 ps leaves no room (capture hold 3.5 ps)
   PADS no zone to repeat: the database goes on unchanged

So the loop would stop after this round and pass the first round's
database on, as rel9's recipe did: a build at the current commit gives the
ECO the same input as rel10's. The first round names its repeaters
``clkport_rep_1_N`` under either recipe.
