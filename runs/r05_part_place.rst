Partition at placement, LANES 8, with setup repair
==================================================

The partition of commit b9c075f (LANES 8, ``cu_ref_count`` of 7 bits) ran
from synthesis to placement with the flow of commit b61a8d2, which repairs
setup after detailed placement. Synthesis gave 60,793 cells (56,621 without
buffers and ties) and 10,010 flops. The scan netlist has 8,548 um2 of cells,
so the core came out at 192.40 x 136.89 um (die 194.56 x 139.05 um).

.. image:: r05_part_place.png

Global placement took 16 minutes and ended with 0.89% of tiles overflowed
in its last estimate. The setup repair took 313 s of the 7-minute detailed
placement step. The placed partition has 62,674 cells and 8,786 um2 (3% over
the scan netlist), 13.0% SLVT and 44.4% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, slow corner
     - -68.6 ps
   * - TNS
     - -755 ps
   * - failing endpoints
     - 18
   * - hold, ideal clocks
     - -0.4 ps

Every failing endpoint is in one group::

   -68.6     18  g_bank.u_mem.u_macro/rd_out -> u_refstore.dc_sum

The worst path runs from the SRAM's read data (239.8 ps after the clock,
with the typical-view derate of 10%) through a select and a ripple adder of
eight ``MAJx2`` carry stages into ``u_refstore.dc_sum[0][30]``, all in SLVT
already::

   0.0  239.8  239.8 ^ g_bank[0].u_mem.u_macro/rd_out[48] (fakeram_256x128)
   ...
   2.1   20.0   29.7  750.2 v _102609_/Y (MAJx2_ASAP7_75t_SL)
   ...
                      959.2   data arrival time
                      890.6   data required time
                      -68.6   slack (VIOLATED)

It misses the 5% bound (-47 ps) by 22 ps. A register on the SRAM's read data
ahead of the DC sum, or a sum split over two cycles, would take it well
inside; the flow has nothing left to size on it.

``make check-floorplan`` passed (320 checks), and sign-off's early run passed
(``SIGNOFF PARTIAL``, 40,868 timed endpoints, 2 exceptions).
