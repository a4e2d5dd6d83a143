Interface
=========

The block has three streams in the ``clk`` domain (luma in, reconstructed row
in, CU list out), a serial register ring in the ``ring_clk`` domain, and
scan. Every port is registered at the block edge. This chapter gives what a
luma source, the RDO stage and the ring host see at the pins. The function
behind it is in the specification.

Top ports
---------

Budgets are the largest delay outside the block against the named clock,
counted from the mean clock arrival at the port registers. The smallest
delay is 0 ps. In ``shift`` every port has 4 ns against its clock at
100 MHz. Inputs are driven through a ``BUFx4_ASAP7_75t_R`` and outputs load
10 fF.

.. list-table:: Ports of ``ims``
   :header-rows: 1
   :widths: 16 6 6 12 44 16

   * - port
     - dir
     - width
     - clock
     - description
     - budget
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.056 GHz (946.9 ps)
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain and the partitions, active low,
       asynchronous at the pin
     - 426 ps
   * - ``luma_tdata``
     - in
     - 160
     - ``clk``
     - one 4x4 block of 10-bit luma samples
     - 426 ps
   * - ``luma_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
     - 426 ps
   * - ``luma_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``luma_tvalid``
     - 473 ps
   * - ``luma_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a CTU
     - 426 ps
   * - ``luma_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a picture
     - 426 ps
   * - ``recon_data``
     - in
     - 80
     - ``clk``
     - eight 10-bit samples of the reconstructed bottom line of a CTU row
     - 379 ps
   * - ``recon_valid``
     - in
     - 1
     - ``clk``
     - beat valid
     - 379 ps
   * - ``recon_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``recon_valid``
     - 473 ps
   * - ``list_data``
     - out
     - 128
     - ``clk``
     - CU list word
     - 473 ps
   * - ``list_valid``
     - out
     - 1
     - ``clk``
     - word valid
     - 473 ps
   * - ``list_ready``
     - in
     - 1
     - ``clk``
     - word taken when high with ``list_valid``
     - 426 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
     -
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - reset of the ring, active low, asynchronous at the pin
     - 4 ns
   * - ``ring_frame_in``
     - in
     - 1
     - ``ring_clk``
     - frame strobe from the previous block of the chain
     - 4 ns
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data from the previous block
     - 4 ns
   * - ``ring_frame_out``
     - out
     - 1
     - ``ring_clk``
     - frame strobe to the next block
     - 4 ns
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial data to the next block
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, low in ``func``, opens the clock gates in
       ``shift``
     - 426 ps, 4 ns in ``shift``
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - scan chain inputs, two chains through each partition and four
       through the top's own flops
     - 4 ns in ``shift``
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - scan chain outputs
     - 4 ns in ``shift``

Luma in
-------

``luma_*`` is an AXI4-Stream slave. A beat is taken in a ``clk`` cycle with
``luma_tvalid`` and ``luma_tready`` both high. The source must hold
``luma_tdata``, ``luma_tlast`` and ``luma_tuser`` stable while
``luma_tvalid`` is high and the beat has not been taken, and must not wait
for ``luma_tready`` before it raises ``luma_tvalid``.

A beat is one 4x4 block, with sample ``(c, r)`` (column, row) at bits
``10(4r+c)+9 .. 10(4r+c)``. The block uses the upper eight bits of each
sample. The source sends only the blocks that lie inside the picture, in
this order:

* CTUs in raster order,
* quadrants in Z order within a CTU,
* 4x4 blocks in raster order within a quadrant.

A full CTU is 1,024 beats. A CTU of the last row of a 1920x1080 picture is
448 beats, 224 each for quadrants 0 and 1. ``luma_tuser`` is high on the
first beat of a picture and ``luma_tlast`` on the last beat of every CTU.

The top counts beats from the picture size and never moves its position on
the framing signals. A ``luma_tuser`` or ``luma_tlast`` that disagrees with
the count sets a sticky bit of the read-back word, and the beats are searched
as counted.

``luma_tready`` can be low in any cycle. It is low while

* the next quadrant memory still holds a quadrant with CUs to be ranked, or
  the quadrant-word queue or the edge-store write queue is full,
* the current CTU has no quadrant 3 and the next beat is the next CTU's
  first, until the references of the current CTU's last CU have been read,
* the next beat is a picture's first and enable is 0,
* ``rst_n`` holds the logic in reset.

