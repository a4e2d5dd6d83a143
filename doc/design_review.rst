Design review
=============

Before design work the architecture was read against the requirements alone,
once for ordinary operation, once for limits, errors and mode changes, and
once for the budgets. Each fault was kept only with a concrete case that shows
it. The fixes are part of the design as the specification and the data-flow
chapter describe it. The cycle budget, the macro areas, the SRAM timing, the
spine with serial rank returns, the west-edge pin count, the port budgets and
the SLVT cap were recomputed in these readings and hold.

Every finding names the testbench run or flow check that covers it. The last
column records how that check failed when the fix was taken out again, or
what the check has shown where the fix could not be taken out in a run.

.. list-table:: Findings on the architecture
   :header-rows: 1
   :widths: 4 34 8 26 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - seen to fail without the fix
   * - 1
     - The MPM loop was timed from the sixth rank entry. For an 8x8 CU
       ``n+1`` whose left neighbour is CU ``n``, the sixth entry of ``n``
       leaves 17 cycles after its last issue and the 12-cycle loop ends at
       ``t + 29``, while the first far-line slot of ``n+1`` is due at
       ``t + 25``. About 120 CUs a CTU would stall 4 to 5 cycles, giving a
       ``ctu_cycles`` near 33,300.
     - serious
     - The loop starts at the best entries, which every partition returns
       first. A partition returns its best entry at most 12 cycles after its
       last issue, and far-line slots wait for their own CU's MPM list.
     - ``workload`` (far-line waits and ``ctu_cycles``), and the partition's
       assertion that no far-line slot issues before its MPM list
     - Not seen to fail. With the best entry delayed by five cycles in
       the merge, as from the sixth entry, ``workload`` still passed with no
       far-line wait and ``ctu_cycles`` of 32,768, because the loop has five
       cycles to spare at 8 lanes. Delayed by six cycles, ``workload`` failed
       with ``ctu_cycles`` of 33,008. The neighbour-mode wire register added
       after RTL freeze takes one of them: delayed by four more cycles the
       run passes, by five it fails with 33,008 (trial t15h).
   * - 2
     - The mode map held the best line-0 mode, which can rank below far-line
       entries. When a partition's two far-line candidates rank first and
       second, its best line-0 entry is the third and too late for the loop.
     - serious
     - The mode map holds the best mode of any line, which is the first rank
       entry.
     - as finding 1, and the bit-exact list comparison in every run
     - The reference model's mode map held the best line-0 mode instead.
       ``workload``, ``edges``, ``flat`` and ``reset_clk`` failed on the first
       list word that differed.
   * - 3
     - A picture size in CTUs cannot describe 2160 or 1080 lines. 3840x2160
       is 16.875 CTU rows, and each CTU of the bottom row would list 46 CUs
       that cross or lie below line 2160, predicted from padding.
     - serious
     - Width and height are set in samples (multiples of 8). The source sends
       only blocks inside the picture, CUs not wholly inside are neither
       evaluated nor listed, and samples outside are unavailable.
     - ``edges`` (sizes that are not multiples of 128, such as 200x136)
     - Every CU of a quadrant was scheduled, inside the picture or not.
       ``edges`` failed on a list word at clk cycle 5,551.
   * - 4
     - The CU list word could not carry six full costs. Six (mode, line)
       pairs and the position leave 10 bits a cost, and a 64x64 SATD needs
       21.
     - serious
     - The best cost is sent in 21 bits and the other five as 7-bit
       saturated differences, 122 bits in all.
     - the bit-exact list comparison in every run, with a saturated
       difference in the test cases
     - Differences wrapped in 7 bits instead of saturating. Every run
       failed on a list word, ``workload`` at clk cycle 2,082.
   * - 5
     - A toggle for configuration updates made a single-domain reset depend
       on history. ``rst_n`` alone after one ring write reloaded the written
       values and after two kept the defaults, and ``ring_rst_n`` alone in
       mid-picture could push defaults into the search.
     - serious
     - A four-phase request and acknowledge whose idle state is the reset
       state on both sides. Each reset holds both sides of both handshakes
       idle: the ``clk`` side while it sees the ring in reset, the ring side
       while it sees ``rst_n``, which therefore lasts 5 ``ring_clk`` cycles.
       New settings take effect at picture boundaries.
     - ``reset_clk``, ``reset_ring`` (each after one and after two writes,
       ring reset in every cycle of a transfer), ``reset_both``,
       ``reset_power`` (from a random power-up state, ``rst_n`` released
       before ``ring_rst_n``), ``reset_readback``, ``reset_status`` and the
       assertions ``a_status_hold`` and ``a_settings_hold``
     - A toggle request replaced the handshake, and the clk side took
       requests during ring reset. ``reset_clk`` failed with the tuser sticky
       bit set, because the written size came back after ``rst_n``. It passed
       until the run was changed to probe the reset size only once a
       left-over transfer would have arrived. ``reset_ring`` and
       ``reset_both`` passed. With the ring side cleared by ``ring_rst_n``
       alone, ``reset_power`` failed at its three ``rst_n``-first seeds (a
       1920x1080 picture not taken, as if enable were 0, or a row wider than
       1920 samples) and ``reset_readback`` read a CTU count of 2 in a word
       loaded 6.4 ring cycles into ``rst_n``. With ``rst_n`` at 8 ``clk``
       cycles ``a_status_hold`` fired in ``reset_status``. At the new minimum
       that run passes on the old handshake too, so there the longer reset is
       the fix. ``a_settings_hold`` fired only on a copy whose
       ``settings_hold`` a ring reset cleared.
   * - 6
     - The line buffer could be read before the row above was written. In a
       picture one CTU wide, row 1 prefetches its row above while the RDO
       stage has not yet returned row 0.
     - serious
     - The top counts reconstructed beats in each CTU row and holds the
       dispatch and reference reads of top-row CUs until their beats have
       arrived. It waits only on CTUs already listed, so it cannot deadlock.
     - ``narrow`` (one and two CTUs wide, slow reconstructed row, deadlock
       watchdog)
     - The gate on reconstructed beats was held open. ``narrow`` failed on
       a list word at clk cycle 10,607.
   * - 7
     - Ingest runs a quadrant ahead and overwrote edge data still in use.
       While quadrant 0 of CTU ``k`` is searched, quadrant 1's right column
       replaced the column of CTU ``k-1`` that quadrant 0's 64x64 CU still
       reads.
     - serious
     - Two left-CTU areas chosen by CTU parity (the edge store is then
       exactly 256 words), and quadrant 0's bottom-right block kept in a
       register for quadrant 3.
     - ``partial``, and ``workload`` (three or more CTUs in a row, luma as
       early as ``luma_tready`` allows)
     - With one left-CTU area for both parities, ``workload`` failed on a
       list word and ``partial`` passed. With quadrant 0's bottom-right block
       read from the edge store instead of its register, ``workload`` failed
       on a list word and ``partial`` passed.
   * - 8
     - The edge store could not deliver the first 16x16 CU of quadrant 3 in
       time. It needs 17 top-sourced words, 34 reads of the 64-bit store,
       behind an 8x8 CU of 32 cycles that also carries ingest writes.
     - serious
     - The top reads top-sourced words up to two CUs ahead into a staging
       buffer, reads go before ingest writes, and ``luma_tready`` falls while
       the write queue is full.
     - ``workload`` (``ctu_cycles`` within the CTU budget, luma at full rate)
     - References read only for the CU next in line, once it could be
       dispatched. ``workload`` failed with ``ctu_cycles`` of 32,821.
   * - 9
     - Planar cannot be formed with one two-tap interpolator a lane. Planar
       sample (5, 9) of a 16x16 CU needs four reference samples, and two
       passes would cost the planar partition 9 x (S/4)^2 cycles a CU and
       break lockstep.
     - serious
     - A second two-tap path in each lane, used by planar and summed. The DC
       mean is formed during the prefetch.
     - planar and DC costs against the model in every run, at every CU size.
       The cell count includes the second path
     - Planar formed without the row terms of the second path. ``flat``
       failed on a list word at clk cycle 2,050.
   * - 10
     - A top strip of 30 um could not hold the top. 16,000 cells and
       2,194 um2 of SRAM need about 10,400 um2 at 52%, and the strip gave
       6,900 um2.
     - serious
     - The top's region is the strip, the spine and the column gap, with
       distribution and merge in the spine. Top utilization is measured over
       the core less the partitions, channels included, and the strip width
       (about 25 um) follows from it.
     - the floorplan check (top utilization), and spine congestion at
       global route
     - Not taken out. The floorplan check and the utilization script ran on
       every top layout from run r06 on. With the strip at 25 um and the
       column gap at 12 um the top's own cells filled 40.7% (run r12), which
       the utilization script now fails against 52% within 3 points.
   * - 11
     - The partition area was underestimated. The reference store is about
       6,300 flops, and with scan flops at 0.36 um2 and growth to routing
       0.16 um2 a cell is too low.
     - serious
     - 0.2 um2 a cell with scan, and cores sized from the scan netlist plus
       15%. Partitions are about 155 x 110 um and the die about
       340 x 232 um.
     - the first scan netlist's area in ``runs/``, and the placed
       utilization
     - Not taken out. The estimate was low again: a partition synthesized to
       57,009 cells (run r12), and its final layout fills 47.9% of a
       25,961 um2 core.
   * - 12
     - Two quadrant SRAMs side by side could not both face the core, because
       each has all 267 pins on one 84 um edge.
     - minor
     - Place them pin edge to pin edge around a channel and route over the
       outer one on M5 and M6.
     - the floorplan check (macro orientation), and the placement report
     - Not taken out. The floorplan check passed on every partition layout
       from run r03 on, and failed on a database with the SRAMs turned
       (run r04).
   * - 13
     - The IR split left the top little margin. About 90 mW gives about 1.9%
       in the top against 2.0%, and 0.2% in a partition.
     - minor
     - Split the 3% as 0.5% in a partition and 2.5% in the top.
     - ``signoff`` check ``ir`` on ``ims_part`` and on ``ims``
     - Not taken out. The partition passed ``ir`` (run r12). The top failed
       it with VDD at 36.9% on a spine rail without an M5 via and VSS at
       2.69% at the mode map SRAM (run r12).

