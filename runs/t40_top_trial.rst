Trial t40: the mended register ring at the top, through global route
=====================================================================

The register ring's reset mend changes only the top. Before the top is laid
out for sign-off, we ran its flow from commit ``00b82a5`` (the mend) with
the views of the partition's clock-tree database, made by ``make
ims_part-cts-views`` in the partition build that run rel7 started. Views of
a tree database carry no routed parasitics, so the figures below are a
guide to the final run, not a result. The flow ran at 6 threads (4 from
global route), beside the partition's routing.

Checks on the placed top
------------------------

``signoff run`` with a scratch copy of the top's configuration that names
the placed database took the crossings, structure, equivalence and RTL
checks::

   FAIL  crossings    4 of 6 items passed, 47 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_sync.sync_rst_n (clk) to u_ring.u_clk_live_sync.stage1 (ring_clk)

The synchronized ``rst_n`` that now enters a ring synchronizer is a reset
crossing, not a synchronizer source, and ``signoff/ims.toml`` names it so
since commit ``58fbea6``. Run again::

   PASS  crossings    7 of 7 items passed, 43 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  rtl          6 of 6 items passed, 60 s

Stage readings
--------------

.. list-table:: Setup / hold (ps), top
   :header-rows: 1

   * - stage
     - rel6 (final partition views)
     - t40 (tree views)
   * - tree
     - -24.0 / +9.9
     - +11.9 / +10.7
   * - global route
     - +35.4 / +22.3
     - +40.3 / +18.1

The tree now ends with the setup round after its hold round (trial t39),
and its worst path is again a fill bus path into ``u_part1``. Global route
inserted 229 hold cells. Synthesis gave 22,462 cells (rel6: 22,720). With the 40 ps margin the tree's reading lies about
28 ps below zero, so it would pass the 50 ps window against a sign-off
figure near rel6's +6.8 ps. The detailed route was stopped once global route
had been read, to leave the cores to the partition.
