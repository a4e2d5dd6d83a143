Data flow and schedule
======================

The top takes luma as 4x4 blocks and writes every block into the quadrant
memories of all four partitions. It keeps the block edges that later CUs need
as references, walks the CUs of each quadrant, and sends each CU to the
partitions with its top-sourced reference words and its MPM list. Each
partition evaluates a quarter of the CU's candidate slots, so the four
partitions finish every CU in the same cycle. The top merges their four
rankings into one CU list word and writes the best mode into the mode map,
where the MPMs of later CUs are derived from it.

CU schedule
-----------

A CTU is searched as four 64x64 quadrants in Z order. Inside a quadrant the
CUs are visited bottom-up in Z order, so every CU comes right after the CUs
that split it:

* the four 8x8 CUs of a 16x16 area, then that 16x16 CU,
* four such groups, then the 32x32 CU that holds them (21 CUs),
* four 32x32 groups, then the 64x64 CU (85 CUs, 64 + 16 + 4 + 1).

A full CTU therefore lists 340 CUs. CUs that are not wholly inside the
picture are skipped, and so is a quadrant without such a CU. The schedule
then goes on with the next CU in the same order without a gap.

Ingest runs one quadrant ahead of the search. While quadrant ``q`` is
searched, the next quadrant in this order (quadrant 0 of the next CTU after
quadrant 3) is written into the partitions' other quadrant memory. The two
memories swap roles at every quadrant, which is what ``fill_bank`` and
``cu_bank`` select.

Memories
--------

Every macro has one port and a one-cycle read, and sits behind its own
wrapper (``ims_sram_*``). The macro models in ``rtl/models`` write the whole
word, because the kit's models OR the written data into the old word and the
64x28 ships only a stub. The macros have typical-only Liberty, so every
timing figure that rests on them is an estimate.

.. list-table:: Memories
   :header-rows: 1
   :widths: 10 18 8 32 32

   * - level
     - macro
     - count
     - contents
     - address layout
   * - partition
     - ``fakeram_256x128``
     - 2 each, 8 in all
     - current and next 64x64 quadrant, one 4x4 block of 8-bit samples a word
     - ``16 x block row + block column`` of the quadrant, sample ``(c, r)``
       at bits ``8(4r+c)+7 .. 8(4r+c)``
   * - top
     - ``fakeram_256x64``
     - 2
     - line buffer: bottom line of the CTU row above, eight samples a word,
       4,096 samples
     - sample ``x`` in bank ``(x/8) mod 2`` at address ``x/16``, bits
       ``8(x mod 8)+7 .. 8(x mod 8)``
   * - top
     - ``fakeram_256x64``
     - 1
     - edge store: right column of the left CTU in two areas chosen by CTU
       column parity (64 words each), right columns of quadrants 0 and 2 and
       bottom rows of quadrants 0 and 1 (32 words each)
     - area bases 0 and 64 (left CTU, by parity), 128 (quadrant 0 right
       column), 160 (quadrant 2 right column), 192 (quadrant 0 bottom row)
       and 224 (quadrant 1 bottom row). Block ``i`` of an area (block row
       in a column, block column in a row) is at ``base + 2i`` for its rows
       0 and 1 and ``base + 2i + 1`` for rows 2 and 3, sample ``(c, r)`` at
       bits ``8(4(r mod 2)+c)+7 .. 8(4(r mod 2)+c)``
   * - top
     - ``fakeram7_64x28``
     - 1
     - mode map: best mode of the latest ranked CU over each 8x8 unit of the
       CTU, four units a word
     - one word a 16x16 area at ``8 x (y/16) + x/16`` (CTU coordinates
       modulo 128), unit ``(u, v)`` of the area (``u, v`` of 0 or 1) at
       bits ``7(2v+u)+6 .. 7(2v+u)``

Two sets of registers back the memories. Quadrant 0's bottom-right block is
held in a 128-bit register, because the next CTU's quadrant 0 overwrites it
in the edge store before quadrant 3 has read it as its above-left corner.
The four samples ``cx - 4 .. cx - 1`` of the row above are copied from the
line buffer into registers when a CTU starts, because the RDO stage may
overwrite them with the next row before the CTU has read them.

Luma ingest and the fill bus
----------------------------

Luma beats are accepted at up to one a cycle. The top keeps the eight MSBs of
every sample and sends the block as a quadrant word on the fill bus. All four
partitions take every fill word in the same cycle. The edge blocks of a
quadrant (its block column 15, and block row 15 of quadrants 0 and 1) are
also queued for the edge store, two words a block. The right columns of
quadrants 1 and 3 go into the left-CTU area of the current CTU's parity,
where the next CTU reads them.