A second reading of the architecture gave four more cases. Each one held for
the architecture as first written, and each is now settled in the design.

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 4 36 30 20 10

   * - case
     - failing case
     - status
     - covered by
     - seen to fail without the fix
   * - 1
     - A CTU with only two quadrants lets the next CTU overwrite edge data in
       use. In the last CTU row of a 1920x1080 picture, the next CTU's
       quadrant 0 is ingested while quadrant 1 is searched and replaces
       quadrant 0's right column, which quadrant 1 reads as its left
       references. A picture 832 wide loses quadrant 0's bottom row the same
       way in its last CTU column.
     - Fixed. When a CTU has no quadrant 3, the top holds the next CTU's
       first beat until the references of the current CTU's last CU have
       been read from the edge store.
     - ``partial``
     - No hold of the next CTU's first beat. ``partial`` failed on a list
       word at clk cycle 6,991.
   * - 2
     - A new picture size took effect while the previous picture was still
       searched. With 1920x1080 written during a 3840x2160 picture, the
       remaining CUs of its last CTU fall outside the new width, the
       last-CU word never leaves, and the old rows are counted at 240 beats
       instead of 480.
     - Fixed in the specification. Each stage switches on its own: ingest at
       the new first beat, search and listing at the new first CU, and the
       reconstructed-beat count after the old picture's last beat.
     - ``edges``
     - Beat count, gate end and CTU width taken from the ring settings at
       once. ``edges`` failed on a list word at clk cycle 3,727.
   * - 3
     - It was not defined whether the last CTU row returns its reconstructed
       row. If the RDO stage and the top disagree, row 0 of the next picture
       is taken as the old last row and the search hangs, or row 1 is
       predicted from the previous picture.
     - Settled in the specification. Every CTU row returns ``W / 8`` beats,
       and the top counts the last row's beats before the next picture's.
     - ``narrow``, ``edges``
     - Last rows not queued for counting. ``narrow`` and ``edges`` failed
       with ``recon_ready`` low for 65 cycles after a beat that overwrites
       nothing still read. Before that check was added, ``edges`` failed only
       on the deadlock watchdog.
   * - 4
     - One DC mean per CU gives wrong far-line DC candidates. With both
       neighbours planar, DC is the first non-planar MPM and is evaluated at
       distances 2 and 4 with the same mean as at distance 1. When DC is
       best it fills the first three list places, two of them with false
       costs.
     - Fixed in the specification. Each reference line has its own DC mean.
     - ``flat``, and the model's tests
     - One DC mean for every line. ``flat`` failed on a list word at clk
       cycle 2,114.

