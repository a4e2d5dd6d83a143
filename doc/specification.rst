Intra mode search unit
======================

The intra mode search unit (``ims``) sits ahead of the RDO stage of a VVC
encoder pipeline. It takes original luma as 4x4 blocks, predicts every
candidate CU of each 128x128 CTU with a fixed set of modes and reference lines,
ranks the candidates by 4x4 Hadamard SATD and sends six ranked (mode, line)
pairs for each CU to the RDO stage. It works on the 8 MSBs of Main 10 luma and
runs at 1.056 GHz (946.9 ps) on ASAP7.

The top (``ims``) ingests luma, schedules CUs, derives MPMs, distributes
reference samples and merges the rankings of four identical partitions
(``ims_part``, instances ``u_part0`` to ``u_part3``). Each partition holds the
current and the next 64x64 quadrant and evaluates a quarter of each CU's
candidate slots. The RDO stage predicts the listed candidates again with
exactly the rules below, so every rule in this chapter is part of the function.

Samples and order
-----------------

A luma sample of the picture is ``s(x, y) = luma(x, y) >> 2``, an 8-bit value.
A reconstructed sample from the RDO stage is reduced in the same way.

Pictures have a width ``W`` from 8 to 4,096 and a height ``H`` from 8 to
65,528, both multiples of 8. CTUs of 128x128 are taken in raster order. A CTU
is searched as four 64x64 quadrants in Z order (0 top left, 1 top right,
2 bottom left, 3 bottom right). A quadrant holds 85 CUs of sizes 8, 16, 32 and
64, visited bottom-up in Z order: the four 8x8 CUs of a 16x16 area, then that
16x16 CU, and so on up to the 64x64 CU, which is the last of the quadrant. CU
``n`` of a CTU is the n-th in this order over the CTU's four quadrants.

The luma source sends only the 4x4 blocks inside the picture, in CTU
raster order, quadrants in Z order and blocks in raster order inside a
quadrant. A beat carries sample ``(c, r)`` of its block (column, row) at bits
``10(4r+c)+9 .. 10(4r+c)`` of ``luma_tdata``. ``luma_tuser`` marks the first
beat of a picture and ``luma_tlast`` the last beat of a CTU. A reconstructed
beat carries the sample at ``x = 8b + i`` (beat ``b`` of its row) at bits
``10i+9 .. 10i`` of ``recon_data``.

A CU at ``(x0, y0)`` of size ``S`` is inside the picture when
``x0 + S <= W`` and ``y0 + S <= H``. A CU that is not inside is neither
evaluated nor listed, and does not update the mode map. A quadrant or CTU that
holds no CU inside the picture is skipped.

Reference lines
---------------

Each CU uses reference lines at distances ``d`` of 1, 2 and 4 samples, with
line index 0, 1 and 2 in the CU list. Line ``d`` of a CU is the array

* ``top[k] = s(x0 + k, y0 - d)`` for ``k = -d .. 2S-1``, and
* ``left[k] = s(x0 - d, y0 + k)`` for ``k = -d .. 2S-1``,

where ``top[-d]`` and ``left[-d]`` are the same corner sample. Far lines
(``d`` of 2 and 4) are never used for a CU on the top row of its CTU, nor for
a 64x64 CU.

Availability
~~~~~~~~~~~~

A sample at ``(x, y)`` is available to a CU in the CTU at ``(cx, cy)`` when it
lies inside the picture and one of these holds:

