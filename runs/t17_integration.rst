Run t17: both levels with the generated RC table, the stage margins and the designed top tree
==============================================================================================

Run t17 brings together the changes of this pass: the top at 52% (trial
t15), the per-layer RC table generated from the kit's extraction rules and
the stage margins derived from runs r14 and r12 (setup 65 ps in the
partition, 105 ps in the top), the partition's tree hooks (trials t16a and
t16b), the designed top tree (trials ct0 to ct3) and the MPM unit's wire
register. Each level ran from synthesis in a clone of its own at 4 threads:
the partition at commit 69d39d0 to placement and 1347e64 from the tree, the
top at 1347e64 to placement and 5c158be from the tree, on run r14's final
partition views. Figures come from ``scripts/flow_report.tcl``, the flow's
logs and a probe of the global-route database that measures each port
register against the mean arrival of all ``clk`` registers, as the
specification defines it.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - t17
   * - setup after the tree (ps)
     - +23.4
     - +56.0
   * - setup at global route (ps)
     - -7.1
     - +26.6
   * - hold at FF, after the tree / global route (ps)
     - +0.9 / +1.6
     - -6.3 / -8.2
   * - overflow
     - 0
     - 0
   * - port registers off the mean, SS / FF (ps)
     - 36.4 / 21.9 (sign-off)
     - 41.3 / 32.6 (global route)
   * - standard cells (um2), SLVT share
     - 9,568, 13.1%
     - 9,505, 16.1%

With the 65 ps setup margin the tree stage repaired setup to +56.0 ps, and
the global route read +26.6 ps. Run r14's shift from global route to the
extraction before the ECO (-31.6 ps with the generated table) puts the routed
partition near -5 ps, inside what the Vt ECO can gain. The worst hold paths
at the fast corner run from input ports (``cu_y``) to their registers, whose
clock arrives 70 ps after the mean there: the hold repair after the tree
left -6.3 ps, which the ECO's Vt round does not repair. The tree stage placed
3,880 hold buffers with the 10 ps hold margin. The detailed route was stopped
at its start to free the cores, so the figure that checks the margins on a
routed database is still open.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - t15
     - ct3
     - t17
   * - setup after the tree / global route (ps)
     - -66.1 / -79.8
     - -57.8 / -56.4
     - -51.0 / -84.3
   * - hold at FF at global route (ps)
     - -72.7
     - -61.5
     - -79.1
   * - port registers off the mean at global route, SS / FF (ps)
     - 121.5 / 111.8 (ct0)
     - 28.8 / 13.1
     - 51.1 / 22.1
   * - overflow
     - 0
     - 0
     - 0

The worst setup path at global route ran from the reset synchronizer in the
west strip to the partitions' ``rst_n`` pins::

   710.9   clock network delay (propagated)
   809.1 ^ u_reset_sync.sync_rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
   919.7 ^ place4555/Y (BUFx2_ASAP7_75t_L)
  1017.4 v _27786_/Y (INVx4_ASAP7_75t_R)
  1088.5 v place4113/Y (BUFx6f_ASAP7_75t_L)
  1137.4 v u_part0/rst_n (ims_part)
   -84.3   slack (VIOLATED)

Four stages over the die from one register to four partition pins do not
fit in the cycle, so the partitions now take the reset from a register of
their own one edge later (commit cfacff7), and run t18 repeats the top with
it. Port-register skew at SS came out at 51.1 ps early on 62 registers of
``u_ingest.fill_data``, against 28.8 ps in trial ct3, since the branch is
padded on the tree's placement estimate and the generated table reads the
strip's wires slower than the old one. The hold misses at FF run into
``fill_data_s`` as in trial t15. An output path, ``list_valid``, misses setup
by 53.4 ps behind two ``HB4xp67`` that the tree stage's hold repair put in it
with the 25 ps hold margin.

Top, routed and signed off in part
----------------------------------