The fill bus also carries the top-sourced reference words of the CU being
prefetched. Reference words go first, and quadrant words wait in a short
queue. Ingest needs little of the bus, one block for every 32 cycles of
search, so this only delays ingest.

The top writes a quadrant into a memory only when every dispatched CU of the
quadrant that the memory held has returned its ranking. The first CU of a
quadrant is dispatched only after the quadrant's last block has been written.
``luma_tready`` falls while the quadrant-word queue or the edge-store write
queue is full, or while the next quadrant memory is still in use.

When a CTU has no quadrant 3 (quadrants 0 and 1 in the last CTU row of a
1920x1080 picture, or quadrants 0 and 2 in the last CTU column of a picture
832 wide), the top holds the next CTU's first beat until the references of
the current CTU's last CU have been read from the edge store. Without this
hold the next CTU's quadrant 0 is ingested while the current CTU's last
quadrant is still searched. It then overwrites quadrant 0's right column or
bottom row, which that quadrant reads as its left or above references.

Reference prefetch
------------------

Each partition keeps a double-buffered reference store. While CU ``n`` is
evaluated from one half, CU ``n+1`` is loaded into the other. The partition
reads every reference block that lies in the CU's own quadrant from quadrant
memory ``cu_bank``. The top sends every other reference block that holds an
available sample as a reference word. The partition forms the DC mean of each
of the three lines while the line's samples arrive.

.. list-table:: Sources of top-sourced reference words
   :header-rows: 1

   * - reference blocks
     - used by
     - source
   * - row above the CTU (row 3 only)
     - line 0 of CUs on the CTU's top row
     - line buffer, and the corner registers at ``x = cx - 1``
   * - left CTU
     - CUs at ``x0 = cx``
     - edge store, left-CTU area of the left CTU's parity
   * - right column of quadrant 0
     - quadrant 1 CUs at ``x0 = cx + 64``
     - edge store
   * - right column of quadrant 2
     - quadrant 3 CUs at ``x0 = cx + 64``
     - edge store
   * - bottom rows of quadrants 0 and 1
     - quadrant 2 and 3 CUs at ``y0 = cy + 64``
     - edge store
   * - bottom-right block of quadrant 0
     - quadrant 3 CUs at ``(cx + 64, cy + 64)``
     - register

The reference store is sized by the largest set of lines a CU uses. A 32x32
CU needs its three lines, 2 x (65 + 66 + 68) = 398 samples, while a 64x64 CU
needs line 0 only, 258 samples. Both halves together come to 6,368 flops.
Three lines for a 64x64 CU would take 782 samples a half, which is why 64x64
CUs have no far lines.

An edge-store word holds half a block, so a top-sourced block costs two reads
of the store. The top reads these words up to two CUs ahead into a staging
buffer. The hardest case is the first 16x16 CU of quadrant 3. It needs 17
top-sourced words (the corner block, eight blocks of quadrant 1's bottom row
and eight of quadrant 2's right column), that is up to 34 edge-store reads,
32 when the corner comes from its register. It follows an 8x8 CU of 32
cycles, so reading one CU ahead cannot deliver it even without ingest
writes. Reading two CUs ahead gives it the 64 cycles of the two 8x8 CUs
before it, which need 5 and 0 top-sourced words that are read earlier still.

The edge store serves reads before ingest writes. Ingest of the next CTU's
quadrant 0 runs during quadrant 3, and its bottom block row alone brings 32
writes in 16 beats, so the writes wait in their queue and ``luma_tready``
falls while the queue is full. The search itself never waits for a write.

A CU on the CTU's top row reads line 0 from the line buffer. Its dispatch
and the reading of its references wait until the reconstructed beats that
cover ``x0 - 4 .. x0 + 2S - 1`` (clipped to the picture) have arrived. This
wait is only on CTUs whose list words have already left, so it cannot
deadlock. ``recon_ready`` is held low for a beat that would overwrite a
sample that a CTU still has to read.

Candidate slots
---------------

A CU has ``2 x LANES`` candidate slots. Partition ``p`` takes global slots
``p, p + 4, p + 8`` and so on, and its local slot ``j`` is global slot
``4j + p``. Each partition runs its fixed slots first and its far-line slots
last.

.. list-table:: Slots of partition ``p``
   :header-rows: 1

   * - ``LANES``
     - fixed slots (line 0)
     - far-line slots
   * - 16
     - ``j = 0 .. 5``, global ``4j + p`` in 0 to 23
     - ``j = 6``: MPM ``p`` at ``d = 2``, ``j = 7``: MPM ``p`` at ``d = 4``
   * - 8
     - ``j = 0 .. 2``, global ``4j + p`` in 0 to 11
     - ``j = 3``: MPM ``p mod 2`` at ``d = 2`` for ``p < 2``, at ``d = 4``
       for ``p >= 2``

With 16 lanes each partition therefore serves one MPM at both far
distances. When the CU has no far lines, the far-line slots take the spare
line-0 modes. The modes themselves are in the specification (Candidates).

The top merges the four lists of six, best first, by cost and then by global
slot. It lists the first six and writes the best mode, of whatever line, into
the mode map over every 8x8 unit of the CU.

Lane path
---------

A partition evaluates one (candidate, 4x4 block) pair a cycle with 16 lanes,
or one every two cycles with 8 lanes. Within the fixed group and within the
far-line group it reads each original block once and holds it while all of
that group's candidates are predicted against it. This leaves the memory
port free for the prefetch of the next CU's in-quadrant references.

The lane path has these stages:

#. window select from the reference store, with line 0 smoothed where the
   mode needs it,
#. two-tap interpolation (planar uses a second two-tap path in the same lane,
   and the two results are summed),