Review of the changes at RTL freeze
-----------------------------------

The plan's changes at RTL freeze (the measured size, the outline goals, the
designed top tree, the RC table and the stage margins) were read once more in
the same way. The last column says what the covering run has shown so far.

.. list-table:: Findings on the changes at RTL freeze
   :header-rows: 1
   :widths: 4 34 8 26 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 14
     - The branch of the top's port registers was balanced against itself.
       Sign-off measures each port register against the mean arrival of all
       the top's ``clk`` registers, of which the port registers are about 7%.
       A branch with 40 ps of spread whose mean sits 30 ps early puts its
       earliest register 50 ps from that mean, beyond 47.3 ps. Tapped near
       the ``clk`` pin, the branch shares little of its path with the spine,
       and about 680 ps of unshared clock path costs about 70 ps of setup and
       hold to the 5% derates.
     - serious
     - The branch is aimed at the mean of all the top's ``clk`` registers at
       SS and at FF, with half its spread plus its offset within 47.3 ps. It
       is fed from the spine registers' delayed sub-tree, so that about
       100 ps stays unshared.
     - ``signoff`` checks ``clocks`` (port-register skew) and ``slack`` at SS
       and FF, with the paths from the strip to the spine in the worst-path
       report
     - Sign-off ``clocks`` passes on run t17's final top: port registers
       within 42.0 ps of the mean, clock-pin slew at most 39.3 ps. Its
       ``slack`` still misses at FF into ``fill_data_s`` (-80.4 ps), which
       the fill bus on the branch took to +2.7 ps at global route (trial
       t19). About 250 ps of the strip's clock path is unshared. In release
       run rel1 ``clocks`` passes 16 of 16 items at the top, and ``slack``
       misses at SS by -60.2 ps into ``u_sched.queue_full`` and at FF by
       -34.5 ps into scan inputs of ``u_refdist``, neither a path from the
       strip to the spine. In run rel3 ``clocks`` passes 16 of 16 again,
       and ``slack`` misses setup by -23.2 ps on two ``luma_tdata`` port
       paths through hold cells and hold by -3.6 ps inside ``u_merge``,
       again no path from the strip to the spine. Run rel4, with the ECO's
       full round at the top, passes ``clocks`` and ``slack`` at the top
       (setup +4.0 ps, hold +1.0 ps) and signs off both levels, and release
       run rel5 repeats it.
   * - 15
     - The stage-margin rule contradicted itself across the ECO after
       routing, and the path figure measured cell swaps. In the partition
       the global route read +0.6 ps, the routed layout before the ECO
       -48.8 ps and after the Vt ECO +30.0 ps (run r14). A margin that covers
       the 49 ps shift puts the reading 79 ps below the signed-off WNS, and
       the ECO's 421 swaps move the worst path by 79 ps (8.6%).
     - serious
     - The margins are derived, and the path delay measured, on the routed
       database before the ECO. The ECO may gain at most about 50 ps of setup
       WNS. If it needs more, the margins are raised and the run restarts
       from the tree.
     - the RC script's path figure and the stage-margin script on the release
       run, and the ECO log's figures before and after
     - Run on release run rel1 (``make checks``). The path figure fails at
       both levels (15 and 253 of the 1,000 paths beyond 5%). Global route
       reads 64.7 ps (partition, 65 ps margin) and 57.0 ps (top, 40 ps
       margin) below sign-off. The top's Vt ECO took -93.8 ps before it to
       -60.2 ps, a gain of 33.6 ps; the partition's had nothing to do. The
       partition's margin is 40 ps since, derived from rel1 (flow set-up
       note). In run rel3, with the partition at 50 ps, the tree and global
       route read 36.4 and 39.3 ps below sign-off's +5.6 ps and the
       partition's check passes; its Vt ECO gained 7.5 ps (-1.9 to
       +5.6 ps). The top's global route read 63.6 ps below sign-off, on port
       paths that its hold repair had slowed, and its ECO gained nothing
       there. The path figure fails at both levels (9 and 245 paths,
       medians -1.9% and -0.4%; runs/rel3_run.rst). In run rel4 the top's
       ECO took setup from -18.4 to +5.1 ps and hold from -5.6 to +5.5 ps
       with a full round after its Vt round. The setup gain of 23.5 ps
       lies within the 50 ps that the rule allows, but the top's global
       route still read 90.8 ps below sign-off (runs/rel4_run.rst), and
       release run rel5 repeats these figures. A setup round after the hold
       round at global route brought the top's global route to 17.1 ps
       below sign-off's +5.7 ps in trial t34 (runs/t34_grt_setup.rst).
   * - 16
     - A west strip of 20 um would leave no row beside the SRAM column. The
       column's east edge lies at 18.9 um from the core edge and rows stop
       1 um from SRAMs and partitions, so only a 1.1 um slot would remain
       along 132 um, and 482 SRAM pins and the strip's wires to the spine
       would cross the column on M5 and M7, where run r13 already had most of
       its routing violations.
     - serious
     - The strip keeps its rows. The width comes out of the column gap, which
       carries only the supply and shrinks to about 2 um with placement
       blocked in it.
     - global-route congestion of the new top outline, and detailed-route
       violations by region
     - Trial t15 on the new outline: no overflow at global route, the
       strip's rows at 59.1% at global route (52.7% in run r14). After five
       detailed-route iterations 28 of 37 violations lay in the spine's west
       half and 9 in the strip's rows; after twelve, 3 were left, all M2
       spacing at the edges of an SRAM and of ``u_part2``.
   * - 17
     - The partition's die goal leaves almost no room to grow. 26,700 um2 is
       27 um2 more than the die of run r12, about 75 scan cells.
     - minor
     - Not changed. The partition already meets the goal, and cells added in
       closure raise the utilization a little above 48% rather than the die.
       The utilization script holds the target within its tolerance.
     - ``die_area_um2`` goal and the utilization script
     - The utilization script passed run r14's final partition at 48.0% and
       release run rel1's at 47.8%. Run rel2's larger synthesis grew the die
       to 26,807 um2 and failed the goal; the floorplan caps the die at the
       goal since, and the partitions of runs rel3, rel4 and rel5 passed at
       26,672 um2 with 48.1%.
   * - 18
     - The ``cells`` ceilings are three times the planned size. Sign-off
       allows 1.5 times ``cells``, that is 171,000 and 69,000 cells against
       57,009 and 22,591, so a 256x64 SRAM synthesized from its behavioural
       model (about 33,000 cells) would pass.
     - minor
     - The ceiling stays at twice the planned size, because synthesis
       settings alone move the count by half. The floorplan check catches a
       missing SRAM, since it counts the partition's two SRAMs and the top's
       four.
     - the floorplan check on a top database without one of its SRAMs
     - The check failed trial t15's placed top with the mode map deleted
       (three SRAMs found) and passed the whole one.

