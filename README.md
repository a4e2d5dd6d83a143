# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at GDS, run t17 (not a release): the four partitions in grey, the SRAM column and logic of the west strip, the spine between the partition rows and the 2 um column gap](runs/t17_top_final.png)

## Status

The design is **not signed off**. The last complete `make signoff` from a
clean checkout is the release run r12 (branch `release-r12`, commit
82ba719, RTL 1eeeb8a). Since then the closure pass r14 and the trials and
runs t15 to t18 below changed the top's outline, clock tree and supply grid,
the flow's RC table and stage margins, the partition's tree hooks and two
registers of the RTL (commits f606b20 to the commit of this README). None of
these changes has been through a release yet. Figures name their run.

- **Release run r12** (`signoff run` at both levels in both modes, then the
  project's scripts): partition SIGNOFF FAIL with 24 checks passed, open
  `electrical` (24 slew pins) and `clocks` (44 clock pins over 60 ps at TT);
  top SIGNOFF FAIL with 18 checks passed, open `slack`, `electrical`,
  `clocks`, `routing`, `lvs`, `drc`, `ir` and `levels`; flat timing, RC
  correlation and stage margins failed. See runs/r12_release.rst.
- **Closure pass r14:** the partition routed to 0 violations and its
  `signoff run` ended SIGNOFF OPEN with 24 checks passed, 9 slew pins and 1
  clock pin left. See runs/r14_closure_pass.rst.
- **Trial t15, the top at 52%** (commit f606b20, r14 flow otherwise): die
  415.53 x 290.79 um (120,832 um2, goal 121,000), no overflow at global
  route, 3 detailed-route violations after twelve iterations (M2 spacing at
  the edges of an SRAM and of `u_part2`). Its `signoff run` on run r14's
  partition: `lvs` now finds no short, `ir` VDD 2.87% (r12: 36.9%; the 0.5 um
  grid halo works) and VSS 2.67%, both at the mode map SRAM (2.86% and 2.81%
  in run t17 with denser M5 straps there, since taken out); `clocks` port-register
  skew 132.5 ps with the old tree. See runs/t15_top_outline.rst.
- **Run t17** with the per-layer RC table generated from the kit's
  extraction rules, the derived stage margins, the partition's tree hooks
  and the designed top tree: the partition read +56.0 ps after the tree and
  +26.6 ps at global route (r14: +23.4 and -7.1) and was not routed. The top
  was routed to 3 violations and went through the ECO and final stage; its
  layout checks in `signoff run`: `clocks` passes (port registers within
  42.0 ps of the mean, clock-pin slew at most 39.3 ps), no short in `lvs`,
  setup -80.1 ps on 5 endpoints (the reset path, fixed in t18), hold
  -80.4 ps at FF into the fill bus (fixed at global route in t19), 18 slew
  pins, IR 2.86% and 2.81% at the mode map SRAM, `drc` clean of kit rules,
  `goals` met (die 120,830 um2). SIGNOFF FAIL with 20 checks passed. See
  runs/t17_integration.rst.
- **Run t18, the top** with the partitions' reset register (commit
  cfacff7): -74.0 ps at global route (`u_sched.queue_full`, behind a hold
  cell and 119 ps of clock skew), hold -5.7 ps, port registers within
  33.4 ps of the mean at SS and 20.5 ps at FF, no overflow.

## Targets and results