* ``y = cy - 1``: the bottom row of the CTU row above, returned by the RDO
  stage (only line 0 of a CU on the CTU's top row reaches it),
* ``x < cx`` and ``cy <= y < cy + 128``: the CTU to the left,
* the sample lies in the current CTU, and its 8x8 unit precedes the CU's
  top-left 8x8 unit in the CTU's Z order.

Samples of the current CTU are original samples. Because a neighbouring
area of the same size is either wholly earlier or wholly later in Z order,
the available part of each line can be described by four figures, which
the top computes for each CU:

* ``left_avail``: ``x0 > 0``,
* ``above_avail``: ``y0 > 0``,
* ``ar_count``: the available samples of the above-right part
  ``x0+S .. x0+2S-1``. It is 0 when ``y0 = 0``. On the CTU's top row it is
  ``W - x0 - S`` clipped to ``0 .. S``. Below the top row it is 0 when the
  ``SxS`` area above and to the right of the CU lies in the next CTU or
  comes later in Z order, and else ``W - x0 - S`` clipped to ``0 .. S``.
* ``bl_count``: the available samples of the below-left part
  ``y0+S .. y0+2S-1``. It is 0 when ``x0 = 0`` or when ``y0 + S`` reaches
  the next CTU row. It is also 0 when the ``SxS`` area below and to the left
  of the CU lies in the current CTU and comes later in Z order. Otherwise it
  is ``H - y0 - S`` clipped to ``0 .. S``.

Both counts are multiples of 8. The corner and the samples between it and
the CU (``top[-d+1 .. -1]`` and ``left[-d+1 .. -1]``) are available when both
``left_avail`` and ``above_avail`` hold. The left part ``left[0 .. S-1]`` is
available with ``left_avail``, the above part ``top[0 .. S-1]`` with
``above_avail``.

Substitution
~~~~~~~~~~~~

Unavailable samples of a line are replaced as in VVC, on each line alone.
The line is read as one sequence from ``left[2S-1]`` up to ``left[-d]``
(the corner) and on from ``top[-d+1]`` to ``top[2S-1]``. When no sample of the
sequence is available every sample is 128. Otherwise the unavailable samples
before the first available one take its value, and every later unavailable
sample takes the value of the sample before it in the sequence.

Smoothing
~~~~~~~~~

Line 0 is smoothed for planar, and for an angular mode ``m`` when
``min(|m - 50|, |m - 18|)`` is greater than 14, 2, 0 and 0 for ``S`` of 8,
16, 32 and 64. Far lines and DC are never smoothed. The smoothed line keeps
the two end samples of the sequence above and replaces every other sample
``r[i]`` by ``(r[i-1] + 2 r[i] + r[i+1] + 2) >> 2``, using the substituted
samples.

Prediction
----------

``pred(x, y)`` for ``x, y = 0 .. S-1``, with ``log2S`` the log of ``S``:

Planar (mode 0), line 0 only, smoothed::

  pred = ((S-1-y) top[x] + (y+1) left[S] + (S-1-x) left[y] + (x+1) top[S] + S)
         >> (log2S + 1)

DC (mode 1), on line ``d``, unsmoothed. Each line has its own mean::

  dc = (top[0] + .. + top[S-1] + left[0] + .. + left[S-1] + S) >> (log2S + 1)
  pred = dc

Angular modes 2 to 66 use VVC's ``intraPredAngle`` (``A``) and a two-tap
interpolation in 1/32 sample. Modes 34 to 66 are vertical and take ``top`` as
their main array ``M`` and ``left`` as the side array ``P``; modes 2 to 33 are
horizontal and take ``left`` as ``M`` and ``top`` as ``P``, with ``x`` and
``y`` exchanged below::

  t    = (y + d) A           (x for horizontal modes)
  i    = t >> 5              (arithmetic shift)
  f    = t & 31
  pred = ((32 - f) M[x + i] + f M[x + i + 1] + 16) >> 5

An index ``k`` greater than ``2S-1`` reads ``M[2S-1]``. An index ``k`` below
``-d`` (negative angles only) reads the side array projected as in VVC, with
``r = k + d`` and ``invAngle = Round(16384 / A)``::

  M[k] = P[-d + ((r invAngle + 256) >> 9)]

``Round`` rounds half away from zero, which never meets an exact half here:
``invAngle`` is -16384, -8192, -5461, -4096, -2731, -2048, -1638, -1365,
-1170, -1024, -910, -819, -712, -630, -565 and -512 for ``A`` of -1, -2, -3,
-4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29 and -32. The projected
index always lies within ``-d .. S-1``.

Unlike VVC, no position-dependent prediction combination, no four-tap
interpolation filter and no wide-angle modes are applied. The prediction is
exactly the formulas of this section.

Cost
----

A candidate's cost is its SATD over the CU. For each 4x4 block of the CU the
residual ``R = orig - pred`` is transformed to ``C = H R H^T`` with the 4x4
Hadamard matrix ``H`` (entries +1 and -1, any row order), and the block cost
is ``(sum of |C[i][j]|) >> 1``. The sum is always even, and a block costs at
most 8,160. The candidate's cost is the sum of its block costs, at most
2,088,960 for a 64x64 CU, so 21 bits.

Candidates
----------

Each CU has ``2 x LANES`` candidate slots. With ``LANES`` of 16 these are

* slots 0 to 23: line-0 modes from the fixed table below,
* slots 24 to 31: far-line slot ``k = slot - 24`` takes non-planar MPM
  ``k mod 4`` at ``d`` of 2 for ``k < 4`` and of 4 otherwise.

With ``LANES`` of 8 slots 0 to 11 take the first twelve fixed modes, and
slot ``12 + k`` takes non-planar MPM ``k mod 2`` at ``d`` of 2 for ``k < 2``
and of 4 otherwise.

When a CU has no far lines (the CTU's top row, a 64x64 CU, or far lines
switched off in the ring), far-line slot ``k`` takes the spare line-0 mode
``k`` instead.

.. list-table:: Fixed slot table
   :header-rows: 1

   * - slots
     - modes
   * - 0 to 7
     - 0 (planar), 1 (DC), 50, 18, 66, 2, 54, 14
   * - 8 to 15
     - 48, 20, 60, 8, 45, 23, 57, 11
   * - 16 to 23
     - 52, 16, 41, 27, 63, 5, 37, 31
   * - spare 0 to 7
     - 34, 42, 26, 58, 10, 46, 22, 62

Partition ``p`` evaluates slots ``p``, ``p + 4``, ``p + 8`` and so on. Its
local slot index ``j`` gives the global slot ``4j + p``. No two slots of a CU
name the same (mode, line) pair.

MPM derivation
--------------

The mode map holds, for each 8x8 unit of the CTU, the best mode (of any line)
of the latest ranked CU that covers the unit. The map is indexed by position
modulo 128, so while a CTU is searched the units of its right column still
hold the left CTU's modes for the rows that it has not yet reached.

For a CU at ``(x0, y0)`` of size ``S`` the neighbour modes are

* ``A``, left: the map's mode at ``(x0 - 1, y0 + S - 1)``, or planar when
  ``x0 = 0``,
* ``B``, above: the map's mode at ``(x0 + S - 1, y0 - 1)``, or planar when
  that sample lies above the CTU.

The five non-planar MPMs follow VVC (``mod`` is the non-negative remainder,
``a = min(A, B)`` and ``b = max(A, B)``):

* ``A = B`` and ``A > 1``: ``A, 2+((A+61) mod 64), 2+((A-1) mod 64),
  2+((A+60) mod 64), 2+(A mod 64)``,
* ``A != B`` and both above 1: ``A, B`` and then

  * ``b - a = 1``: ``2+((a+61) mod 64), 2+((b-1) mod 64), 2+((a+60) mod 64)``,
  * ``b - a >= 62``: ``2+((a-1) mod 64), 2+((b+61) mod 64), 2+(a mod 64)``,
  * ``b - a = 2``: ``2+((a-1) mod 64), 2+((a+61) mod 64), 2+((b-1) mod 64)``,
  * otherwise: ``2+((a+61) mod 64), 2+((a-1) mod 64), 2+((b+61) mod 64)``,

* exactly one of them above 1, with ``b`` that one: ``b, 2+((b+61) mod 64),
  2+((b-1) mod 64), 2+((b+60) mod 64), 2+(b mod 64)``,
* otherwise: ``1, 50, 18, 46, 54``.

Every read of the mode map finds a unit that was written earlier in the
same picture, so the map needs no reset and a picture's list never depends on
an earlier picture.

The far-line slots use the first four of these (the first two with ``LANES``
of 8). A CU's MPMs can depend on the CU ranked just before it, so the top
bypasses the mode-map write for the latest ranked CU.

Ranking and the CU list
-----------------------

Candidates are ordered by cost and, at equal cost, by global slot. The six
first in this order are listed. Each partition keeps its running best six
in the same order and returns them best first. The top merges the four
lists, writes the best mode into the mode map over every 8x8 unit of the CU
and writes the CU word to the list FIFO.

.. list-table:: CU list word
   :header-rows: 1

   * - bits
     - field
   * - ``9r+6 .. 9r``
     - mode of rank ``r`` (``r = 0 .. 5``)
   * - ``9r+8 .. 9r+7``
     - line index of rank ``r`` (0 for ``d`` of 1, 1 for 2, 2 for 4)
   * - 74 .. 54
     - cost of rank 0
   * - ``75+7(r-1)+6 .. 75+7(r-1)``
     - ``min(cost(r) - cost(0), 127)`` for ``r = 1 .. 5``
   * - 113 .. 110
     - ``x0`` inside the CTU, in 8-sample units
   * - 117 .. 114
     - ``y0`` inside the CTU, in 8-sample units
   * - 119 .. 118
     - size code: 0 for 8x8, 1 for 16x16, 2 for 32x32, 3 for 64x64
   * - 120
     - first listed CU of the picture
   * - 121
     - last listed CU of the CTU
   * - 127 .. 122
     - zero

Picture settings
----------------

Width, height, enable and the far-line switch are written over the register
ring. A picture is searched with the settings that were in force at its first
beat. Each stage switches on its own: ingest at the new picture's first beat,
scheduling and listing at the new picture's first CU, and the count of
reconstructed beats after the old picture's last beat. While enable is 0 the
top accepts no first beat of a picture. It still finishes the picture that it
has started.

Reconstructed row
-----------------

For every CTU row of a picture, the last one included, the RDO stage returns
``W / 8`` beats of eight samples of the row's bottom line (``y = min(cy + 127,
H - 1)``), in order of ``x``. It returns the beats of CTU ``k`` after the last
list word of CTU ``k`` has left. The top accepts and counts the beats of a
picture's last row before any beat of the next picture. The beats of the
last row are never read.

