Coverage of the testbench
=========================

We ran ``signoff run signoff/ims.toml --only coverage`` and the same for
``signoff/ims_part.toml`` on the eleven runs of the shortened bench (the
partition's four runs at ``dut.u_part0``). Both levels pass without any
``[[coverage.exclude]]`` entry::

   ims       lines pass 98.73 % (at least 90), 2021 of 2047 covered
             branches pass 98.05 % (at least 90), 905 of 923 covered
   ims_part  lines pass 98.314 % (at least 90), 933 of 949 covered
             branches pass 97.115 % (at least 90), 404 of 416 covered

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - exclusions
   * - ``ims``
     - 98.7%
     - 98.0%
     - none
   * - ``ims_part``
     - 98.3%
     - 97.1%
     - none

Points not reached
------------------

The points that no run reaches fall in three groups.

* The sequencer's wait for an MPM list (``ims_seq.sv`` lines 191 and 219 to
  220), the second place of its list queue (line 136), the far-line wait
  counter of the top (``ims.sv`` line 721) and the late-best paths of
  ``ims_mpm.sv`` (lines 143, 160, 165 and 240). The list of CU ``n+1`` reaches
  the partitions before the far-line group of that CU starts, with five
  cycles to spare at 8 lanes (design review, finding 1), so no partition ever
  waits and the queue never holds two lists. These are the safety paths of
  that loop. We left them counted, because a slower loop or another lane
  count would reach them.
* Line 197 of ``ims_seq.sv`` (the next CU not yet complete when the current
  one ends), line 208 (a CU complete in the very cycle its first block is
  loaded), line 229 of ``ims_refstore.sv`` and line 148 of ``ims_merge.sv``
  (``rank_first`` without ``rank_valid``). These follow from the fixed cycle
  counts of the lockstep partitions and were not forced.
* Table entries of the lanes that the slot table at 8 lanes reaches only
  through far-line MPMs: the inverse angles of modes with ``|A|`` of 20 and 23
  (``ims_lane_geometry.sv`` lines 85 and 86), the narrow source of positions 6
  and 7 (``ims_lane_smooth.sv`` line 65) and the ``default`` of the end
  sample (``ims_lane_window.sv`` line 265), which no size and line reach.

No case has a middle CTU row at least 136 samples wide, so no run needs the
reconstructed row's hold for corner samples (``corner_safe`` in
``ims_recon.sv``). Its expression has no branch, so the figures above do not
show it. A picture with three CTU rows would cost about 65,000 clk cycles, so
it was left out of the bench.
