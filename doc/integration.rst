Integration notes
=================

One ``ims`` sits ahead of the RDO stage in each encoder pipeline. It needs two
clocks, two resets, a luma source, the RDO stage as list consumer and row
source, a place in the register ring, scan access and one supply. The ports
and their protocols are in the interface chapter.

Figures below name the run that produced them: the release run r12 (both
levels, with its sign-off) and the closure pass r14 (the partition to GDS and
its sign-off). The views were written by ``make handoff`` from the final
layouts of the r14 partition and the r12 top. The design is not signed off,
and the items still open are listed at the end.

Clocks
------

``clk`` runs at 1.056 GHz, 16/9 of the 594 MHz 4K60 pixel clock, and is
closed at the slow corner (SS, 0.63 V, 100 C) with 28 ps of setup and 8 ps of
hold uncertainty. ``ring_clk`` runs at 100 MHz and needs no frequency or phase
relation to ``clk``. Every signal between the two domains crosses through a
four-phase handshake with two-flop synchronizers, so at chip level the two
clocks are timed as asynchronous. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is high.

Every port budget counts from the mean clock arrival at the block's registers,
so the chip sees the block's clock insertion delay in the Liberty models
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin) and must
balance its own tree against it. In the SS models that path spans 311.6 to
472.9 ps in the partition (r14) and 243.4 to 895.3 ps in the top (r12). The
budgets assume that every register on a port path lies within 47.3 ps of the
mean in ``func`` (500 ps in ``shift``).

.. list-table:: Clock arrival at the registers, from sign-off
   :header-rows: 1

   * - level, clock
     - corner
     - mean arrival (ps)
     - worst port register off the mean (ps)
     - run
   * - ``ims_part``, ``clk``
     - SS / TT / FF
     - 381.4 / 282.9 / 227.6
     - 36.4 / 27.1 / 21.9
     - r14
   * - ``ims``, ``clk``
     - SS / TT / FF
     - 689.0 / 512.4 / 413.7
     - 140.3 / 124.0 / 114.9, over the limit
     - r12
   * - ``ims``, ``clk``, designed tree
     - SS / TT / FF
     - 679.9 / 504.3 / 407.4
     - 42.0 at worst over the three corners
     - t17
   * - ``ims``, ``ring_clk``
     - SS / TT / FF
     - 94.7 / 68.6 / 54.2
     - 2.3 / 2.5 / 2.7
     - r12

Resets
------

Both resets are active low, asynchronous at the pin, and enter a two-flop
synchronizer in their own domain. The flops reset synchronously (the kit has
no scan flop with an asynchronous reset), so both clocks must run while either
reset is low.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - timed as
     - what it resets
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - at most one ``clk`` period (946.9 ps) in ``func`` and 10 ns in
       ``shift``, no hold check
     - the ``clk`` domain and the four partitions: pictures in flight are
       lost, the settings return to 1920x1080, enable 1, far lines on, counts
       and sticky bits restart from zero
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - at most 10 ns in both modes, no hold check
     - the ring: nothing shifts, ``ring_out`` and ``ring_frame_out`` are
       low, the read-back word shows the reset settings

Both may be asserted and released at any time. The two resets may also be
used alone:

* After ``rst_n`` alone the search takes the reset settings while the ring
  still reads back the written ones. The host writes the settings again
  before the next picture.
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

The ring runs on ``ring_clk`` alone, 161 flops in the r12 top. ``ring_out``
and ``ring_frame_out`` drive ``ring_in`` and ``ring_frame_in`` of the next
block of the chain, and each block adds one ``ring_clk`` cycle. The host sends
a frame of 64 cycles for every block in the chain, the data for the farthest
block first, and leaves at least one idle cycle between frames. A block's 64
bits are applied only when their bit 0 is 1. The same frame shifts out the
read-back words loaded after the previous frame, the farthest block's first.
The ring ports have 4 ns against ``ring_clk`` in both modes.

Pins
----