The top holds the dispatch of a CU on a CTU's top row, and the reading of its
references, until the beats that cover ``x0 - 4 .. x0 + 2S - 1`` (clipped to
the picture) have arrived. It keeps the four samples ``cx - 4 .. cx - 1`` of
the row above in registers when a CTU starts, and holds ``recon_ready`` low for
a beat that would overwrite a sample that a CTU still has to read.
``recon_ready`` never waits on ``list_ready``.

Partition interface
-------------------

Every partition port is registered at both ends. The four partitions get the
same fill, dispatch and MPM words in the same cycle, and their control depends
only on these, so they run in lockstep and return their rankings in the same
cycles. The top reads ``cu_ready`` as the AND of the four.

A 4x4 block travels as 128 bits, with sample ``(c, r)`` (column, row) at bits
``8(4r+c)+7 .. 8(4r+c)``.

.. list-table:: Fill bus words
   :header-rows: 1

   * - ``fill_ref``
     - word
     - ``fill_addr``
   * - 0
     - quadrant word, written into quadrant memory ``fill_bank``
     - ``16 x block row + block column`` inside the quadrant
   * - 1
     - reference word of the latest dispatched CU
     - bit 6: 0 above, 1 left; bits 5 .. 0: index

Reference blocks are named in 4x4 block units of the CTU, from -1 up to 47
(the above-right blocks of quadrant 1's 64x64 CU). Above index ``a = 0 .. S/2`` is the block at column
``x0/4 - 1 + a`` of block row ``y0/4 - 1``, so index 0 is the corner block.
Left index ``l = 0 .. S/2 - 1`` is the block at row ``y0/4 + l`` of block
column ``x0/4 - 1``. Together they hold every sample of lines 1, 2 and 4.

A reference block inside the CU's quadrant is read by the partition from
quadrant memory ``cu_bank``. Every other reference block comes from the top,
which sends those that hold an available sample, exactly ``cu_ref_count`` of
them, in any order. For a block of the row above the CTU only row 3 carries
samples (the reconstructed row) and rows 0 to 2 are zero. A partition reads no
sample that its availability flags mark unavailable, whatever a word holds.

Dispatch is a valid and ready handshake with a lag. ``cu_ready`` is high
while the idle half of the partition's reference store can take a new CU, but
it shows an accepted descriptor only from the third cycle after it, so the
top sends no descriptor in the six cycles after the previous one. After a descriptor
the top sends that CU's reference words, and it sends the next descriptor
only after the last of them. The top sends exactly one MPM list
(``mpm_valid``) for every dispatched CU, in dispatch order and never before
that CU's descriptor. A CU's far-line slots wait for its own MPM list, and
``stat_far_wait`` is high in each cycle that they wait. A CU without far lines
ignores its list.

A partition evaluates its fixed slots first and its far-line slots last,
without a bubble between CUs. After its last issue for a CU it returns its
six best on six consecutive cycles with ``rank_first`` on the first, in
rank order. With ``LANES`` of 8 a partition has four slots, and its last two
entries are empty: cost all ones, mode 0, line 0, slot 0. No real cost
reaches that value, so an empty entry is never listed. The best entry leaves the partition at most 12 cycles after the
CU's last issue. ``rank_slot`` is the local slot ``j``.

The top writes a quadrant into a partition memory only when no dispatched CU
of the quadrant that the memory held is still to return its ranking. The
first CU of a quadrant is dispatched only after the quadrant's last block has
been written.

The top writes an edge-store area only when no dispatched or waiting CU still
has to read it. In particular, when a CTU has no quadrant 3 (it holds only
quadrants 0 and 1, or 0 and 2), the next CTU's first luma beat is held until
the current CTU's last CU has read its references from the edge store.

Register ring
-------------

The ring is a serial daisy chain in the ``ring_clk`` domain. The block holds a
64-bit shift register. In each ``ring_clk`` cycle with ``ring_frame_in`` high
the register shifts one place toward bit 0, taking ``ring_in`` into bit 63.
``ring_out`` and ``ring_frame_out`` are ``ring_frame_in`` and the bit leaving
bit 0, registered, so a chain of blocks sees one frame delayed by one cycle a
block. The first bit of a 64-bit frame ends in bit 0.

In the first cycle with ``ring_frame_in`` low after a frame the block applies
the frame and then loads the read-back word into the shift register, to be
shifted out by the next frame.

.. list-table:: Written frame
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 0
     - write: apply bits 31 to 1
     -
   * - 13 .. 1
     - picture width in samples (multiple of 8, 8 to 4,096)
     - 1,920
   * - 29 .. 14
     - picture height in samples (multiple of 8)
     - 1,080
   * - 30
     - enable
     - 1
   * - 31
     - far lines on
     - 1
   * - 63 .. 32
     - zero
     -

.. list-table:: Read-back word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - zero
   * - 31 .. 1
     - the ring's settings, as in the written frame
   * - 47 .. 32
     - CTUs whose last list word has left since reset, modulo 65,536
   * - 48
     - sticky: a beat with ``luma_tuser`` high that is not a picture's first
       beat, or a first beat with ``luma_tuser`` low
   * - 49
     - sticky: ``luma_tlast`` differs from the last beat of a CTU
   * - 51 .. 50
     - zero
   * - 63 .. 52
     - cycles in which far-line slots waited for their MPM list since reset,
       held at 4,095

The ring's settings move to the ``clk`` domain over a four-phase request and
acknowledge whose idle state is the reset state on both sides, with the data
held stable until the acknowledge falls. A write during a transfer is sent
when that transfer ends. The ``clk`` side holds its handshake idle and
ignores requests while a synchronized copy of the ring reset is asserted.
Status moves back by the same kind of handshake, repeated without end.

Framing signals never move the ingest position. The top counts beats from the
picture size, marks a mismatch in the sticky bits and searches the beats as
counted.

Resets
------

``rst_n`` (``clk``) and ``ring_rst_n`` (``ring_clk``) are active low and
asynchronous at the pins. Each is synchronized in its own domain by two flops
and then acts synchronously on every flop of that domain.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 ``clk`` cycles and 5 ``ring_clk`` cycles
     - the whole ``clk`` domain and the partitions: pictures in flight are
       dropped, the settings return to their reset values, status counts
       from zero. The ring's settings and shift register keep their values,
       and its side of both handshakes returns to idle.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 3 ``clk`` cycles
     - the ring: settings and shift register return to reset values. The
       ``clk`` domain keeps its settings and the search goes on, and its side
       of both handshakes returns to idle.

No port accepts a transfer while the logic behind it is in reset:
``luma_tready``, ``recon_ready`` and ``list_valid`` are low, and the ring
neither shifts nor applies a frame. After ``rst_n`` is released
``luma_tready`` may rise from the fourth cycle, and the next beat is the first
beat of a picture.

Flow correlation
----------------

The RC correlation of a level is measured on its routed database before the
ECO, so that the ECO's changes never enter it. Both figures must hold at
each level:

- Per-layer net capacitance: on every routing layer of the level, the flow's
  per-layer capacitance times the routed wire length on that layer, summed
  over the nets, lies within 5% of the capacitance (to ground and coupling)
  that OpenRCX gives the same wire shapes with the kit's extraction rules.
- Path delay: the 1,000 worst setup paths in the func mode at the slow
  corner, timed on that netlist once with the flow's global-route estimate
  and once with the extraction, agree within 5%, each from its startpoint's
  pin to its endpoint.

After the clock tree and after global routing, the flow's setup WNS less the
level's setup margin must lie at or below the signed-off extracted setup WNS
and at most 50 ps below it, so that the ECO after routing gains at most about
50 ps. The margins of each level (setup, hold, slew and capacitance) are
derived from the shift of each stage's reading against the extraction of the
routed database before the ECO, on one run, and checked on the next. A
correlation check that cannot run fails.

Size
----

The planned size is the count at RTL freeze with ``LANES`` at 8, the lowest
accepted value: about 57,000 cells a partition (57,009 in run r12), with
about 9,900 flops of which 6,600 are in the reference store, and about 23,000
cells in the top (22,591 in run r12). The first estimate of 27,000 and 16,000
cells was low because the reference store and its read multiplexers, not the
lanes, set a partition's size. Halving the lanes saves only 6% of it. The
locked ``cells`` ceiling of each level is twice the planned size (114,000 and
46,000), because synthesis settings alone move the count by half. A missing
SRAM, which a behavioural model would replace by about 33,000 cells within
that ceiling, is caught by the floorplan check, which counts the partition's
two SRAMs and the top's four.

RTL freeze
----------

The RTL is frozen at commit 83bbd59 (the RTL of commit c60ba95 is the same),
the RTL of every layout from run r08 on. From here on
an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason.

Changes after the freeze:

- The partition's assertions start once a reset has been seen (a flag that
  only they read, and that synthesis drops with them). Reason: the top's gate
  simulation of run r11 stopped every run at time 0 on ``a_descriptor_free``,
  with flops started at one, before the top's reset synchronizer had passed the
  pin reset on. With the flag, the top's gate simulation on run r11's netlist
  passes all 22 runs (``signoff run --only gatesim``), and the RTL still
  equals run r10's partition netlist (``signoff run --only equiv,rtl``).
