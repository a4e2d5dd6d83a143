Floorplan and physical flow
===========================

The search unit is built in two levels on ASAP7 with OpenROAD-flow-scripts.
The partition ``ims_part`` is hardened once and placed four times in the top
``ims`` as a macro, with the south row as drawn (R0) and the north row mirrored
(MX). Both levels run the stock flow stages with our own hooks for the
floorplan, the supply grid, the scan swap and the repair after the clock tree.
Timing closes at the slow corner (SS, 0.63 V, 100 C) at 946.9 ps.

Partition
---------

The partition is a rectangle near 1.41:1. Its two ``fakeram_256x128``
stand at the west end, flush with the south and west edges of the core, pin
edge to pin edge around a channel of 10 um. The outer one is mirrored (MY), so
both pin columns face the channel, where their drivers and the hold buffers of
their inputs sit. The datapath routes over the outer SRAM on M5 and M6, which
the SRAMs leave free (they block M1 to M4).

Every signal pin is on the north edge on M5, spread from its west end over the
whole edge at a whole number of tracks (four at least; the 244 pins of a
191.65 um core come 16 tracks, 0.768 um, apart). Until run r11 they were packed
four tracks apart into the edge's west 49 um, and the top's buses and
distribution logic crowded into the spine's west end, where the top's detailed
route left 6,438 violations. They are grouped by interface, each bus from bit 0:

.. list-table:: Partition pin order, west to east
   :header-rows: 1

   * - group
     - ports
   * - clock and reset
     - ``clk``, ``rst_n``, ``part_id``
   * - fill bus
     - ``fill_valid``, ``fill_ref``, ``fill_bank``, ``fill_addr``, ``fill_data``
   * - dispatch
     - ``cu_*``
   * - MPM list
     - ``mpm_valid``, ``mpm_modes``
   * - rank return
     - ``rank_*``, ``stat_far_wait``
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``

Rows stop 2 um short of each SRAM (``MACRO_ROWS_HALO_X/Y``), which is the
keep-out around them. Taps stand every 25 um in each row, as the platform's
tap script places them.

Top
---

The top is a landscape rectangle near 1.5:1. A strip along the west edge
holds the west-edge pins, the four top SRAMs in one column (the two
``fakeram_256x64`` banks of the reconstructed row, the edge store and the
``fakeram7_64x28`` mode map), ingest, the reconstructed row and edge-store
logic, the ring and the list FIFO. East of it the partitions stand in two rows:

.. list-table:: Partition places
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_part0``
     - south-west
     - R0
   * - ``u_part1``
     - south-east
     - R0
   * - ``u_part2``
     - north-west
     - MX
   * - ``u_part3``
     - north-east
     - MX

So every partition's pin edge faces the spine between the rows, with its pins
along the whole edge. The spine is 12 um wide. The gap between the columns
carries only the supply, so it is as narrow as the partitions' placement grid
allows (about 2 um), with placement blocked in it outside the spine.
The spine carries the fill bus (about 140 wires), dispatch (about 50) and the
four rank returns (about 35 each), and holds the distribution logic, dispatch,
the fill pipeline and the merge along the pin edges. The SRAM column
is centred on the spine, mirrored so that its pins face east, 2.16 um from the
core's west edge to leave room for the pin escapes behind it.

The west-edge pins run north to south: luma, ``clk`` and ``rst_n``, recon,
list, each bus from bit 0, spread evenly on M4. The ring and scan pins stand on
the south edge under the strip, on M5. Rows stop 1 um short of every
partition and SRAM.

Clocks and modes
----------------

Both levels have two modes, each with its own SDC, all in ps and fF.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - port budgets
   * - func
     - ``clk`` 946.9 ps, ``ring_clk`` 10 ns
     - 0
     - the customer's, below
   * - shift
     - every clock 10 ns
     - 1
     - 4 ns against the port's clock

Uncertainty is 28 ps for setup and 8 ps for hold, and derates are 5% early
and late on cells and nets. The fakeram views are typical only and take 10% on
their cells. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF. Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival``), so the flow reads the SDC again once the tree is built.