The top's signal pins stand on the west edge on M4 and on the south edge,
under the west strip, on M5, each bus from bit 0. The order is fixed by the
floorplan script. The positions below are those of the r12 layout (die
426.816 x 290.79 um), where both edges have a pitch of 0.72 um.

.. list-table:: West edge, M4, north to south (378 pins)
   :header-rows: 1

   * - ports
     - first pin, y (um)
   * - ``luma_tdata[0]`` to ``[159]``
     - 288.684
   * - ``luma_tvalid``, ``luma_tready``, ``luma_tlast``, ``luma_tuser``
     - 173.484
   * - ``clk``, ``rst_n``
     - 170.604
   * - ``recon_data[0]`` to ``[79]``
     - 169.164
   * - ``recon_valid``, ``recon_ready``
     - 111.564
   * - ``list_data[0]`` to ``[127]``
     - 110.124
   * - ``list_valid``, ``list_ready``
     - 17.964

.. list-table:: South edge, M5, west to east (31 pins)
   :header-rows: 1

   * - ports
     - first pin, x (um)
   * - ``ring_clk``, ``ring_rst_n``, ``ring_frame_in``, ``ring_in``,
       ``ring_frame_out``, ``ring_out``
     - 2.124
   * - ``scan_en``
     - 6.444
   * - ``scan_in[0]`` to ``[11]``
     - 7.164
   * - ``scan_out[0]`` to ``[11]``
     - 15.804

Inside the top, each partition has its 244 pins on its north edge on M5,
16 tracks (0.768 um) apart from x = 2.124 um in run r14, in the groups clock
and reset, fill bus, dispatch, MPM list, rank return and scan (the floorplan
notes, section Partition). The north row is mirrored, so every pin edge faces the spine.

Port budgets
------------

Each budget is the largest delay outside the block, counted from the mean
clock arrival above. The smallest is 0 ps. Inputs are driven through a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``luma_*`` inputs, ``list_ready``, ``scan_en``
     - ``clk``
     - 426
     - 4,000
   * - ``recon_*`` inputs
     - ``clk``
     - 379
     - 4,000
   * - ``luma_tready``, ``recon_ready``, ``list_*`` outputs
     - ``clk``
     - 473
     - 4,000
   * - ``scan_in[0]`` to ``[10]``, ``scan_out[0]`` to ``[10]``
     - ``clk``
     - hold only (setup is not timed)
     - 4,000
   * - ring ports, ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``rst_n``
     - ``clk``
     - 946.9 (max delay)
     - 10,000 (max delay)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 10,000 (max delay)
     - 10,000 (max delay)

A partition port has 300 ps on either side in ``func`` and 4 ns in
``shift``, derived in the floorplan notes, section Partition port budgets. It
assumes the top's registers within 30 ps of the partition's mean arrival.

Scan
----

The block has 12 scan chains on ``scan_in`` and ``scan_out``. In ``shift``
``scan_en`` is high, which opens every clock gate, both clocks run at
100 MHz and every port has 4 ns. In ``func`` ``scan_en`` must be held low.
The chains are stitched by location after placement: the flops of a clock
are cut into strips by x and each strip is walked in a serpentine from the
south edge. Every stage inverts (QN is the inverse of SI), and a port buffer
drives each ``scan_out``.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - run
   * - ``ims_part`` 0 and 1
     - ``clk``
     - 4,998 and 4,999
     - r12 and r14
   * - ``ims`` 0 to 7, two through each partition (``u_part0`` first, its
       chain 0 on the even index)
     - ``clk``
     - the partition's, 4,998 or 4,999
     - r12
   * - ``ims`` 8, 9 and 10, the top's own flops
     - ``clk``
     - 1,626, 1,627 and 1,627
     - r12
   * - ``ims`` 11, the ring
     - ``ring_clk``
     - 161
     - r12

The scan shift simulation of run r12 shifted 10,000 cycles through every
chain at both levels (2 of 2 and 12 of 12) and passed.

Power and supply
----------------

The block has one supply (``VDD``) and one ground (``VSS``). The chip grid
connects to the top's pins on M9, and the top's grid reaches each partition's
M6 pins through its M7 straps.