- The MPM unit registers a CU's left and above modes a second time, without
  logic, between the neighbour select beside the mode map and the MPM
  derivation beside the spine, so that the wire between them has a cycle of
  its own. An MPM list now leaves the MPM unit five cycles after the merged
  best entry, one cycle later than before, and the MPM loop stays within its
  12 cycles. Reason: the top of run r14 missed setup by 81.1 ps at the slow
  corner after global route into the neighbour-mode registers, on paths that
  carried the CU queue's select logic about 200 um from the west strip to the
  spine, and their data part alone missed by 1.6 ps. With the stage the
  workload run gives ``ctu_cycles`` of 32,768 and no far-line wait. Four
  cycles remain to spare at 8 lanes: the run passes with four more cycles of
  delay on the best entry and fails with five (``ctu_cycles`` 33,008, trial
  t15h).
- The partitions take the synchronized ``rst_n`` one edge after the top's
  own flops, from a register between the synchronizer and the four partition
  pins. Reason: with the top's designed clock tree on the new outline, the
  path from the synchronizer in the west strip to the partitions' ``rst_n``
  pins missed setup by 84.3 ps at the slow corner after global route
  (integration run t17). A partition therefore enters and leaves reset one
  cycle after the top, which no port sees. The top's first transfer to a
  partition, a fill word, can only follow the first luma beat, which ingest
  takes from the fourth cycle after reset at the earliest. The bench passes
  all 11 runs with ``ctu_cycles`` of 32,768 and no far-line wait.
