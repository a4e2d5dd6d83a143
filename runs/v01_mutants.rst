Mutants of the testbench
========================

We ran ``signoff run signoff/ims.toml --only mutants`` and the same for
``signoff/ims_part.toml``, last as part of the function checks that CI runs
(``--only lock,design,bench,coverage,mutants``) on commit ``2f704c9``. The
bars are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in
control logic. Both levels pass::

   ims       PASS  mutants  2 of 2 items passed, 1663 s
   ims_part  PASS  mutants  2 of 2 items passed, 1038 s

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught at ``f92bb8e``
     - caught at ``2f704c9``
   * - ``ims``
     - all
     - 28 of 30
     - 28 of 30
   * - ``ims``
     - control
     - 18 of 20
     - 18 of 20
   * - ``ims_part``
     - all
     - 28 of 30
     - 29 of 30
   * - ``ims_part``
     - control
     - 14 of 20
     - 15 of 20

The partition's control draw stood exactly at its bar before and now has one
mutant to spare. The
partition's figures count its port bench (``ims_part_port_tb``), an extra bench
that does not count at a release. The partition's own bench alone catches 28
of 30 and 14 of 20.

Survivors that a test now catches
---------------------------------

The partition's port bench drives ``ims_part`` directly. Each run sends one
CTU twice, first with every input on time and then with MPM lists up to 120
cycles late, idle fill-bus cycles and descriptors held back. Every rank entry
must carry its slot's mode and line, the two passes must rank alike, and a CU
whose inputs all came in time must follow the CU before it by its on-time
issue time, as the specification's "without a bubble between CUs" requires.

``ims_part`` 26, the second place of the MPM list queue never written. The
on-time pass queues the list of the next CU while the current CU still runs,
and the next CU's far-line entry then carries a stale mode.

``ims_part`` 96, the next CU's read flag taken at the end of the fixed group
instead of the far-line group. A CU whose descriptor arrives during the
far-line group of the one before then passes through ``IDLE`` and starts two
cycles late. The late pass fails on that bubble.

Survivors that no test can catch
--------------------------------

``ims`` 14, an inverted bit of a planar product in ``u_part2``. Partition 2
evaluates slots 2, 6, 10 and 14, and none of them is planar at 8 lanes, so
its planar terms never reach an output.

``ims`` 97 (``take_arrival`` stuck at 0 in ``u_part3``). The list of CU
``n+1`` is formed only after CU ``n``'s best entry, so it arrives after CU
``n`` has started its far-line group, and no list arrives in the very cycle
its CU starts that group. The top's coverage excludes the same lines for that
reason (Coverage of the testbench, Exclusions).

``ims`` 106 and ``ims_part`` 103, the reset of ``cu_valid`` of the scheduler
and of ``rank_first`` of a partition lost. Both registers load from reset
logic in the next cycle, and every register they feed is held in reset in
that cycle too, so they differ only inside a reset.

``ims_part`` 95, the second place of the MPM list queue written on every push.
That place is read only when the queue holds two lists, and then it holds the
second list, so the extra writes change no output.

``ims_part`` 109, ``load`` stuck at 1 for ``prep_planar``. The planar flag
is the same in both halves of an issue, so loading it in the second half
changes nothing.

``ims_part`` 102 and 105 turn the wait for the next CU's references
(``WAIT_CU``) into passes through ``IDLE`` and ``LOAD``. The ranking does not
change and the CU starts at most two cycles after its references are
complete. The specification fixes no delay from the last reference word to
the start of a CU, so no port check can tell the two apart.

Survivors not answered
----------------------

``ims`` 15, bit 1 of the side-window index of position 3 stuck at 0 in the
carry compare of ``u_part1``, and ``ims_part`` 12, bit 2 of the side-window
shift stuck at 1. Both act only on wide negative angles. The new ``partial``
pictures at ``A`` of -23 and -10 and ten scratch pictures of stripes at
``A`` of -12 to -32 did not expose them, and we did not find the reason.

Run time
--------

The sign-off tool runs bench, coverage and mutants side by side, so each
level takes about as long as its mutant check. With ``-j 2`` for each level,
both at once, on a machine that other flow runs kept at a load of about 15:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants
     - whole run
   * - ``ims``
     - 493 s
     - 532 s
     - 1663 s
     - 1666 s
   * - ``ims_part``
     - 278 s
     - 321 s
     - 1038 s
     - 1041 s

Alone with ``-j 4`` the top's whole run took 1043 s (bench 371 s, coverage
414 s, mutants 1039 s) under the same load. CI now gives the top ``-j 4`` and
the partition ``-j 2``, which with the flow's eight openroad threads keeps to
the machine's 15 cores. The two were not measured side by side at those
settings, but from the runs above the function part should take about 18
minutes, below the flow (``make ci-flow`` and ``make ci-early`` took 1494 s and 562 s in
the last CI run). We did not run CI itself with these settings, and the flow
was not changed, so CI as a whole still takes about as long as the flow.

In the top's mutant check, reading the RTL and writing the mutated netlist
took 2.5 minutes, the Verilator build of the mutated bench 3.7 minutes and
the two baseline passes of all runs 2.6 minutes. The remaining 19 minutes
went to 52 mutants, each first given to a proof that is cut off after 20 s of
CPU and only then simulated. Only one proof finished, and 36 of the 46 caught
mutants failed in ``flat``, the shortest run, within about 1.3 s. The proofs,
not the bench, set the time, so the check shortens with more cores and hardly
with a shorter bench.

The top's eleven runs take 35.5 s of CPU together under that load, 1.9 s more
than before the new ``partial`` pictures. The bench check notes 43 s of wall
time in the ``-j 4`` run, over the 40 s that the sign-off tool asks for, and
36 s in the ``-j 2`` run. The bench's ``seconds`` in ``design.json`` (28) was
not changed.
