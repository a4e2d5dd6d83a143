Integration notes
=================

One ``ims`` sits ahead of the RDO stage in each encoder pipeline. It needs two
clocks, two resets, a luma source, the RDO stage as list consumer and row
source, a place in the register ring, scan access and one supply. The ports
and their protocols are in the interface chapter.

Figures below come from run rel5, the release run, unless another run is
named. Run rel5 is a ``make signoff`` from a clean checkout of commit
``64c6a89``, which built both levels to GDS, wrote
their views, ran sign-off on each and collected the hand-off folder. Its top
was built on the partition views of the same run. Both levels pass
``signoff``. The block is still not signed off, because two of the flow's
own correlation figures stay open, and they are listed at the end.

Clocks
------

``clk`` runs at 1.056 GHz, 16/9 of the 594 MHz 4K60 pixel clock, and is
closed at the slow corner (SS, 0.63 V, 100 C) with 28 ps of setup and 8 ps of
hold uncertainty. ``ring_clk`` runs at 100 MHz and needs no frequency or phase
relation to ``clk``. Every signal between the two domains crosses through a
four-phase handshake with two-flop synchronizers, so at chip level the two
clocks are timed as asynchronous. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is high. Either clock may stop while neither reset is low,
``ring_clk`` only between frames. Transfers between the two domains then wait
until it runs again.

Every port budget counts from the mean clock arrival at the block's registers,
so the chip sees the block's clock insertion delay in the Liberty models
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin) and must
balance its own tree against it. In the SS models of run rel5 that path spans
327.2 to 469.6 ps in the partition and 194.1 to 827.8 ps in the top, in both
modes. The budgets assume that every register on a port path lies within
47.3 ps of the mean in ``func`` (500 ps in ``shift``).

.. list-table:: Clock arrival at the registers, from sign-off
   :header-rows: 1

   * - level, clock
     - corner
     - mean arrival (ps)
     - worst port register off the mean (ps)
     - run
   * - ``ims_part``, ``clk``
     - SS / TT / FF
     - 385.6 / 285.4 / 229.1
     - 16.3 / 11.7 / 14.0
     - rel5
   * - ``ims``, ``clk``
     - SS / TT / FF
     - 692.5 / 512.1 / 412.5
     - 34.8 / 31.7 / 28.7
     - rel5
   * - ``ims``, ``ring_clk``
     - SS / TT / FF
     - 90.5 / 65.2 / 51.3
     - 3.2 / 2.6 / 2.2
     - rel5

In run rel5 every port register lies within the 47.3 ps limit at both
levels.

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
     - 8 ``clk`` cycles and 5 ``ring_clk`` cycles
     - at most one ``clk`` period (946.9 ps) in ``func`` and 10 ns in
       ``shift``, no hold check
     - the ``clk`` domain and the four partitions: pictures in flight are
       lost, the settings return to 1920x1080, enable 1, far lines on, counts
       and sticky bits restart from zero. Also the ring's side of both
       handshakes, so a write not yet in force is dropped
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles and 3 ``clk`` cycles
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

The ring runs on ``ring_clk`` alone, 161 flops in the rel5 top. ``ring_out``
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
floorplan script. The positions below are those of the rel5 layout, whose
die is 415.53 x 290.79 um (120,832 um2). The west edge has a pitch of
0.72 um and the south edge 0.672 um.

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
     - 6.156
   * - ``scan_in[0]`` to ``[11]``
     - 6.828
   * - ``scan_out[0]`` to ``[11]``
     - 14.892

Inside the top, each partition has its 244 pins on its north edge on M5,
16 tracks (0.768 um) apart from x = 2.124 um in run rel5, in the groups clock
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
     - rel5
   * - ``ims`` 0 to 7, two through each partition (``u_part0`` first, its
       chain 0 on the even index)
     - ``clk``
     - the partition's, 4,998 or 4,999
     - rel5
   * - ``ims`` 8, 9 and 10, the top's own flops
     - ``clk``
     - 1,632 each
     - rel5
   * - ``ims`` 11, the ring
     - ``ring_clk``
     - 161
     - rel5