.. list-table:: Top port budgets in func, against ``clk``
   :header-rows: 1

   * - ports
     - outside delay (ps)
   * - ``luma_*`` inputs, ``list_ready``, ``scan_en``, ``scan_in``
     - 426
   * - ``recon_*`` inputs
     - 379
   * - every functional output and ``scan_out``
     - 473
   * - ring ports, against ``ring_clk``
     - 4000

The exceptions are few. Each reset is asynchronous at its pin and enters a
two-flop synchronizer, so it is bounded by one period of its clock with
``set_max_delay -ignore_clock_latency`` and has no hold check. The settings and
status handshakes between ``clk`` and ``ring_clk`` are bounded the same way,
by one ``clk`` period in func and one shift period in shift. The flow leaves
``scan_en`` free in its SDC, so that the shift paths get their hold repair;
sign-off holds it by case analysis in each mode.

Partition port budgets
----------------------

Every partition port is registered at both ends, and the top registers each
one in the spine beside its pin cluster. The longest wire from a spine
register to a partition pin is the length of the cluster plus the width of the
spine, about 60 um, which takes two ``BUFx4`` stages. At SS in LVT, timed with
OpenSTA from the kit's Liberty with 40 um of wire on each stage:

.. list-table:: Top side of a partition port at SS
   :header-rows: 1

   * - item
     - input (ps)
     - output (ps)
   * - ``SDFHx2`` clock to QN, 7.5 fF
     - 81
     -
   * - two ``BUFx4`` stages with their wire
     - 89
     - 89
   * - ``SDFHx1`` setup
     -
     - 36
   * - register skew to the partition's mean arrival
     - 30
     - 30
   * - placement and detour margin
     - 100
     - 145
   * - outside delay in the partition's SDC
     - 300
     - 300

The skew allowance is sign-off's limit for registers on port paths with
macros on ASAP7 (30 ps). The partition keeps 946.9 - 28 - 300 = 619 ps for
its own side of every port, where it needs a buffer and a setup time, so
the margin sits on both sides. The hold budget is 0 ps outside, so the
partition repairs hold as if the top's register sat at its pin. The entries
are in the partition's own configuration (``[[timing.port]]``). In the
first placed top, with the partition's views, every path into a partition
kept at least 234 ps of slack, so the top's side of the budget holds.

Layers
------

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - clock
     - pins
     - supply
   * - ``ims_part``
     - M2 to M6
     - M4 to M6
     - M5, north edge
     - M1, M2 rails, M5 and M6 straps, pins on M6
   * - ``ims``
     - M2 to M7
     - M4 to M7
     - M4 west, M5 south
     - M1 to M7 as below, M8 and M9 straps, pins on M9

Before routing, wires are estimated from the per-layer RC table that the
flow set-up derives from the kit's extraction rules for each level, with the
mean of M2 to M5 for signals and M5 for clocks. The flow set-up note gives
the table's rule and its correlation with the extraction.

Power
-----

In the partition the rails on M1 and M2 meet M5 straps at 2.16 um and M6 straps
at 4.32 um, and the M6 straps are the partition's supply pins. The M5 straps
run over the SRAMs and land on their M4 supply strips. The budget for static
drop inside a partition is 0.5%, with 4 mW in each ``fakeram_256x128``.

The top adds M7 straps (0.544 um at 10.8 um) that cross the partitions and
join their M6 pins, and M8 and M9 straps (1.6 um at 21.6 um) from the M9 supply
pins. Vias from M6 to M7 have a cut pitch of 0.078 um and from M8 to M9 of
0.114 um, since pdngen's default arrays break the via spacing rules there.
The platform gives M8 and M9 no resistance, so the set-up takes it from the
extraction rules. The top's budget is 2.5%, with 3 mW in each
``fakeram_256x64`` and 1 mW in the mode map.

Sizes
-----