- The partition's assertions count a reset once ``rst_n`` has been low for
  eight edges, the pin's shortest reset, rather than one (flags that only the
  assertions read). Reason: the top's gate simulation of release run rel1
  failed 11 of 22 items from one start state on ``a_word_count`` at 2 ns,
  before the pin reset had reached the partitions: the partitions' reset
  register and the synchronizer can start low and then rise, so one low edge
  armed the assertions over arbitrary state.
- Each reset holds both sides of both register-ring handshakes idle. The ring
  side sees the synchronized ``rst_n`` through a synchronizer of its own, and
  ``rst_n`` lasts 5 ``ring_clk`` cycles as well as 8 ``clk`` cycles, so that
  its reset acts on the ring side before the ``clk`` side launches again.
  Two assertions check that a held word changes only while the other side of
  its handshake is idle. Reason: ``rst_n`` alone left the ring side as it was.
  From a power-up state with ``rst_n`` released before ``ring_rst_n``, the
  ``clk`` side took a word that nobody wrote (enable 0, so ``luma_tready``
  stayed low), a read-back word loaded during ``rst_n`` showed the status
  from before it, and an 8-cycle ``rst_n`` could reload ``status_hold`` while
  the ring side loaded it. The testbench runs ``reset_power`` and
  ``reset_readback`` fail on the handshake before the change and pass after
  it, and ``a_status_hold`` fires with ``rst_n`` at 8 cycles.