Reconstructed row in
--------------------

``recon_*`` carries the bottom line (``y = min(cy + 127, H - 1)``) of every
CTU row back from the RDO stage. A beat is taken in a cycle with
``recon_valid`` and ``recon_ready`` both high, and the data must be held
while ``recon_valid`` is high and the beat has not been taken. A beat holds
eight consecutive samples, sample ``x = 8b + i`` of beat ``b`` at bits
``10i+9 .. 10i``. The block uses the upper eight bits.

* Every CTU row, the last of a picture included, returns exactly ``W / 8``
  beats in order of ``x``.
* The beats of CTU ``k`` (``x`` from ``128k``) may be sent only after the
  list word of CTU ``k`` with the last-CU flag (bit 121) has been taken.
* The beats of a picture's last row come before any beat of the next
  picture. The top accepts and counts them and never reads them.

``recon_ready`` is low for a beat that would overwrite a sample that a CTU
still has to read, and during reset. It never waits on ``list_ready``. A CU on
a CTU's top row waits until the beats that cover ``x0 - 4 .. x0 + 2S - 1``
(clipped to the picture) have been taken, so a late row slows the search but
never changes a list word.

CU list out
-----------

``list_*`` is a valid and ready stream with one word for every CU inside the
picture, in the order of the CU schedule (the specification, Samples and
order). Once ``list_valid`` is high it stays high, with ``list_data``
unchanged, until the word is taken in a cycle with ``list_ready`` high.
``list_data`` is undefined while ``list_valid`` is low. The block registers
``list_ready`` before it uses it, so ``list_valid`` is low in the cycle after
each transfer and a word leaves at most every second cycle. At one word for
every 8x8 CU or larger this is far above the list rate.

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

``list_ready`` may be low for any time. The block then stops dispatching CUs
once the list FIFO, which holds four words, cannot take the rankings of the
CUs in flight, no word is
lost, and ``luma_tready`` falls when ingest has run a quadrant ahead.

Register ring
-------------

Each block of the chain holds a 64-bit shift register clocked by
``ring_clk``. In each cycle with ``ring_frame_in`` high it shifts one place
toward bit 0 and takes ``ring_in`` into bit 63. ``ring_frame_out`` and
``ring_out`` are ``ring_frame_in`` and the bit leaving bit 0, registered, so
each block delays the frame by one cycle.

A frame for a chain of ``N`` blocks is ``64 N`` cycles with
``ring_frame_in`` high. Every block shifts for the whole frame and keeps the
last 64 bits that reach it, so the first 64 bits sent end in the last block
of the chain and the last 64 bits in the first block. Within each 64, the
first bit sent ends in bit 0. Frames are separated by at least one cycle
with ``ring_frame_in`` low.

In the first cycle with ``ring_frame_in`` low after a frame, a block applies
its 64 bits when bit 0 is 1, and then loads its read-back word into the
shift register. The next frame shifts the read-back words out, the last
block's first. A read-back word has bit 0 low, so a block that ends a short
frame holding another block's read-back word does not apply it.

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

Widths and heights outside these ranges, or not multiples of 8, are not
allowed, and the outcome of writing one is not specified.

Applied settings move to the ``clk`` domain over a four-phase request and
acknowledge, and status moves back over another that repeats without end.
A write is in force in the ``clk`` domain once 16 ``ring_clk`` cycles and 40
``clk`` cycles have both passed after its frame ends. A write during a
transfer is sent when that transfer ends, and then carries
the newest settings. A picture is searched with the settings in force at its
first beat, with each stage switching on its own:

* ingest at the new picture's first beat,
* scheduling and listing at the new picture's first CU,
* the count of reconstructed beats after the old picture's last beat.

While enable is 0 no first beat of a picture is taken, and the picture that
has started is finished. The read-back word is a snapshot of the status as
last transferred, so outside the resets its counts can lag the ``clk`` domain
by at most 24 cycles of the slower clock (see Ports under reset).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
is synchronized by two flops in its own domain and then acts synchronously.
A port goes to its reset state at most three clock edges after its reset pin
falls and stays there until its domain leaves reset. No port takes a
transfer while the logic behind it is in reset. ``rst_n`` must be low for at
least 8 ``clk`` cycles and 5 ``ring_clk`` cycles, since it also returns the
ring's side of both handshakes to idle, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles and 3 ``clk`` cycles, since it also returns the ``clk``
side of both handshakes to idle. The first bit of a frame may be sampled from the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises. An earlier frame may
be lost.

