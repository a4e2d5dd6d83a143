Mutants of the testbench
========================

We ran ``signoff run signoff/ims.toml --only mutants`` and the same for
``signoff/ims_part.toml``, first as part of the function checks that CI runs
(``--only lock,design,bench,coverage,mutants``) on commit ``2f704c9``, and
again in trial v03: v03a on commit ``29cd1b4`` with the bench as committed,
v03b on the RTL of commit ``49cfe73`` (the MPM path's wire register for the
neighbour modes) with the new reset runs (see Resets in the testbench). The
wire register moved no mutant of either draw. The bars are 26 of 30 mutants
drawn over all modules and 14 of 20 drawn in control logic. Both levels pass
in every run::

   ims       PASS  mutants  2 of 2 items passed, 1663 s   (2f704c9)
   ims_part  PASS  mutants  2 of 2 items passed, 1038 s   (2f704c9)
   ims       PASS  mutants  2 of 2 items passed, 1295 s   (v03a, -j 2)
   ims_part  PASS  mutants  2 of 2 items passed, 420 s    (v03a, -j 3)
   ims       PASS  mutants  2 of 2 items passed, 1597 s   (v03b, -j 2)
   ims_part  PASS  mutants  2 of 2 items passed, 613 s    (v03b, -j 2)

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught at ``f92bb8e``
     - caught at ``2f704c9``
     - caught in v03a
     - caught in v03b
   * - ``ims``
     - all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - ``ims``
     - control
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - ``ims_part``
     - all
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - ``ims_part``
     - control
     - 14 of 20
     - 15 of 20
     - 16 of 20
     - 17 of 20

The partition's control draw stood exactly at its bar at ``f92bb8e`` and
has three mutants to spare in v03b. The partition's figures count its port
bench (``ims_part_port_tb``), an extra bench that does not count at a
release. The partition's own bench alone catches 28 of 30 and 14 of 20 at
``2f704c9``, and 28 of 30 and 15 of 20 in v03a and v03b (93.3% and 75.0% in
sign-off's notes). Only that figure binds at a release, and it stands one
mutant above its bar.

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

``ims_part`` 103, the reset of ``rank_first`` lost (v03b). Every pass of the
port bench now checks that ``rank_valid``, ``rank_first`` and
``stat_far_wait`` are low from the first edge that samples ``rst_n`` low,
since the partition's reset is synchronous. Without its reset ``rank_first``
takes the value of the next cycle, which the new ``reset`` run meets by
pulling ``rst_n`` at the edge that loads a best entry (clk cycle 35,488 from a
start of zeros). In sign-off's mutant check, which starts from all ones, the
``late`` run already fails in clk cycle 2::

   BENCH FAIL: partition in reset: rank_valid 0 rank_first 1 stat_far_wait 0 (clk cycle 2)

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

``ims`` 106, the reset of ``cu_valid`` of the scheduler lost. The register
loads from reset logic in the next cycle, and every register it feeds is held
in reset in that cycle too, so it differs only inside a reset and never at a
port of the top.

``ims_part`` 95, the second place of the MPM list queue written on every push.
That place is read only when the queue holds two lists, and then it holds the
second list, so the extra writes change no output. In trial v03 the proof
finished, marked it equivalent and replaced it with another draw.

``ims_part`` 109, ``load`` stuck at 1 for ``prep_planar``. The planar flag
is the same in both halves of an issue, so loading it in the second half
changes nothing.

``ims_part`` 102 and 105 turn the wait for the next CU's references
(``WAIT_CU``) into passes through ``IDLE`` and ``LOAD``. The ranking does not
change and the CU starts at most two cycles after its references are
complete. The specification fixes no delay from the last reference word to
the start of a CU, so no port check can tell the two apart.

``ims`` 15, bit 1 of the side-window index of position 3 stuck at 0 in the
carry compare of ``u_part1`` (index 16 then also matches 18), and
``ims_part`` 12, entry 2 of the side window's shift-by-4 stage always shifted.
Both act only on wide negative angles. We replayed each fault in a scratch
copy of its module with the lanes unit bench (``tb/unit/lanes_run.sh``, 8
lanes), whose exhaustive run puts every mode on every size, line and block
of random samples. Fault 15 misses 4 block costs, all on line 0 of a 64x64
CU in modes 32 and 36::

   MISS rank 968: cost 401197 mode 32 line 0 slot 0, expected cost 400953 mode 32 line 0 slot 0

At 8 lanes line 0 carries only the twelve fixed modes and the spare modes 34,
42, 26 and 58, and a 64x64 CU has no far lines, so no partition issues either
mode there. Fault 12 passes the exhaustive run and seed 1. The exhaustive
run draws one set of samples for each mode, size and line, so this is strong
evidence but no proof that no issue reads that entry while it differs. The
lanes unit bench is not part of sign-off, and the figures above do not count
it.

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

In trial v03 the top's check took 1295 s without and 1597 s with the new
reset runs, both with ``-j 2`` while one more simulation or build ran beside
it. The new runs add a second Verilator build of ``ims_tb`` and 15.4 s of
simulation to every pass over all runs. No mutant of either draw was first
caught by a new run. The design's own runs end earlier for 46 of the top's 52
mutants (36 in ``flat``), and ``late`` catches 103 at the partition before
``reset`` runs.

The top's eleven runs take 35.5 s of CPU together under that load, 1.9 s more
than before the new ``partial`` pictures. The bench check notes 43 s of wall
time in the ``-j 4`` run, over the 40 s that the sign-off tool asks for, and
36 s in the ``-j 2`` run. The bench's ``seconds`` in ``design.json`` (28) was
not changed.
