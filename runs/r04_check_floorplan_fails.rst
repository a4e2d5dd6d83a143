Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` must fail on a floorplan that breaks the
plan, and when it can't run. Both were tried on the placed partition of
run 3 (``3_place.odb``), which the check passes (321 checks, 0 misses,
utilization 44.5%).

A spoiled copy was written by a scratch OpenROAD script that moved
``rank_valid`` to the east edge on M4, turned the mirrored SRAM to R0 and
added a plain ``DFFHQNx1`` named ``spare_plain_flop``:

.. code-block:: tcl

   place_pin -pin_name rank_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 60.0] \
     -pin_size {0.4 0.024} -force_to_die_boundary
   $inst setPlacementStatus PLACED
   $inst setOrient R0
   set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] spare_plain_flop]

On that copy the check exits 1 with six misses::

   MISS 1 pins are off the north edge
   MISS 1 registers are no scan flops: spare_plain_flop
   MISS 2051 cells inside a macro halo: {_059117_ at g_bank\[0\].u_mem.u_macro} ...
   MISS SRAM orientations R0 and R0, not MY and R0
   MISS the SRAM channel is -6.72 um, not 10
   MISS the outer SRAM is not at the core's south-west corner
   check_floorplan ims_part: 320 checks, 6 misses

Turning the SRAM in place moved it over the channel, hence the halo and
channel misses. Pointed at a database that did not exist yet, the check
stopped at once with exit 1 (``check_floorplan: no database ...``).

The pin items written for spread partition pins (every pin within the core's
x range, and no two closer than IMS_PIN_TRACKS M5 tracks), run on run r10's
final partition, whose pins stand four tracks apart: with IMS_PIN_TRACKS = 5
the check ends ``MISS pins closer than 5 M5 tracks`` (321 checks, 1 miss, exit
non-zero); with the configured 4 it passes (321 checks, 0 misses).