.. list-table:: Ports under reset
   :header-rows: 1

   * - port
     - during ``rst_n``
     - during ``ring_rst_n``
   * - ``luma_tready``
     - low. The first beat can be taken at the fourth rising edge of ``clk``
       after ``rst_n`` rises, and not before. The next beat taken is a
       picture's first
     - unchanged
   * - ``recon_ready``
     - low. The row count restarts, so the next beat is row 0 of the next
       picture
     - unchanged
   * - ``list_valid``
     - low. Words not yet taken are dropped
     - unchanged
   * - ``ring_frame_out``, ``ring_out``
     - unchanged, the ring shifts on
     - low, nothing shifts and no frame is applied
   * - read-back word
     - counts and sticky bits read zero in a word loaded 6 or more
       ``ring_clk`` cycles after the third rising edge of ``clk`` after
       ``rst_n`` falls, and restart from zero when it rises
     - settings show their reset values, and counts and sticky bits read zero
       in a word loaded before the fourth rising edge of ``ring_clk`` after
       the third rising edge of ``clk`` after ``ring_rst_n`` rises

``rst_n`` returns the ``clk`` domain's settings to their reset values while
the ring keeps the written ones, so the host writes the settings again after
an ``rst_n`` alone. ``ring_rst_n`` leaves the ``clk`` domain's settings and
the search as they are, and the next write is applied as usual. Each reset
holds both sides of both handshakes idle. While the ``clk`` side sees the ring
in reset it ignores requests, so no setting changes in the middle of a ring
reset. While the ring sees ``rst_n`` it drops a write that has not reached the
``clk`` side. So after either reset, alone, with the other or from any
power-up state, no request from before it reaches the other domain.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is free because both orders give the same
result.

.. list-table:: Shared resources
   :header-rows: 1
   :widths: 22 36 42

   * - resource
     - requests
     - outcome
   * - mode map
     - mode write of the latest ranked CU against an MPM read of a unit it
       covers
     - the bypass gives the newest mode, whether or not the write has
       reached the macro
   * - edge store
     - ingest write against a reference read
     - reads go first. Writes wait in their queue, and ``luma_tready`` falls
       while the queue is full
   * - edge store
     - next CTU's quadrant 0 writes against reads of quadrant 0's areas by
       the current CTU
     - quadrant 0's bottom-right block is kept in a register for quadrant 3.
       When the CTU has no quadrant 3, the next CTU's first beat is held
       until the current CTU's last CU has read its references
   * - edge store
     - right columns of the current CTU against the left-CTU reads of the
       same CTU
     - the two left-CTU areas alternate by CTU column parity, so they never
       share words
   * - line buffer
     - reconstructed beat write against a reference read
     - a beat that would overwrite a sample still to be read waits in the
       block's input register, and ``recon_ready`` stays low until it is
       written. The four samples ``cx - 4 .. cx - 1`` are copied to
       registers when the CTU at ``cx`` starts, so the beat that holds them
       waits only until then, which is before that CTU's first list word is
       offered. Otherwise the two touch different words and the
       order is free
   * - fill bus
     - quadrant word against reference word
     - reference words go first. Quadrant words wait, and ``luma_tready``
       falls while their queue is full
   * - quadrant memory
     - quadrant-word write against reads of the quadrant it held
     - a quadrant is written only when every dispatched CU of the held
       quadrant has returned its ranking
   * - quadrant memory
     - original-block reads against in-quadrant reference reads
     - inside the partition. The order is free, and each original block is
       read once for each slot group
   * - list FIFO
     - rankings of CUs in flight against a full FIFO
     - a CU is dispatched only when its ranking will find room, so no ranking
       is lost
   * - settings
     - ring write against a transfer in flight
     - sent when the transfer ends, with the newest settings
   * - settings
     - ``rst_n`` against a write applied while it is low, or in transfer when
       it falls
     - the write may be lost, and so may a write whose frame ends before the
       fourth rising edge of ``ring_clk`` after the third rising edge of
       ``clk`` after ``rst_n`` rises, because the ring side leaves reset two
       of its edges after the ``clk`` domain does.
       The host writes the settings after that
   * - settings
     - ``ring_rst_n`` against a frame being shifted in
     - a frame cut by the reset is never applied
   * - settings
     - ``ring_rst_n`` against a settings transfer in flight
     - the write takes effect before the reset ends or not at all
   * - settings
     - settings arriving in the ``clk`` domain in the cycle of a picture's
       first beat
     - either may come first, so the picture takes the old or the new
       settings. A host that needs a known size writes it before the source
       can send the first beat
   * - pictures
     - new picture's first beat against the old picture's remaining search
       and reconstructed beats
     - each stage switches on its own, so the old picture finishes with its
       own size and controls
   * - reconstructed rows
     - last row of a picture against the first row of the next
     - the last row's beats are taken and counted first