.. list-table:: Supply pins and straps, runs r14 (partition) and r12 (top)
   :header-rows: 1

   * - level
     - pins
     - straps
   * - ``ims_part``
     - ``VDD`` and ``VSS`` on M6, 32 shapes each
     - M1 and M2 rails (0.018 um, 0.54 um pitch), M5 (0.12 um, 2.16 um
       pitch), M6 (0.288 um, 4.32 um pitch), M5 landing on the SRAMs' M4
       strips
   * - ``ims``
     - ``VDD`` and ``VSS`` on M9, 20 shapes each
     - M1 and M2 rails, M5 and M6 (5.4 um pitch), M7 (0.544 um, 10.8 um
       pitch), M8 and M9 (1.6 um, 21.6 um pitch)

The top's grid has since gained M5 straps every 1.08 um over its SRAMs,
joined to M6, which no layout has been through yet.

The static IR drop budget of the block is 3% a rail, shared as 0.5% inside a
partition and 2.5% in the top. Sign-off computes it with ideal sources on the
top's M9 pins, so the chip grid's own drop to those pins comes on top. The
SRAMs are counted with 4 mW for each 256x128 macro, 3 mW for each 256x64 and
1 mW for the 64x28, so the drop figures are estimates.

.. list-table:: Static IR drop, from sign-off
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - budget
     - run
   * - ``ims_part``
     - 0.13%
     - 0.14%
     - 0.5%
     - r14
   * - ``ims``
     - 36.9% (open)
     - 2.69% (open)
     - 2.5%
     - r12

The block's power comes from sign-off's workload run, test ``workload`` of
the bench (138.3 us), in ``func`` at the typical corner, with activity from a
simulation of the final netlist without cell delays, so glitch power is left
out. The SRAM figures rest on their typical-only models, so every power
figure is an estimate.

.. list-table:: Power
   :header-rows: 1

   * - level
     - total (mW)
     - of which
     - run
   * - ``ims``
     - 155.6
     - 145.3 in macros (the four partitions at 30.87 mW each and the
       SRAMs), 5.6 clock, 4.2 registers, 0.4 logic
     - r12
   * - ``ims_part``
     - 30.94
     - 13.95 in its two SRAMs
     - r14

Abstracts
---------

The top's abstract blocks every metal layer over the whole die, so the chip
routes over none of it. The partition's abstract leaves most of M6 open for
the top.

.. list-table:: LEF abstracts
   :header-rows: 1

   * - level
     - size (um)
     - blocked
     - open
     - run
   * - ``ims_part``
     - 193.32 x 137.97
     - M1 to M5 over the whole block, M6 over the SRAM region
       (0, 0) to (46.52, 87.104)
     - the rest of M6, for the top beside the supply pins
     - r14
   * - ``ims``
     - 426.816 x 290.79
     - M1 to M9 over (0, 0) to (425.736, 289.733)
     - none
     - r12

The partition routes signals on M2 to M6 and clocks on M4 to M6. The top
routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and M9 for
its grid.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views and the flow
set-up that built them into ``build/handoff``. A hand-off must come from one
build, in which the top was made on the partition views beside it.

.. list-table:: Views of each level (``build/handoff/LEVEL``)
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - final layout; the top's holds the four partitions and every macro
   * - ``LEVEL.lef``
     - abstract, as above
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model in ``func`` at SS, TT (0.70 V) and FF (0.77 V)
   * - ``LEVEL_shift_slow.lib``, ``_shift_typical.lib``, ``_shift_fast.lib``
     - timing model in ``shift`` at the same corners
   * - ``LEVEL.v``
     - gate netlist after routing; the top's holds the partitions as
       instances
   * - ``LEVEL.spef``
     - parasitics of the final layout, for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as sign-off reads them, with propagated
       clocks and each port delay against the register nearest the mean
       clock arrival of the final layout

``build/handoff/flow_setup`` holds the flow set-up (``setup.mk``,
``cells.tcl``, ``rc.tcl``, ``ims_part.mk``, ``ims.mk``), and
``build/handoff/SHA256SUMS`` the sums of every file.

