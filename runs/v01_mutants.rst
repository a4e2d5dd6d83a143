Mutants of the testbench
========================

We ran ``signoff run signoff/ims.toml --only mutants`` and the same for
``signoff/ims_part.toml``. The bars are 26 of 30 mutants drawn over all
modules and 14 of 20 drawn in control logic. The first runs used the bench
before its cases were shortened (``ims``) and the shortened bench without the
later checks (``ims_part``). Both levels now pass::

   ims       PASS  mutants  2 of 2 items passed, 800 s
   ims_part  PASS  mutants  2 of 2 items passed, 402 s

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught after
   * - ``ims``
     - all
     - 27 of 30
     - 28 of 30
   * - ``ims``
     - control
     - 18 of 20
     - 18 of 20
   * - ``ims_part``
     - all
     - 28 of 30
     - 28 of 30
   * - ``ims_part``
     - control
     - 13 of 20
     - 14 of 20

The lanes changed between the runs, so the draw of ``ims`` moved by one
mutant (number 15 is new, a set-aside clock-gate mutant before).

Survivors that a test now catches
---------------------------------

``ims`` 26, bit 5 of the address of bank 0 of the reconstructed row stuck at
0. It aliases beats 64 and up (samples from 512) onto the start of the row. A
512-wide picture of one CTU row never reads the row, so the workload picture
became 536x144. Its second CTU row of 16 lines reads the samples beyond 512,
and the aliased beats land before CTU (0, 1) reads its later blocks. The
workload now fails on a list word at clk cycle 135,744. The figures
``ctu_cycles`` (32,768) and ``far_waits`` (0) still come from four full CTUs.

``ims`` 23, ``rows_first[2]`` stuck at 0. The first CTU row of a picture that
lands in place 2 of the row queue then holds the beat that ends CTU 0 until
CTU 1 has started, which no earlier run could see. ``narrow`` now plays its
second picture (152x136, the queue's third row) and holds back luma after its
CTU 0 until well after that CTU has listed. A new check fails a run when
``recon_ready`` stays low for more than 64 cycles after a beat that overwrites
nothing still read. The longest such low time in a passing run is 4 cycles.
``narrow`` now fails on that check.

``ims_part`` 93, the case item for ``|A|`` of 4 of ``narrow_code`` always
matching. In the netlist this gives ``|A|`` of 8, 6 and 1 the positions of 4,
which only far-line MPMs reach in partition 0. The last picture of
``partial`` is now 64x64 of stripes at a steep negative angle (seed 7 of the
new ``slant`` content), whose MPMs include modes 23 to 25 and 44 to 45.
``partial`` fails on a list word at clk cycle 26,435.

Survivors that no test can catch
--------------------------------

``ims`` 14, an inverted bit of a planar product in ``u_part2``. Partition 2
evaluates slots 2, 6, 10 and 14, and none of them is planar at 8 lanes, so
its planar terms never reach an output.

``ims`` 97 (``take_arrival`` stuck at 0 in ``u_part3``), and ``ims_part`` 26
and 95 (the second place of the MPM list queue). The list of CU ``n+1`` is
formed only after CU ``n``'s best entry, so it arrives after CU ``n`` has
started its far-line group and the queue never holds two lists. No list
arrives in the very cycle its CU starts that group either. A trace of
``take_arrival`` in a scratch copy of the RTL saw none in any run. Coverage
shows the same lines unreached (Coverage of the testbench, Points not reached).

``ims`` 106 and ``ims_part`` 103, the reset of ``cu_valid`` of the scheduler
and of ``rank_first`` of a partition lost. Both registers load from reset
logic in the next cycle, and every register they feed is held in reset in
that cycle too, so they differ only inside a reset.

``ims_part`` 109, ``load`` stuck at 1 for ``prep_planar``. The planar flag
is the same in both halves of an issue, so loading it in the second half
changes nothing.

``ims_part`` 96, 102 and 105. Each turns a wait for the next CU into a pass
through ``IDLE`` that reads the first block again, so the mutated partition
starts that CU up to two cycles late. The merge queues the other
partitions' entries and the top waits for every ``cu_ready``, so the list and
its timing at the ports do not change. The bench sees only the ports.

Survivors not answered
----------------------

``ims`` 15, bit 1 of the side-window index of position 3 stuck at 0 in the
carry compare of ``u_part1``. It can move the carry pick of a wide angle in
partition 1, which spare mode 42 and far-line MPMs reach. Twelve scratch
pictures of 64x64 stripes at ``|A|`` of 12, 16 and 23, with far lines on and
off, did not expose it, and we did not find the reason.

``ims_part`` 12, bit 2 of the side-window shift stuck at 1. No run catches it
and it was not analysed further.