#. residual against the original block, transposed for horizontal modes,
#. 4x4 Hadamard transform and SATD,
#. accumulation over the CU's blocks, and the compare against the
   partition's running best six, which together take one cycle.

Cycle budget
------------

Each partition evaluates ``2 x LANES / 4`` candidates of a CU, and a 4x4
block of one candidate takes ``16 / LANES`` cycles. A CU of size ``S`` has
``(S/4)^2`` blocks, so it takes

  ``(LANES / 2) x (16 / LANES) x (S/4)^2 = 8 x (S/4)^2`` cycles,

at either lane count. That is 32, 128, 512 and 2,048 cycles for 8x8, 16x16,
32x32 and 64x64 CUs. A quadrant takes

  ``64 x 32 + 16 x 128 + 4 x 512 + 2,048 = 8,192`` cycles,

and a full CTU 32,768 cycles. Every sample lies in one CU of each of the four
sizes, and each of those CUs has ``2 x LANES`` candidates, so a sample is
evaluated ``4 x 2 x LANES`` times, 128 times with 16 lanes.

A 4K60 picture (3840x2160) has 30 x 17 = 510 CTUs, and 60 pictures take
30,600 CTUs a second. At 1.056 GHz that leaves 34,510 cycles for each CTU,
about 5% more than the budget.

The budget has no slack of its own. The partitions must issue without a
bubble across CU and quadrant boundaries, which is why prefetch, staging and
ingest run ahead. The workload run of the testbench checks it. Its
``ctu_cycles`` figure (cycles between the last list words of two consecutive
full CTUs, also across a picture boundary, with luma never starved and ``list_ready`` high) must not exceed
the CTU budget.

MPM loop
--------

The MPM list of a CU can depend on the best mode of the CU ranked just
before it. The second and the fourth 8x8 CU of a 16x16 area have the one
before them as their left neighbour, and so has the first 8x8 CU after any
larger CU to its left. The loop runs from the best rank entries of CU ``n``
leaving the four partitions (all in the same cycle), through the merge and
the MPM derivation, to the first far-line slot of CU ``n+1`` entering a
lane. The MPM derivation reads the mode map through a bypass for the latest
ranked CU, so it never waits for the mode-map write.

.. list-table:: MPM loop
   :header-rows: 1

   * - stage
     - cycles
   * - spine register in
     - 1
   * - best of four
     - 1
   * - neighbour-mode wire register
     - 1
   * - MPM derivation
     - 2
   * - dispatch register
     - 1
   * - spine register out
     - 1
   * - issue use
     - 1
   * - wire stages
     - 4
   * - loop
     - 12

A partition returns its best entry for a CU at most 12 cycles after its last
issue for that CU. If that last issue is in cycle ``t``, CU ``n+1`` issues its
fixed slots from ``t + 1``. An 8x8 CU's fixed slots take 24 cycles at either
lane count (six slots of four blocks with 16 lanes, three slots at two cycles
a block with 8 lanes). Its first far-line slot is therefore due at
``t + 25``, and its MPM list can be used from ``t + 12 + 12 = t + 24``. Larger
CUs have longer fixed groups.

A far-line slot still waits for the MPM list of its own CU, and
``stat_far_wait`` is high in each cycle that it waits. The workload run
reports these cycles as its far-line wait figure, which must be 0, and an
assertion in the partition checks that no far-line slot issues before its
CU's MPM list has arrived.