The scan shift simulation of run rel5 shifted 10,000 cycles through every
chain at both levels (2 of 2 and 12 of 12) and passed.

Power and supply
----------------

The block has one supply (``VDD``) and one ground (``VSS``). The chip grid
connects to the top's pins on M9, and the top's grid reaches each partition's
M6 pins through its M7 straps.

.. list-table:: Supply pins and straps, run rel5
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
     - ``VDD`` and ``VSS`` on M9, 19 shapes each
     - M1 and M2 rails, M5 and M6 (5.4 um pitch), M7 (0.544 um, 10.8 um
       pitch), M8 and M9 (1.6 um, 21.6 um pitch), M5 landing on the large
       SRAMs' M4 strips

The top gives the mode map SRAM (64x28) a grid of its own, because the macro
draws its current within 6 um of height. M5 straps every 1.08 um and M6
straps every 3.456 um cover it, and a pair of M8 straps joins them to the M9
pins above.

The static IR drop budget of the block is 3% a rail, shared as 0.5% inside a
partition and 2.5% in the top. Sign-off computes it with ideal sources on the
top's M9 pins, so the chip grid's own drop to those pins comes on top. The
SRAMs are counted with 4 mW for each 256x128 macro, 3 mW for each 256x64 and
1 mW for the 64x28, so the drop figures are estimates. Both rails of the top
meet their budget in run rel5, and both peak at the mode map SRAM.

.. list-table:: Static IR drop, from sign-off
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - budget
     - run
   * - ``ims_part``
     - 0.123%
     - 0.127%
     - 0.5%
     - rel5
   * - ``ims``
     - 1.50%
     - 1.61%
     - 2.5%
     - rel5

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
     - 156.5
     - 145.9 in macros (the four partitions at 30.99 mW each and the
       SRAMs), 6.0 clock, 4.3 registers, 0.4 logic
     - rel5
   * - ``ims_part``
     - 30.99
     - 13.95 in its two SRAMs
     - rel5

Abstracts
---------

The top's abstract blocks every metal layer over the whole die, so the chip
routes over none of it. The partition's abstract leaves most of M6 open for
the top. In run rel5 the dies are 120,832 um2 (top) and 26,672 um2
(partition), within their goals of 121,000 and 26,700 um2.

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
     - rel5
   * - ``ims``
     - 415.53 x 290.79
     - M1 to M9 over (0, 0) to (414.45, 289.733)
     - none
     - rel5

The partition routes signals on M2 to M6 and clocks on M4 to M6. The top
routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and M9 for
its grid.

Hand-off views
--------------

``make signoff`` builds both levels, signs each off and collects their views
and the flow set-up that built them into ``build/handoff``. ``make handoff``
collects the same folder without the sign-off. A hand-off must come from one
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
     - constraints of each mode, with propagated clocks and each port
       delay against the register nearest the mean clock arrival of the
       final layout. The ``shift`` SDC holds ``scan_en`` at its loads
       (below)

``build/handoff/flow_setup`` holds the flow set-up (``setup.mk``,
``cells.tcl``, ``rc.tcl``, ``ims_part.mk``, ``ims.mk``), the Flow set-up note
that derives it (``flow_setup.rst``) and the logs of the build's own checks
that back its RC table and stage margins:

* ``ims_part_rc.log`` and ``ims_rc.log`` compare the RC table with the
  extracted layout, layer by layer and over the 1,000 worst setup paths.
* ``ims_part_margin.log`` and ``ims_margin.log`` give the setup slack at
  clock tree and global route, less the stage margin, against sign-off.

``build/handoff/SHA256SUMS`` holds the sums of every file.

Each model is written from the final netlist and SPEF in the mode's own SDC,
without the port driver. A model's checks are single values taken at one
input slew. The partition's models take 150 ps of slew on every input at SS
and TT, and none at FF, where hold binds, and each of their input pins
carries a 150 ps limit, so the level above must drive them at least that
fast. Timed at no slew, the rel1 model read the top's worst wire into
``u_part1`` 155 ps kinder than flat timing, at 386 ps of slew on the pin.
With the 150 ps models every path across the partition boundary passes flat
timing in run rel5. The top's own models are timed at no input slew.