Each core is first sized from its scan netlist, that is the synthesized
netlist with every flop counted as its scan twin, grown by 15% for repair and
the clock tree. Utilization counts cells, taps and SRAMs over the core. At the
top the partitions' footprints are left out of the core and the channels are
kept in. The targets are 48% in a partition and 52% in the top, and the
utilization script holds each final layout to its target within 3 points, so
that a die that is too large fails as well as one that is too full. Cells
added in closure raise the utilization a little above the target rather than
the die.

The partition's core follows from its cell area at 1.41:1. At RTL freeze its
cells, taps and SRAMs fill 47.9% of a 25,961 um2 core (run r12), and its die
of 193.32 x 137.97 um (26,672 um2) meets the goal of 26,700 um2, so its
outline stays.

The top's height is two partitions and the spine. Its width is the strip, two
partitions and the column gap, plus 0.5 um for the partitions' snap to the
routing grid. With a 25 um strip and a 12 um gap the top's own cells, taps
and SRAMs (6,463 um2) filled 40.7% of the core less the partitions (run r12),
and the die was 124,113 um2. The outline at the target follows from the goal
of 121,000 um2:

.. list-table:: Top width at the goal
   :header-rows: 1

   * - item
     - um
   * - die height (two partitions, the spine, grid slack and margins)
     - 290.79
   * - die width at 121,000 um2
     - 416.11
   * - less the core margins and two partitions (2 x 193.32)
     - 27.31
   * - less grid slack, for the strip and the column gap together
     - 26.81

The strip keeps rows beside its SRAM column, whose east edge lies at
19.96 um, because the SRAMs' pins and the wires from the strip's north and
south ends to the spine need them. With the strip at 24 um and 1 um halos,
3.5 um of rows remain beside the column. The column gap carries only the
supply, so it takes what is left, 2.16 um, which the partitions' snap to
0.432 um leaves at 1.94 um, with placement blocked in it outside the spine.
The spine keeps its 12 um for the buses.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - run r12
     - from run t15
   * - strip (um)
     - 25.00
     - 24.03
   * - column gap (um)
     - 11.88
     - 1.94
   * - core (um)
     - 424.66 x 288.63
     - 413.37 x 288.63
   * - die (um)
     - 426.82 x 290.79
     - 415.53 x 290.79
   * - die area (um2)
     - 124,113
     - 120,832
   * - ratio
     - 1.47:1
     - 1.43:1
   * - free core, partitions left out (um2)
     - 15,879
     - 12,621
   * - run r12's own cells, taps and SRAMs over it
     - 40.7%
     - 51.2%

Flow
----

``make setup`` runs ``flow/setup/generate.py``, which reads the installed
platform and writes into ``build/setup``:

* the dont-use list: the platform's own (``*x1p*``, ``*xp*``, ``SDF*``,
  ``ICG*``) and the flops without a scan twin (``DFFHQx4``, ``DFFLQx4``,
  ``DFFASRHQNx1``), each pattern checked against the Liberty files,
* the clock buffers (``BUFx4``, ``BUFx8``, ``BUFx12`` of the first Vt),
* the delay cells ``HB1xp67`` to ``HB4xp67``, freed for hold repair only,
* each plain flop's scan twin, with the pins checked in the Liberty files,
* the layer limits of each level,
* the per-layer RC table of each level from ``rcx_patterns.rules``, and the
  wire estimates,
* the stage margins of each level (setup 65 ps in the partition and 105 ps
  in the top), derived in the flow set-up note.

The Makefile wraps ORFS per level and stage (``ims_part-synth``,
``-floorplan``, ``-place``, ``-cts``, ``-route``, ``-eco``, ``-final``,
``-handoff``, and the same for ``ims``). Each stage saves its database under
``build/LEVEL`` and runs again when the content of its inputs or of our hooks
changes, not their dates, so a checkout laid anew over an old build reruns
nothing. Synthesis bars the scan flops; later stages may resize them. The
top is built against the partition's hand-off views, or against the views
that ``PART_VIEWS_DIR`` names.