Each model is written from the final netlist and SPEF in the mode's own SDC,
without the port driver. A model's checks are single values taken at one
input slew. The partition's models take 150 ps of slew on every input at SS
and TT, and none at FF, where hold binds, and each of their input pins
carries a 150 ps limit, so the level above must drive them at least that
fast. Timed at no slew, the rel1 model read the top's worst wire into
``u_part1`` 155 ps kinder than flat timing, at 386 ps of slew on the pin.
The top's own models are timed at no input slew. The two modes differ only
where ``scan_en`` changes the timing:

* In the partition every data arc is the same in both modes. The clock
  insertion is not, because the kit's clock gate times its clock arc by the
  state of its enable and scan enable pins: the late rise at SS is 438.9 ps
  in ``func`` and 402.7 ps in ``shift`` (r14).
* In the top the scan inputs have only hold arcs in ``func``, where setup
  from them is not timed, and setup arcs as well in ``shift`` (r12).
* ``scan_en`` is held constant in each mode, so neither model has an arc on
  it. Its own timing into the block is checked only from the netlist and
  SPEF.

The kit's extraction rules hold a single process corner (one density model),
so OpenRCX writes one set of parasitics, and the same SPEF serves SS, TT and
FF. The kit gives no factors from which to derive other corners. The SRAM
arcs come from typical-only models, derated by 10% in both directions, so
the SS and FF figures that pass through an SRAM are estimates.

We read the views back in OpenSTA, with the kit's Liberty and SRAM models
and, for the top, the partition's models of the same mode. Every model loads
(415 arc sets in each partition model, 556 in the top's ``func`` models and
567 in its ``shift`` models, the difference being the scan inputs' setup
arcs). The timing from the netlist, SPEF and SDC of each level is given
below. The partition's ``func`` figures equal those of its sign-off. Its
``shift`` hold at SS reads 5 ps below sign-off's +19.8 ps, which we have not
yet explained. The top's figures come from the r12 layout with the r14
partition's models, so they belong to no single run and only show that the
views work together.

.. list-table:: Worst slack from the hand-off views (ps)
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``ims_part`` (r14)
     - ``func``
     - +30.0
     - +19.8
     - +3.2
   * - ``ims_part`` (r14)
     - ``shift``
     - +5,433.3
     - +14.8
     - +3.2
   * - ``ims`` (r12, r14 partition models)
     - ``func``
     - -142.8
     - -16.5
     - -34.8
   * - ``ims`` (r12, r14 partition models)
     - ``shift``
     - +5,384.2
     - -16.5
     - -25.7

Open items
----------

These stand in the sign-off's pending list, with their figures.

.. list-table:: Open at hand-off
   :header-rows: 1

   * - level
     - item
     - figure
     - run
   * - ``ims``
     - setup and hold
     - setup -158.2 ps at SS from ``scan_in[6]`` (the scan ports were still
       timed for setup in ``func`` in that run), scan output -61.6 ps, hold
       -34.6 ps at FF from ``recon_data[78]``
     - r12
   * - ``ims``
     - port-register skew
     - 140.3 ps against 47.3 at SS, 123 of 328 port registers
     - r12
   * - ``ims``
     - clock-pin slew
     - 190.5 ps against 60 at TT on 312 of 5,041 pins
     - r12
   * - ``ims``
     - slew
     - 152 pins over 0.32 ns at SS, worst 0.4687 ns
     - r12
   * - ``ims``
     - routing, LVS and DRC
     - 1,862 detailed-route violations after four iterations, 132 shorts
     - r12
   * - ``ims``
     - IR drop
     - ``VDD`` 36.9%, ``VSS`` 2.69% against 2.5%
     - r12
   * - ``ims_part``
     - slew
     - 9 pins over 0.32 ns at SS, worst 0.3296 ns
     - r14
   * - ``ims_part``
     - clock-pin slew
     - 74.8 ps against 60 at TT on 1 of 9,997 pins
     - r14
   * - both
     - flat timing across the levels
     - setup -209.2 ps at SS, hold -45.4 ps at FF
     - r12
