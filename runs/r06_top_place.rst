Top at placement with four placed partitions
============================================

The top of commit b9c075f ran from synthesis to placement with the flow of
commit e242070, on the views of the partition of run 5 (its placed database,
slow, typical and fast Liberty each from a session of its own). Synthesis gave
22,500 cells (20,799 without buffers and ties) and 5,041 flops. Floorplan and
placement took 9 minutes, 4 of them in global placement and 107 s in the setup
repair.

.. image:: r06_top_place.png

The floorplan follows the plan: the four partitions R0, R0, MX, MX with a
12 um spine and column gap, the SRAM column centred on the spine in the
25 um strip, the pins on the west edge and under the strip on the south edge.
The partitions came out at 194.56 x 139.05 um, so the die is
428.33 x 292.41 um. Utilization over the core less the partitions is 37.8%,
but the cells crowd into the strip and the west half of the spine, where the
distribution logic sits between the pin clusters of ``u_part0`` and
``u_part2``. ``make check-floorplan`` passed (57 checks).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, slow corner
     - +39.6 ps
   * - hold, ideal clocks
     - -12.1 ps (SRAM write data of ``u_edge``)
   * - cells, area
     - 22,484, 3,489 um2
   * - SLVT
     - 6.0%
   * - max slew
     - one pin over, ``wire3002/A`` at 369 ps against 320

The worst path runs in the merge, from ``u_merge.picked_cost[20]`` to
``u_merge.diffs[16]``, and spends 214 ps in two ``BUFx16f`` wire stages of
37 and 34 fF: the merge's registers sit apart along the spine. Paths into
the partitions, which the views time up to their setup at the pins, keep at
least 234 ps (``u_part1/rst_n``). Paths out of the partitions are not timed right yet. They reported arrivals
near -9.1 ns at their top registers (``cu_ready_s[0]`` with -9,089 ps). The
cause is in the views: written from the placed partition, whose clock has no
tree, they give the clock pin 1,936 fF and a ``max_clock_tree_path`` of
9,395 ps, against a clock-to-output of 163 to 175 ps. OpenSTA alone, with the
slow view and one flop behind ``cu_ready``, reads the same -9,223 ps. Holding
the clock port ideal, zeroing the clock latency, or estimating the clock
wire with no resistance changed nothing in the view, so the delay is in the
cells of the untreed clock network (the clock gates drive their flops
directly). The views have to come from the partition after its clock tree.

Sign-off's early run passed (``SIGNOFF PARTIAL``, 22,422 timed endpoints, 18
exceptions). It notes eight ``scan_out`` pins without a driver, as the chains
are not yet stitched.

Congestion is unchecked. Global placement's last routing estimate read
48.85% of tiles overflowed (``GPL-0042``), against 0.89% in the partition. A
trial global route of the placed top (``global_route -allow_congestion`` on
M2 to M7 with the platform's 0.25 adjustment) had not ended after 40 minutes
and was stopped by its time-out, with nothing in its log. The crowded strip
and spine are the first suspects; wider channels or a density limit in them
are the next trials.
