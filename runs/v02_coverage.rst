Coverage of the testbench
=========================

We ran ``signoff run signoff/ims.toml --only coverage`` and the same for
``signoff/ims_part.toml``, last as part of the function checks that CI runs on
commit ``2f704c9``. The top counts the eleven runs of its bench. The
partition counts its four runs at ``dut.u_part0`` and the two runs of its
port bench (``ims_part_port_tb``). Both levels pass::

   ims       lines pass 99.802 % (at least 90), 2016 of 2020 covered
             branches pass 99.778 % (at least 90), 900 of 902 covered
   ims_part  lines pass 99.789 % (at least 90), 944 of 946 covered
             branches pass 99.758 % (at least 90), 412 of 413 covered

.. list-table::
   :header-rows: 1

   * - level
     - lines at ``f92bb8e``
     - branches at ``f92bb8e``
     - lines at ``2f704c9``
     - branches at ``2f704c9``
     - points excluded
   * - ``ims``
     - 98.7%
     - 98.0%
     - 99.8%
     - 99.8%
     - 21 of 1191
   * - ``ims_part``
     - 98.3%
     - 97.1%
     - 99.8%
     - 99.8%
     - 3 of 568

The partition's own bench alone reaches 98.8% of its lines and 98.3% of its
branches, which is what binds at a release.

Points reached by new tests
---------------------------

``partial`` now ends on three pictures of stripes, at ``A`` of 20, -23 and
-10. Far-line MPMs step down from the slot table's modes to modes 6, 5 and 31,
so every partition looks up the inverse angles for ``|A|`` of 20 and 23
(``ims_lane_geometry.sv`` lines 85 and 86). In the 128x64 picture mode 24 is
an MPM of a 32x32 CU on line 1, and the bottom row of that CU projects seven
samples of the side array, which reaches the narrow source of window positions
6 and 7 (``ims_lane_smooth.sv`` line 65). The run checks these pictures
against the model like every other.

The port bench reaches the partition's far-line wait (``WAIT_MPM``), the second
place of its list queue and the wait for the next CU's references
(``ims_seq.sv`` lines 136, 191, 197, 219 and 220), which the top's runs
never reach.

Exclusions
----------

Each ``[[coverage.exclude]]`` entry gives its reason in the configuration.
The top's entries rest on the MPM loop of 8 lanes. The list of a CU reaches
the partitions at least five cycles before its far-line group (Design review,
finding 1), and a stall at any port delays the dispatch of that CU, which only
adds to the margin. So no far-line slot waits (``ims.sv`` line 721 and the
partition's ``WAIT_MPM``), the list queue never holds two lists, and a best
entry never waits in the pending register of ``ims_mpm.sv`` or meets the
forming of its own CU's list (lines 143, 160, 165 and 240).

The other entries follow from the protocol and the slot table at both levels:

* ``rank_first`` comes only with ``rank_valid`` (``ims_merge.sv`` line 148),
* no issue reaches the ``default`` of the end sample, since a 64x64 CU has no
  far lines (``ims_lane_window.sv`` line 265),
* no CU starts while the previous one's copy is due, since that copy follows a
  start by two cycles and a CU issues for at least 32 (``ims_refstore.sv``
  line 229).

Points not reached
------------------

Two points of ``ims_seq.sv`` stay open at the top and one at the partition.

* Line 197, a wait for the next CU's references after a CU ends. The top
  sends a CU's descriptor as soon as the partitions can take it, so the
  references are in long before the CU before ends. Only a first CU of a
  quadrant whose last luma block arrives within a few cycles of that end would
  wait, and no run hits that window. The port bench reaches it.
* Line 208, a CU ready in the cycle after ``LOAD``. The sequencer enters
  ``LOAD`` one cycle after the descriptor is taken, and no CU is ready by then.
  One with both neighbours available has at least five reference blocks to
  write, and one without needs at least two substitution passes. The line's
  text is shared by two branches that are reached, so an exclusion cannot
  name it alone, and it stays counted at both levels.

No case has a middle CTU row at least 136 samples wide, so no run needs the
reconstructed row's hold for corner samples (``corner_safe`` in
``ims_recon.sv``). Its expression has no branch, so the figures above do not
show it. A picture with three CTU rows would cost about 65,000 clk cycles, so
it was left out of the bench.
