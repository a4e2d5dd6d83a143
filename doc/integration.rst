Integration notes
=================

One ``ims`` sits ahead of the RDO stage in each encoder pipeline. It needs two
clocks, two resets, a luma source, the RDO stage as list consumer and row
source, a place in the register ring, scan access and one supply. The ports
and their protocols are in the interface chapter.

Clocks
------

``clk`` runs at 1.056 GHz, 16/9 of the 594 MHz 4K60 pixel clock, and is
closed at the slow corner (SS, 0.63 V, 100 C) with 28 ps of setup and 8 ps of
hold uncertainty. ``ring_clk`` runs at 100 MHz and needs no frequency or phase
relation to ``clk``. Every signal between the two domains crosses through a
four-phase handshake with two-flop synchronizers, so at chip level the two
clocks are timed as asynchronous. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is high.

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles. Both may be asserted and released at any
time, because each is synchronized inside the block. The flops reset
synchronously (the kit has no scan flop with an asynchronous reset), so both
clocks must run while either reset is low.

The two resets may be used alone:

* After ``rst_n`` alone the pictures in flight are lost and the search takes
  the reset settings (1920x1080, enable 1, far lines on), while the ring still
  reads back the written ones. The host writes the settings again before the
  next picture.
* After ``ring_rst_n`` alone the search goes on with the settings it has, and
  the ring reads back the reset values until the next write.

The luma source and the RDO stage should be reset with ``rst_n``. After it
the next beat must be the first beat of a picture, and the RDO stage must
return no row of a picture that started before the reset.

The reset settings take a 1920x1080 picture straight away. For any other
size, the host writes the ring before the source sends the first beat.

Luma source
-----------

The source sends only the 4x4 blocks inside the picture, in the order the
interface chapter gives, with ``luma_tuser`` on the first beat of a picture
and ``luma_tlast`` on the last beat of each CTU. The block takes up to one
beat a cycle and runs a quadrant ahead of the search, so a source that keeps
``luma_tvalid`` high never holds up the search. The CTU budget in the
data-flow chapter assumes exactly that.

RDO stage
---------

As list consumer the RDO stage takes one word for each CU inside the
picture. ``list_ready`` may be low at any time and only slows the block. The
CTU budget assumes it high.

As row source the RDO stage must

* return the reconstructed bottom line of every CTU row, the last row of a
  picture included, as exactly ``W / 8`` beats in order of ``x``,
* send the beats of CTU ``k`` only after the word of CTU ``k`` with the
  last-CU flag has been taken,
* send a picture's last row before any row of the next picture,
* accept that ``recon_ready`` stays low until the next CTU has started, when
  a beat would overwrite samples that CTU still reads.

A late row never changes a list word, because the top-row CUs of the next
CTU row wait for it.

Register ring
-------------

``ring_out`` and ``ring_frame_out`` drive ``ring_in`` and ``ring_frame_in`` of
the next block of the chain, and each block adds one ``ring_clk`` cycle. The
host sends a frame of 64 cycles for every block in the chain, the data for
the farthest block first, and leaves at least one idle cycle between frames.
A block's 64 bits are applied only when their bit 0 is 1. The same frame
shifts out the read-back words loaded after the previous frame, the farthest
block's first.

Scan
----

The block has 12 scan chains on ``scan_in`` and ``scan_out``, two through
each partition and four through the top's own flops. ``scan_en`` opens every
clock gate, so all flops shift. In ``func`` ``scan_en`` must be held low.
The chain lengths follow from the scan netlist.

Power
-----

The block has one supply and one ground. The partitions route on M1 to M6
and bring their supply pins out on M6. The top routes signals on M1 to M7
and carries its grid on M8 and M9, where the chip grid connects at the
source points that the IR analysis assumes (floorplan chapter, power). The
static IR drop budget of 3% a rail is shared as 0.5% inside a partition and
2.5% in the top, with 4 mW for each 256x128 macro, 3 mW for each 256x64 and
1 mW for the 64x28. The block's own power comes from the workload run on the
final netlist.

Hand-off views
--------------

The build makes these views of ``ims``. None has been built yet.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - final layout, with the four partitions and every macro placed
   * - LEF
     - abstract with the signal pins on the west and south edges and the
       supply on M8 and M9
   * - Liberty
     - timing model at the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V) and
       fast (FF, 0.77 V) corners. The SRAM arcs come from typical-only
       models, so the figures that rest on them are estimates
   * - netlist
     - Verilog gate netlist after routing, partitions as instances
   * - SPEF
     - parasitics extracted from the final layout, for the top and for
       ``ims_part``
   * - SDC
     - constraints of the ``func`` and ``shift`` modes with the port budgets