Figures from the release run r12 unless the source names a later run. Runs
t15 and t17 were built from synthesis in trial clones on run r14's final
partition views and checked by `signoff run` there; they are not releases.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, partition, extracted | 946.9 ps, WNS at least 0 | setup +30.2 ps after the Vt ECO (-48.1 ps before it), every setup and hold item passes | r12, `signoff run` |
| main clock at SS, top, extracted | 946.9 ps | -158.2 ps (r12); -80.1 ps on 5 endpoints from the reset synchronizer into the partitions (t17), a path that the partitions' reset register (commit cfacff7) takes out: -71.5 ps at global route in trial t19, into `u_sched.queue_full` | r12, t17 `signoff run`; t19 global route |
| hold, both modes and corners | at least 0 | partition +5.7 ps (r12); top -80.4 ps at FF into `fill_data_s` (t17), +2.7 ps at global route with the fill bus on the designed branch (t19) | r12, t17 `signoff run`; t19 |
| flat timing across the levels | as above | setup -209.2 ps, hold -45.4 ps at FF | r12, `make checks` |
| port-register skew | at most 47.3 ps from the mean arrival | partition 36.4 ps (r14); top 140.3 ps (r12), 132.5 ps with the builder's tree on the new outline (t15), 42.0 ps with the designed tree (t17, `clocks` passes with clock-pin slew at most 39.3 ps), 37.7 ps at global route in trial t19 | r12, r14, t15, t17 `signoff run`; t19 |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0, with both RTL changes after the freeze | `signoff run --only bench` at commit cfacff7 |
| bench | every run ends in BENCH PASS | 15 of 15 items pass at the top (11 design runs and 4 reset runs) | `signoff run --only bench` at commit cfacff7 |
| coverage | 90% of lines and branches | 99.8% / 99.8% at both levels | runs/v02_coverage.rst; `coverage` passes in t15 |
| mutants | 26 of 30 and 14 of 20 | top 28 and 18; partition 29 and 17 | runs/v01_mutants.rst (trial v03b); `mutants` passes in t15 |
| cells a partition | 57,000 planned, at most 114,000 | 57,009 after synthesis, 66,319 routed | r12 |
| cells in the top | 23,000 planned, at most 46,000 | 22,591 after synthesis, 30,207 routed | r12, t17 |
| die area | at most 26,700 um2 a partition, 121,000 um2 top | 26,672 um2; 120,832 um2 | r14; t15 |
| SLVT share | at most 35% a level | 14.7% partition (r12); 6.1% top (t17) | `make checks`, `scripts/check_slvt.tcl` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top, within 3 points | 48.0% partition (r14); top 51.2% (t15), 52.8% (t17) | `scripts/check_utilization.tcl` |
| channels | at most 12 um | spine 11.87 um, column gap 1.94 um | t15, t17 |
| routing | no open or short, DRC clean | partition 0 violations (r12, r14); top 3 M2 spacing violations at the edges of an SRAM and of a partition after twelve iterations, no short in `lvs` | t15, t17 `signoff run` |
| static IR drop | 3% a rail (0.5% in a partition, 2.5% in the top) | partition passes (r12); top VDD 2.87%, VSS 2.67% (t15), 2.86% and 2.81% (t17), both at the mode map SRAM (r12: VDD 36.9% on a spine rail) | t15, t17 `signoff run` |
| power | no target; a sign-off figure | top 155.58 mW; partition 30.87 mW | r12, `signoff run` |
| RC correlation | 5% on every layer and on the 1,000 worst paths | top on t17: M4 +5.6%, M5 +6.0%, 261 paths beyond 5%; partition on r14 re-timed: 19 paths beyond 5% | `make check-rc-ims` on t17; flow set-up note |
| stage margins | reading at or below sign-off, at most 50 ps below | top shifts +38.4 ps (tree) and +5.1 ps (global route) on t17, from which the 40 ps margin is derived; not yet checked on a signed-off run | flow set-up note |

## Closed and open

Closed:

- **RTL freeze** at commit 83bbd59 (the same RTL as c60ba95), declared in the
  specification: from here on an RTL change needs a reason from a report, a
  review finding or a failing test. Three changes since, each with its
  reason in the specification: the partition's assertions wait for a first
  reset (1eeeb8a), the MPM unit's neighbour-mode wire register (49cfe73) and
  the partitions' reset register (cfacff7).
- Specification, interface, schedule, floorplan, integration notes and the
  design review in `doc/`.
- Reference model with its own tests; every CU list word of every test case is
  checked bit for bit against it.
- The whole RTL at full size, LANES 8, and the self-checking testbench with
  eleven runs, passing at both levels; coverage and mutants pass at both
  levels and run in CI.
- The flow to GDS by stage, with our own hooks: scan swap and stitching by
  location with a port buffer on each scan output, SRAM clock pins on the
  register tree and partitions balanced by their views' insertion delay,
  clock nets without the tree's rule before global routing, an M6 keep-out
  in the partition outside its SRAM region with an abstract that leaves the
  rest of M6 to the top, a scripted ECO stage (full repair, or Vt swaps
  alone), hand-off views one corner a session. Stages rerun when their inputs'
  content changes.
- The partition routed with 0 detailed-route violations and 0 antenna
  violations, to GDS (r08, r10); the whole `signoff run` run on it (r08).
- Both levels globally routed with no overflow; the top detail routed (r11).
- **Release run r12:** one `make signoff` from a clean checkout (resumed once
  after the GDS-merge race, fixed at 82ba719) reached GDS at both levels and
  ran every check of `signoff run` at both levels in both modes and the
  project's own checks; every miss stands in `signoff/pending` with its
  figure.