Plain flops are swapped for their scan twins at the floorplan
(``flow/common/scan_swap.tcl``), so that placement and timing see scan flops.
``DFFHQNx1`` becomes ``SDFHx1`` and so on. Their QN is the inverse of D, as
before, and the inverse of SI in shift, so a stitched chain inverts at every
stage. Until the chains are stitched, each SI is tied to its own QN.

Scan chains
-----------

After global placement ``flow/common/scan_stitch.tcl`` stitches the chains by
location. Each chain holds the flops of one clock only, traced from the
clock pin back through clock gates and buffers to the port. The flops of a
clock are cut into as many strips by x as the clock has chains, of equal
count, and each strip is walked in a serpentine of bands by y from the south
edge, where the scan pins are. The band height is the square root of three
times the core area per flop, which makes the wire across the bands about
equal to the wire along them. A chain never ends on a synchronizer's first
stage. The list of chains with their lengths is written to
``3_scan_chains.txt`` in the level's reports.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``ims_part``
     - ``scan_in[1:0]`` to ``scan_out[1:0]``
     - ``clk``
   * - ``ims``
     - 0 to 7 through the partitions (two each, ``u_part0`` first), 8 to 10
       through the top's flops
     - ``clk``
   * - ``ims``
     - 11
     - ``ring_clk``

Clock tree
----------

The tree builder would put every macro on a tree of its own and balance it
coarsely against the registers. Before the tree is built,
``flow/common/pre_cts.tcl`` takes each macro's clock pin off its net, and after
it ``flow/common/macro_clocks.tcl`` hangs each SRAM on the leaf net whose
registers lie nearest its clock pin, so the SRAM is clocked with the
registers around it. At the top the partitions stay on the tree, which
balances their clock pins against the registers with the insertion delay of
their views. Clock wires are estimated with M5's RC and routed from M4 up.
After the tree, ``flow/common/clock_leaves.tcl`` splits the registers of each
tree net (a leaf, or a branch that also drives the tree's buffers) whose clock
pins span more than ``IMS_CLOCK_LEAF_SPAN`` um behind buffers of their own,
and, where ``IMS_CLOCK_LEAF_REACH`` is set (the top), gives registers whose
driver lies farther than that from them a buffer beside them. Then
``flow/common/post_cts.tcl`` reads the SDC again, so that the port budgets
count from the tree's mean arrival, and repairs setup and then hold. Where
``IMS_CTS_SLEW_MARGIN`` is set (the partition), it then repairs slew with that
margin on the wires of a trial global route, which is dropped again, because
the extraction reads long nets up to 1.4 times slower than the global route
(run r14). The partition's timing repair clones no gates, since cloning hung
more sinks on a driver already at its slew limit. Before
global routing ``flow/common/pre_global_route.tcl`` takes the tree's
non-default rule off the clock nets, since the global router stops with it
(GRT-0228) on the partition.

Top clock tree
--------------

Sign-off holds each register on a top port path within 47.3 ps of the mean
clock arrival of all the top's ``clk`` registers. The tree builder's slew
repair after balancing left the strip's port registers up to 140 ps late
(run r12), so at the top ``flow/ims/clock_tree.tcl`` runs after the builder
and before ``flow/common/post_cts.tcl``, as a sequence of steps:

#. The port registers are found by a timing query (327 registers; the
   partitions and ``scan_en``, which reaches every register, are left out)
   and taken off the builder's leaves. Tree buffers left without a load are
   removed.
#. Leaves (BUFx8, at most 12 registers within 20 um), zones (BUFx12) and a
   root (BUFx12) at the corner where the strip meets the spine are built, and
   early zones are padded with BUFx4 towards the latest.
#. The branch is tapped from the latest net on the spine registers' path
   from which it can still end at the mean arrival, through a feed buffer
   beside the tap's driver (without it the tap's wire slowed the register
   tree by 25 ps against the partitions, trial ct1), and padded to the mean
   at SS and at FF.