Review of the closure changes after release 1.1
-----------------------------------------------

Two changes proposed against the RC path figure and the top's stage margin
were read in the same way before any run, one of them a routing rule that
spends the spine's tracks.

.. list-table:: Findings on the closure changes
   :header-rows: 1
   :widths: 4 34 8 26 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 19
     - A spacing rule with one free track beside each long bus of the spine
       takes two tracks a net. The spine between the partition rows is
       11.9 um high with 740 horizontal tracks on M2, M4 and M6, and 400 to
       450 horizontal wires cross it, 250 to 326 of them spine buses, so the
       rule asks for up to 778 tracks at the spine's west end. The
       global-route estimate does not read the rule either, so the buses
       would move from 6.4% above the table to about 23% below it.
     - serious
     - The rule is not taken. The spine's buses stay at the default rule,
       and the RC path figure stays open with its breakdown.
     - a global route of the top's tree database with and without the rule
     - Trial t37 on run rel6's tree: without the rule, no overflow; with it,
       the router stops on its first pass (GRT-0228 at the spine's west end,
       6,659 congested edges).
   * - 20
     - The top's tree had no setup round after its hold round. In run rel6
       the hold round took the fill bus paths into ``u_part1`` and
       ``u_part3`` from +47.1 to -24.0 ps, about 70 ps below sign-off, where
       the stage-margin rule allows 50.
     - serious
     - A setup round with the delay cells barred follows the hold round at
       the top's tree (``IMS_CTS_SETUP_ROUND``), as at global route since
       trial t34. The partition's flow is unchanged.
     - the stage-margin script on the next ``make signoff``
     - Trial t39 on rel6's tree database: setup +40.0 ps and hold +9.2 ps
       after the round (21 Vt swaps, one buffer removed, no cell moved). Not
       yet run in a flow.