- The project's own sign-off scripts: scan shift through every chain and the
  four-state reset simulation (`scripts/scan_shift.sh`, `scripts/reset_sim.sh`,
  Icarus), flat timing, utilization and channels, SLVT share, RC against
  extraction and stage margins (`make checks`), each seen to fail on a bad
  input.

Built in this pass and not yet through a release:

- The top at 52% (die 120,832 um2 against the goal of 121,000), routed to 3
  violations with no short, and its supply grid with the 0.5 um halo (VDD
  from 36.9% to 2.87%), trial t15.
- The designed top clock tree (port-register branch, fill bus registers,
  padded clock gates), the per-layer RC table generated from the kit's
  extraction rules, the derived stage margins, the partition's tree hooks,
  and `make handoff` with the flow set-up folder.

Open (each with its figure in `signoff/pending`):

- **No release since r12.** The changes of runs t15 to t19 have not been
  through one `make signoff` from a clean checkout.
- **Top timing:** after the reset register (commit cfacff7) the worst setup
  path at global route is `flight_rd[0]` into `u_sched.queue_full`, -71.5 ps
  in trial t19, launched 119 ps after its capture clock and through a hold
  cell that the tree stage's hold repair put on a shared segment; hold in the
  shift mode reads -15.0 ps at FF into `u_ingest.fill_data` (t19). Flat
  timing was last run on r12.
- **Top clock tree:** sign-off's `clocks` passed on run t17 (port registers
  within 42.0 ps of the mean, clock-pin slew at most 39.3 ps); the fill bus
  registers joined the branch after it (trial t19, not yet signed off).
  About 250 ps of the strip's clock path is unshared with the spine, against
  about 100 ps in the plan.
- **Top slew:** 18 pins over 0.32 ns at SS in run t17 (r12: 152).
- **Top routing:** 3 M2 spacing violations at SRAM edges and 1 M3 corner
  spacing in the spine (t17); the kit deck `drc` finds nothing beyond the
  rules that stock blocks break (t17).
- **Top supply:** VDD 2.86% and VSS 2.81% at the mode map SRAM (t17), over
  which only one M6 strap of each net and two V6 cuts lead up; denser M5
  straps there changed nothing and were taken out, and denser M6 straps
  stopped pdngen (PDN-0179) in a scratch trial.
- **Partition:** its slew and clock-pin fixes (trials t16a, t16b) and the
  generated RC table and margins (run t17, +26.6 ps at global route) have not
  been routed and signed off.
- **RC correlation:** the table's dense shares were set on runs r14 and r12;
  on run t17 M4 and M5 read +5.6% and +6.0% and 261 of 1,000 paths lie
  beyond 5%.
- **Stage margins:** the top's margin is now 40 ps from run t17, not yet
  checked on a signed-off run; the partition's 65 ps was derived from run
  r14.
- **Tests:** of the mutants that survive, only partition mutant 103 got a
  catching test; the others are argued unobservable at the ports
  (runs/v01_mutants.rst). The check of the `reset_cross` run has not been
  seen to fail on a bad input. Neither model of the hand-off times `scan_en`.

## Use

The test command, which CI runs:

    scripts/ci.sh

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
at both levels, the model's own tests, the partition flow through
placement with its constraint and supply checks, `signoff run --early`
at both levels and the floorplan check.

Other targets:

| command | what it does |
| --- | --- |
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run |
| `scripts/partcheck.sh all` | runs each partition alone against the reference model |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/make_cases.py --check` | regenerates the test cases and compares them |
| `make ims_part-final`, `make ims-final` | the flow of each level to GDS (stages: synth, floorplan, place, cts, route, eco, final, handoff) |
| `make signoff` | both levels from a clean checkout, `signoff run` at both levels (the partition's beside the top's flow), then `make checks`, the reset simulation and the scan shift |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty in func and shift at SS, TT and FF, netlist, SPEF, SDC of each mode) and the flow set-up, collected in `build/handoff` |
| `make checks` | the project's own scripts on the final layouts |
| `make early` | `signoff run --early` at both levels |
| `make check-floorplan` | the floorplan and scan check on the placed levels |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, Verilator 5, Python 3 with NumPy. Build output goes to
`build/`, which may be a link to a cache folder.

## Documents

`doc/index.rst` lists the specification, the schedule and budgets, the
interface, the floorplan, the flow set-up, the integration notes and the
design review.
`runs/` holds the run table and the records of the runs that decided
something.
