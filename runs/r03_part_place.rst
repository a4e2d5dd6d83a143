Partition at placement, LANES 16
================================

The partition of commit 1651f1d (LANES 16, 65,286 cells after synthesis)
ran to placement with the flow of commit 881a9f8 and the hooks that run 1
brought. The floorplan sized its core at 196.94 x 139.86 um. Placement took
26 minutes, 21 of them in timing-driven global placement, and ended at
67,630 cells, 9,339 um2 of them (3% over the scan netlist), with 11.7% SLVT
and 44.5% utilization. ``make check-floorplan`` passed on it (321 checks).

.. image:: r03_part_place.png

The flops (red) of the reference store fill the middle and the north-west
corner next to the pins; the lane logic (blue) sits east and south. The east
end stays thin, since the placement density of 0.60 is above the 48% target.
Global placement's last estimate was 1.22% of tiles overflowed.

Setup missed by 157 ps, in these groups of failing endpoints::

   -157.0     27  g_bank.u_mem.u_macro/rd_out -> u_refstore.dc_sum
   -108.4     35  u_lanes.u_geometry.geo_vertical -> u_lanes.u_window.win_main
    -93.1    152  u_lanes.u_geometry.geo_inv -> u_lanes.u_window.win_side
    -86.7     29  u_lanes.u_geometry.geo_line -> u_lanes.u_window.win_main
    -59.0     41  u_lanes.u_geometry.geo_line -> u_lanes.u_window.win_narrow
    -43.8    195  u_lanes.control -> u_lanes.u_best6.entry

The worst path starts at an SRAM's read data (240 ps from the clock with the
typical-view derate) and runs through 26 gates of the DC sum into
``u_refstore.dc_sum``; no cell in it is weak, so it needs a register after the
SRAM or a shorter sum.

The stock flow repairs no setup before the tree. A trial on this database
ran ``repair_timing -setup`` with a 10 ps margin, then detailed placement:

.. list-table::
   :header-rows: 1

   * - database
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - placed
     - -157.0
     - -23,742
     - 694
   * - after setup repair
     - -82.1
     - -924
     - 17

It took 697 s and resized 1,354 cells (986 of them to a lower Vt), added 144
buffers and cloned 22 gates, and SLVT rose to 13.0%. Only the SRAM-to-DC-sum
group still fails (17 endpoints). The repair is now a step of placement
(``flow/common/post_place.tcl``).