Partition ports
---------------

Every partition port is in the ``clk`` domain and registered at both ends,
and the spine gives every partition the same register stages, so the four
partitions run in lockstep. The budget of a partition pin is its share of
one cycle between the partition's register and the spine's, set with the
spine's stages in the floorplan chapter.

.. list-table:: Ports of ``ims_part``
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``part_id``
     - in
     - 2
     - partition index ``p``, tied at the instance
   * - ``fill_valid``
     - in
     - 1
     - fill word valid, no ready
   * - ``fill_ref``
     - in
     - 1
     - 0 quadrant word, 1 reference word of the latest dispatched CU
   * - ``fill_bank``
     - in
     - 1
     - quadrant memory written by a quadrant word
   * - ``fill_addr``
     - in
     - 8
     - quadrant word: ``16 x block row + block column``. Reference word:
       bit 6 is 0 above and 1 left, bits 5 .. 0 the index
   * - ``fill_data``
     - in
     - 128
     - 4x4 block, sample ``(c, r)`` at bits ``8(4r+c)+7 .. 8(4r+c)``
   * - ``cu_valid``
     - in
     - 1
     - CU descriptor valid
   * - ``cu_ready``
     - out
     - 1
     - the idle half of the reference store can take a CU
   * - ``cu_x``, ``cu_y``
     - in
     - 4 each
     - CU position inside the CTU, in 8-sample units
   * - ``cu_size``
     - in
     - 2
     - 0 8x8, 1 16x16, 2 32x32, 3 64x64
   * - ``cu_bank``
     - in
     - 1
     - quadrant memory that holds the CU
   * - ``cu_far``
     - in
     - 1
     - far-line slots take MPMs (else the spare line-0 modes)
   * - ``cu_left_avail``, ``cu_above_avail``
     - in
     - 1 each
     - availability of the left and above parts
   * - ``cu_ar_count``, ``cu_bl_count``
     - in
     - 4 each
     - available above-right and below-left samples, in units of 8
   * - ``cu_ref_count``
     - in
     - 7
     - reference words the top will send for this CU
   * - ``mpm_valid``
     - in
     - 1
     - MPM list valid, one for every dispatched CU in dispatch order
   * - ``mpm_modes``
     - in
     - 28
     - first four non-planar MPMs, entry 0 in bits 6 .. 0
   * - ``rank_valid``
     - out
     - 1
     - rank entry valid, six consecutive cycles a CU
   * - ``rank_first``
     - out
     - 1
     - first (best) entry of a CU
   * - ``rank_cost``
     - out
     - 21
     - SATD of the entry
   * - ``rank_mode``
     - out
     - 7
     - mode of the entry
   * - ``rank_line``
     - out
     - 2
     - line index of the entry
   * - ``rank_slot``
     - out
     - 3
     - local slot ``j`` (global slot ``4j + p``)
   * - ``stat_far_wait``
     - out
     - 1
     - far-line slots are waiting for their MPM list in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the partition's two scan chains

The partition protocols are in the specification (Partition interface). In
short:

* A descriptor is taken with ``cu_valid`` and ``cu_ready`` high. The top then
  sends exactly ``cu_ref_count`` reference words, in any order, and sends the
  next descriptor only after the last of them.
* The MPM list of a CU never comes before its descriptor. A CU without far
  lines ignores it.
* Six rank entries leave on consecutive cycles, best first. ``rank_*`` and
  the fill bus have no ready, so each receiver takes every word it is sent.

The 64x64 CU of quadrant 0 in a CTU away from the picture's edges has 65
top-sourced reference words (33 above, 32 left), so ``cu_ref_count`` is 7 bits
wide.