#. The registers that ``IMS_BRANCH_REGISTERS`` names (the fill bus,
   ``fill_data_s``) join the branch too. On the builder's leaf in the strip,
   behind two long-wire buffers from a spine buffer, they were clocked 46 ps
   after the mean at FF, and hold into them missed by 79.1 ps (run t17).
#. The clock gates of the reference distributor, which the builder puts on
   the partitions' trunk, are padded one BUFx4 at a time while each pad
   brings their registers closer to the mean at both SS and FF.
#. A partition clock pin whose inbound setup fails may take one delay
   buffer, where the outbound hold at FF stays at 0 or above.

The builder keeps the trunk to the four partition clock pins, which it
balances with the insertion delay of their views, and the spine's registers.
On the 52% outline, at global route, the branch took the worst port register
from 121.5 to 28.8 ps off the mean at SS and from 111.8 to 13.1 ps at FF, and
setup from -79.8 to -56.4 ps (trials ct0 and ct3). The branch's own delay is
about 200 ps, so the tap lies just after the register tree's delay chain, and
about 250 ps of the strip's clock path is not shared with the spine, against
about 100 ps in the plan.

ECO
---

``flow/common/eco.tcl`` runs on the router's database (kept as
``5_route_flow.odb``) with parasitics from OpenRCX. Where setup, hold, slew or
capacitance fail it repairs them, legalizes, removes the wires of every net
whose pins changed or moved, and routes those again. Its result is the
``5_route.odb`` from which ORFS makes the final layout. ``eco.log`` gives the
figures before and after. ``ECO_REPAIR`` (``ims_part_ECO_REPAIR`` and
``ims_ECO_REPAIR`` for one level) chooses the repair: ``vt`` swaps cells for
faster Vt flavours of the same footprint, for setup and for the drivers of
pins over their slew limit, with no new routing (``flow/common/eco_swap.tcl``
makes the swaps in a session of its own); ``1`` repairs in full and routes
the change again, rerouting the nets of any pin that the detailed router
finds no access to, five rounds at most; ``hold`` is such a round for hold
alone, where hold reads below the ECO's hold margin, and sizes no cell;
``vt 1`` and ``vt hold`` make the swaps and then that round on the swapped
database, each round after the first on the last round's database with an
extraction of its own; ``0`` only measures and passes the router's database
on. A repair round also routes again the signal nets that the last
violation report names (the detailed router's, or the last repair round's).
A round's closing reading is an estimate: the timer keeps the extraction
read before for the nets that stayed and has no wire on the nets that the
round changed (runs/t41_port_repeaters.rst). The partition takes
``vt hold``: the full round's stronger drivers left routing violations there
(runs/r14), and hold under extraction read -2.3 ps before the ECO in run
rel6, which the Vt round cannot mend. The top takes ``vt 1 1``: after its Vt
round rel3's top missed setup on port paths through hold cells that only the
full round may resize, missed hold by 3.6 ps, and kept one route violation
(runs/rel3_run.rst); and after one full round rel9's top missed setup by
0.26 ps on a path through the hold cells that the round had added, while
the round's closing reading was +1.2 ps. The second full round reads a fresh
extraction (runs/t42_eco_round.rst).

Hand-off
--------

``make LEVEL-handoff`` writes into ``build/LEVEL/handoff`` the LEF, Liberty at
the slow, typical and fast corners (each in a session of its own, from the
final SPEF and without the port driver, which ``write_timing_model`` would
count into every arc), for the func and the shift mode, each mode's SDC, and
the final netlist, SPEF and GDS. ``make handoff`` builds both levels and
collects their views and the flow set-up in ``build/handoff``, and
``make signoff`` does the same after its checks.

``make ci-flow`` runs the partition through global placement and then
``scripts/flow_check.tcl``, which fails on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not fixed inside the core or
overlaps another, and a supply pin off its net. ``make check-floorplan`` holds
both placed databases to this note: utilization, keep-outs, macro places and
orientations, pin sides and order, routing and supply layers, and every flop a
scan flop. ``make early`` runs sign-off's early checks at both levels.