The ``shift`` models and the hand-off ``shift`` SDC do not hold ``scan_en``
on the port, as the flow's SDC of the mode does. With its scan enable pin
held at 1 the kit's clock gate passes no rising edge in the timer, and the
registers behind every gate would lose their arcs. The models hold
``scan_en`` at each of its loads behind the buffer tree instead and leave
the clock gates' SE pins free (101 gates in the partition, 12 in the top).
The two modes then differ only where ``scan_en`` changes the timing:

* In the partition every data arc is the same in both modes, and the clock
  insertion differs by less than 0.01 ps (the late rise at SS is 435.5 ps
  in each, rel5).
* In the top the scan inputs have only hold arcs in ``func``, where setup
  from them is not timed, and setup arcs as well in ``shift`` (rel5).
* The ``func`` models have no arc on ``scan_en``, which is held low. The
  ``shift`` models have a setup and a hold arc on it against ``clk``, which
  come from the clock gates' SE pins alone, because the registers' SE pins
  stay held at 1. A chip that switches ``scan_en`` while ``clk`` runs must
  meet them, so that the gated clocks start and stop on the intended edge
  (setup 1,973 ps at SS in the top's model, and a negative hold value at
  every corner, rel5). The path from ``scan_en`` into the registers' SE
  pins is in neither the models nor the hand-off SDC, which hold those
  pins at 1, and must be timed from the netlist and SPEF.

The kit's extraction rules hold a single process corner (one density model),
so OpenRCX writes one set of parasitics, and the same SPEF serves SS, TT and
FF. The kit gives no factors from which to derive other corners. The SRAM
arcs come from typical-only models, derated by 10% in both directions, so
the SS and FF figures that pass through an SRAM are estimates.

We read the rel5 views back in OpenSTA, one corner a session, with the
kit's Liberty and SRAM models and, for the top, the partition's models of
the same mode. Every model loads. Each partition model has 415 arc sets in
``func`` and 417 in ``shift``, and each top model 556 and 570. The top's
``shift`` models add to the ``func`` arcs the setup arcs on the 12 scan
inputs and the two arcs on ``scan_en``. Like the ``func`` models, they carry
a clock-to-output arc on all twelve scan outputs, ``scan_out[8]`` to ``[10]``
included, whose chains end in ``u_refdist`` registers behind clock gates.

The hand-off ``shift`` SDC holds ``scan_en`` at 1 at each of its loads behind
the buffer tree (9,997 pins in the partition) and leaves free the SE pins of
the clock gates. In the top it also leaves free the ``scan_en`` pins of the
four partitions, because read flat with the partition's netlist they are
module pins, and a case on them would reach the partitions' own clock gates.
The case is moved before the port budgets are set, so their mean clock
arrival counts the registers behind the gates, and both modes take the same
reference register, as in sign-off. The hand-off stage reads each SDC it
writes back with the level's netlist and SPEF alone, one corner a session,
and fails if a register sees no clock edge or if a register endpoint that is
not held constant has neither a setup nor a hold check.

.. list-table:: Registers without a clock from the partition's hand-off
   views, run t35 (SS, TT and FF alike)
   :header-rows: 1

   * - ``shift`` SDC
     - registers without a clock edge
     - register endpoints with no timed check
     - unconstrained endpoints (``check_setup``)
   * - ``scan_en`` held on the port, as written before
     - 6,389 of 9,999
     - 13,003 of 20,270
     - 9,549
   * - ``scan_en`` held at its loads (trial S1)
     - 0
     - 0
     - 0

Run t35 is the ``make signoff`` of commit ``7ef0d7d``, and trial S1 is the
changed script run on its partition layout. Its ``func`` SDC is the same
file as before, and it also reads back with no register or endpoint
missing at any corner. Sign-off of t35 clocks all 9,999 registers of the
partition (9,997 flops and the two SRAMs) in both modes at every corner.

