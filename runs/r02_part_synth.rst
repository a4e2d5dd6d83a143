Partition RTL, first synthesis
==============================

The partition RTL at commit 1651f1d synthesized completely with the flow's
settings (slang, slow corner, no adder map, ``-noabc``, LVT, RVT and SLVT).
To see how the count follows ``LANES``, the same sources were synthesized
again with ``LANES`` set to 8 in a copy of ``ims_pkg.sv``.

.. list-table:: Cells of one partition after synthesis
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - flip-flops
     - area (um2, SRAMs included)
     - SLVT
   * - 16
     - 65,286
     - 60,855
     - 9,941
     - 11,079
     - 17.9%
   * - 8
     - 61,589
     - 57,373
     - 9,894
     - 10,616
     - 17.8%

Both lie far above the 27,000 cells that the floorplan plans for a partition,
and halving the lanes saves only 6%. The flops name where the cells go: of
the 9,941, the reference store holds 6,586, the lanes about 2,000 (window 498,
interpolation 477, SATD 382, best six 371), the sequencer 200 and the port
registers 239. The reference store's registers and their read multiplexers
set the partition's size, whatever ``LANES`` is.

At LANES 16 the scan netlist has 9,051 um2 of cells, so the core comes out at
196.94 x 139.86 um against the first estimate of 155 x 110 um.