The top went on through detailed route (4 threads; 15,610, 3,960 and 2,829
violations after iterations 0 to 2, 3 after twelve), the Vt ECO (35 swaps;
extracted before it setup -89.4 ps, hold -80.4 ps, 22 slew pins) and the
final stage. ``signoff run`` then ran the layout checks with run r14's
partition views and report (``--only``, so the verdict is partial), and
``clocks`` ran again alone while ``drc`` was still going:

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - t15
     - t17
   * - ``clocks``
     - port registers 140.3 ps off the mean, clock-pin slew 190.5 ps
     - 132.5 ps, slew passes
     - passes: 42.0 ps, clock-pin slew at most 39.3 ps (only the stale pending row fails)
   * - ``slack``, setup at SS
     - -158.2 ps
     - -131.5 ps
     - -80.1 ps on 5 endpoints, ``u_reset_sync`` into ``u_part0/rst_n``
   * - ``slack``, hold at FF
     - -34.6 ps
     - -91.5 ps
     - -80.4 ps into ``fill_data_s`` (150 endpoints)
   * - ``electrical``, slew pins at SS
     - 152
     - 38
     - 18, worst 0.5248 ns
   * - ``lvs``
     - 132 shorts
     - no short
     - no short
   * - ``routing``
     - 30 of 34 items fail
     - 3 M2 spacing
     - 3 M2 spacing at SRAM edges, 1 M3 corner spacing
   * - ``ir`` VDD / VSS
     - 36.9% / 2.69%
     - 2.867% / 2.674%
     - 2.862% / 2.810%

``drc`` found nothing beyond the rules that stock blocks break too, on the
252 windows that it drew (r12: 11 kit rules), and only its stale pending row
failed. ``grid``, ``parasitics``, ``corners``, ``power``, ``macros``,
``coverage``, ``rtl``, ``gatesim``, ``mutants`` and ``goals`` (die 120,830
um2, ``ctu_cycles`` 32,768) passed. The verdict was SIGNOFF FAIL with 20
checks passed: ``drc``, ``lvs`` and ``clocks`` failed only on their stale
pending rows, ``record`` on the release's figures in runs/signoff.csv, and
``levels`` because the partition's report predates the MPM change. The extraction before the ECO read 5.1 ps
below the global route and 38.4 ps below the tree, so the top's setup margin
is now 40 ps (flow set-up note). The RC check on the routed database before
the ECO read M4 +5.6% and M5 +6.0% and 261 of 1,000 paths beyond 5%.

Both setup and hold misses have their fixes in later runs: the reset
register (run t18) and the fill bus on the branch (trial t19). The M5 straps
every 1.08 um over the SRAMs, new in this run's grid, left the mode map's
drop where trial t15 had it, and were taken out again.

.. image:: t17_top_final.png

Run t18: the top with the partitions' reset register
----------------------------------------------------

Run t18 repeated the top from synthesis at commit cfacff7, with the
partitions' reset register, to global route (4 threads, run r14's partition
views). The reset path left the worst-path report, and with a different
placement the hold misses into ``fill_data_s`` did not come back:

.. list-table::
   :header-rows: 1

   * - figure
     - t17
     - t18
   * - setup after the tree / global route (ps)
     - -51.0 / -84.3
     - -58.7 / -74.0
   * - TNS at global route (ps)
     - -700.8
     - -161.0
   * - hold at FF at global route (ps)
     - -79.1
     - -5.7
   * - port registers off the mean at global route, SS / FF (ps)
     - 51.1 / 22.1
     - 33.4 / 20.5 (shift mode 40.3 / 18.2)
   * - hold at FF into ``u_recon``, worst (ps)
     - +14.8
     - +24.7
   * - overflow
     - 0
     - 0

The worst setup path now runs from ``flight_rd[0]`` in the strip to
``u_sched.queue_full`` beside the spine, launched 119 ps after its capture
clock and through an ``HB4xp67`` (125.8 ps at SS) that the tree stage's hold
repair put on a shared segment of the path. Next are the enables of the
reference distributor's clock gates (-26.4 ps). Both are work for the next
pass: the branch of the strip's registers in the tree, and a hold repair that
keeps off paths whose setup is short at SS.

Hold into the fill bus (trials h7a to h7d)
------------------------------------------

On t17's tree the fill bus registers in the strip (``fill_data_s``) hung on a
leaf behind two long-wire buffers that the tree builder had added
(``wire5274``, ``wire5273``), 46 ps after the mean at FF, while the
reference distributor's clock gates sat on the partitions' trunk and their
registers came out 32 ps early. On t17's placement, the fill registers
taken into the designed branch (``IMS_BRANCH_REGISTERS``) and pads on the
gates' trunk nets took hold into ``fill_data_s`` from -79.1 to +25.6 ps at
global route (trial h7d), with the worst hold elsewhere at -25.1 ps and the
port registers at 47.4 ps from the mean at SS.