The timing from the netlist, SPEF and SDC of each level is given below. In
``func`` every figure equals that of sign-off at both levels. In ``shift``
the worst setup path of the partition now runs from ``scan_en`` through its
buffer tree into the SE pin of the clock gate ``u_refstore.u_sum_gate.u_icg``
(+3,264.8 ps at SS in trial S1). Sign-off reads the case on the port, so it
holds that pin and does not time this path. Into the registers the worst
setup is the port path from ``rst_n`` at +5,462.2 ps, 0.8 ps below
sign-off's +5,463.0 ps, because the hand-off SDC counts every port delay
from one register in all corners, while sign-off takes the register nearest
the mean arrival in each corner. The ``shift`` hold equals sign-off's
(+5.5 ps at SS, +3.1 ps at FF). The old SDC read +5,472.6 ps and +23.3 ps
on the same layout, because the registers behind the gates went
unconstrained, among them the end of sign-off's worst hold path
(``u_refstore.dc_sum[0][11]``).

The top's figures below are still those of rel5, whose ``shift`` SDC held
``scan_en`` on the port. On the top's clock-tree database of t35, without
parasitics (trial S2), the new SDC holds 5,057 pins and leaves the 12 clock
gates and the four partition pins free. Every one of the 5,065 registers
(5,057 flops, the SRAMs and the partitions) then sees a clock edge at every
corner, where the old SDC left 1,620 without one. On the final views of run
rel6 (``make signoff`` of commit ``cc8b2a7``) the hand-off stage read both
levels' ``shift`` SDC back with netlist and SPEF alone, and found no register
without a clock edge and no endpoint without a timed check at any corner
(9,999 registers in the partition, 5,065 in the top).

The top's ``shift`` setup from those views is -1,416.6 ps at SS, on
``scan_en`` into ``u_part3/scan_en``. The enable reaches the partition's pin
at 9.4 ns, 4 ns after the reference register's clock (0.74 ns) and then
through a chain of hold cells and buffers, and the
partition's ``shift`` model asks 2,234 ps of setup from that pin to its
clock gates. Sign-off and the top's ``shift`` models hold
``u_partN/scan_en``, so neither times this path. A chip that switches
``scan_en`` with ``clk`` running at 100 MHz must give it more than one
cycle, or the top's enable tree must be made faster; the item stays open.

.. list-table:: Worst slack from the hand-off views (ps)
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``ims_part`` (rel5)
     - ``func``
     - +5.6
     - +5.5
     - +3.1
   * - ``ims_part`` (t35, trial S1)
     - ``shift``
     - +3,264.8
     - +5.5
     - +3.1
   * - ``ims`` (rel5, rel5 partition models)
     - ``func``
     - +4.0
     - +11.1
     - +1.0
   * - ``ims`` (rel5, rel5 partition models, ``scan_en`` held on the port)
     - ``shift``
     - +4,963.5
     - +15.7
     - +1.0

Open items
----------

In run rel5 both levels give SIGNOFF PASS (28 checks passed at the
partition, 29 at the top). The reset simulation and the scan shift pass,
and so does flat timing across the levels at every corner in both modes.
In ``shift`` that run's flat timing held ``scan_en`` on the port, as its
hand-off SDC did, and so left the registers behind clock gates untimed.
Held at its loads, flat timing of rel5's layouts passes in ``shift`` with
setup +4,965.1 ps at SS and hold +5.5 ps at SS and +1.0 ps at FF (the
check on a later commit, run on rel5's build).
Two of the project's own figures stay open. They concern the flow's
correlation, not the block's timing, and ask nothing of the chip.

.. list-table:: Open after run rel5
   :header-rows: 1

   * - level
     - item
     - figure
     - run
   * - ``ims_part`` and ``ims``
     - RC paths, the flow's RC table against extraction
     - 9 of the partition's and 245 of the top's 1,000 worst setup paths
       differ by more than 5%, and the partition's M6 wire capacitance by
       +5.8%
     - rel5
   * - ``ims``
     - stage margin at global route
     - setup -46.8 ps, 90.8 ps below sign-off, where 50 ps is allowed
     - rel5
