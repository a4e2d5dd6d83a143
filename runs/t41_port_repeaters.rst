Trial t41: the port-register stage on a routed top
==================================================

Run rel8's top failed sign-off's port-register skew at SS (49.5 ps against
47.3 ps, runs/rel8_run.rst). Its mend is a scripted stage on the routed top,
``flow/ims/eco_port_pads.tcl`` (``make ims-pads``), between the detailed
route and the ECO. Trial t41 built the top from the views of the partition's
tree database (``make ims_part-cts-views`` in the build of run rel9) through
detailed route, at 6 threads, and ran the stage on it while it was written.
Views of a tree database carry no routed parasitics, so the figures are the
trial's, not the release's.

The trial's top read setup +11.9 ps and hold +10.7 ps after the tree and
+40.3 ps and +18.1 ps at global route, as trial t40 did; its detailed route
ended its 12 iterations with 4 violations. Under extraction its branch was
inside the limit: the worst register of the branch lay 32.7 ps before the
mean at SS, so the stage, at its bound of three quarters of the limit
(35.5 ps), left it unchanged. The runs below lowered the bound to 30 ps
(``IMS_PADS_BOUND_PS``) to make the stage act.

First form: a pad before the zone
---------------------------------

The first form put a delay buffer of the branch's pad size before each
early zone, on the root's net. It padded two zones (a third kept 1.9 ps of
launch setup and was left) and routed 143 nets again with 0 violations in
the router's report. Three faults came out:

- ``insert_buffer`` names the new cell with a number added, so the stage
  found it by name in none of the runs; it now takes the zone's new driver
  or load.
- Read after extraction in the same session, the timer kept the extraction
  read before for the nets that stayed, and no wire on the nets that the
  stage changed, which put the two padded zones 30 ps early. The stage now
  writes a SPEF and reads it. The ECO's own ``ECO after`` line reads the
  same way (see the README, Open).
- Under a true extraction (``eco_extract.tcl`` on the stage's database) the
  padded zones moved +15.4 ps at SS and +7.2 ps at FF, but the root's net,
  rerouted with two lighter loads, brought every other zone 5 to 12 ps
  earlier at SS: the unpadded zone beside them went from -32.3 to
  -44.5 ps, and the branch's worst register from 32.7 to 44.5 ps.

Second form: a repeater after the zone
--------------------------------------

The stage now puts a copy of the zone buffer after the zone, which drives
the zone's leaves, and leaves the root's net, its load and its wires as they
are; neighbouring clock nets keep their wires too. It runs in rounds, each
a session on the last round's database and extraction, until one finds no
zone to repeat. From ``build/ims/pads_1.log`` and ``pads_2.log`` (bound
30 ps)::

   PADS shift taken as 30.2 ps at slow and 16.5 ps at fast
   PADS clkport_zone_976655: -32.3 ps early, but its launch setup 1.9 ps leaves no room (capture hold 21.7 ps)
   PADS round 1, clkport_zone_986656: -32.7 ps early; launch setup 68.3 ps, capture hold 16.9 ps; repeated
   PADS round 1, clkport_zone_996657: -32.0 ps early; launch setup 124.8 ps, capture hold 13.6 ps; repeated
   PADS 2 repeaters, 143 nets routed again
   PADS 0 violations in the router's report .../5_route_pads_1_pads_drc.rpt
   PADS after setup_ps -3.8 hold_ps -0.1
   PADS after clkport_zone_986656: 26 registers, slow -10.5 to -3.0, fast +11.2 to +16.5 ps from the mean
   PADS after clkport_zone_996657: 35 registers, slow -10.2 to -8.2, fast +12.1 to +13.3 ps from the mean
   PADS after: worst branch register 33.0 ps from the mean, limit 47.3 ps
   PADS clkport_zone_976655: -33.0 ps early, but its launch setup 2.3 ps leaves no room (capture hold 22.7 ps)
   PADS no zone to repeat: the database goes on unchanged

The two repeated zones moved +22 ps at SS and +12 ps at FF, under the
shift taken for the choice (30.2 and 16.5 ps, the largest delay of the zone
buffers that a pad feeds), and every other zone moved by 1 ps or less.
Setup went from -4.5 to -3.8 ps (the trial's top has had no ECO) and hold
from +6.6 to -0.1 ps in the same session and +0.6 ps read afresh, on the
paths into the repeated zones, which the ECO after the stage repairs.

What the trial does not show
----------------------------

The trial's branch was inside the limit before the stage, so it shows the
stage's mechanics and the size of its shift, not that it mends rel8's
skew. Rel8's early zones lay 39 to 50 ps before the mean; a shift of
about 22 ps would bring them to 17 to 28 ps, if their launch setup leaves
the room that the stage asks for. Run rel9 runs the stage on the release's
top.
