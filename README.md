# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at GDS, release run r12: the four partitions in grey, the SRAMs and logic of the west strip, the spine between the partition rows and the column gap](runs/r12_top_final.png)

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
  grid halo works) and VSS 2.67%, both at the mode map SRAM, whose denser
  M5 straps (commit e60823d) came after t15's grid; `clocks` port-register
  skew 132.5 ps with the old tree. See runs/t15_top_outline.rst.
- **Run t17, both levels to global route** with the per-layer RC table
  generated from the kit's extraction rules, the derived stage margins, the
  partition's tree hooks and the designed top tree: partition setup +56.0 ps
  after the tree and +26.6 ps at global route (r14: +23.4 and -7.1), no
  overflow; top -84.3 ps at global route from the reset synchronizer into
  the partitions, with the port registers within 51.1 ps of the mean at SS.
  See runs/t17_integration.rst.
- **Run t18, the top** with the partitions' reset register (commit
  cfacff7): -74.0 ps at global route (`u_sched.queue_full`, behind a hold
  cell and 119 ps of clock skew), hold -5.7 ps, port registers within
  33.4 ps of the mean at SS and 20.5 ps at FF, no overflow.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, extracted | 946.9 ps, WNS at least 0 | ims_part met: every setup and hold item at SS, TT and FF in both modes passes, setup +30.2 ps (after the Vt ECO; -48.1 ps before it) | r12, `signoff run` |
| main clock at SS, top | 946.9 ps | -158.2 ps from `scan_in[6]` into `u_part3` (the scan ports were timed for setup in the func mode at that commit); flat timing across both levels -209.2 ps | r12, `signoff run`, `make checks` |
| hold, both modes and corners | at least 0 | ims_part +5.7 ps; top -34.6 ps at FF (`recon_data` into `u_recon`, 145 endpoints); flat -45.4 ps at FF | r12, `signoff run`, `make checks` |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | r12, `signoff run` (bench figures) |
| bench | every run ends in BENCH PASS, under 40 s | 11 of 11 pass at both levels | r12, `signoff run` |
| coverage | 90% of lines and branches | ims 99.8% / 99.8%; ims_part 99.8% / 99.8% (98.8% / 98.3% by its own bench) | runs/v02_coverage.rst, r08; `coverage` passes in r12 |
| mutants | 26 of 30 and 14 of 20 | ims 28 and 18; ims_part 29 and 15 | runs/v01_mutants.rst; `mutants` passes in r12 |
| cells a partition | 57,000 planned | 57,009 after synthesis, 66,319 routed | r12 |
| cells in the top | 23,000 planned | 22,591 after synthesis, 27,715 routed | r12 |
| SLVT share | at most 35% a level | 14.7% partition, 8.2% top, final layouts | r12, `make checks` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top | 47.9% partition, 40.7% top, final layouts | r12, `make checks` |
| channels | at most 12 um | spine 11.87 um, column gap 11.88 um, final top | r12, `make checks` |
| routing | no open or short, DRC clean | ims_part 0 detailed-route violations, `routing`, `lvs` and `drc` pass (r12), 0 again in r14; top 1,862 violations after four iterations, 132 shorts | r12, r14 |
| static IR drop | 3% a rail (the plan: 0.5% in a partition, 2.5% in the top) | partition passes; top VDD 36.9% on one spine rail (fix in the grid from commit 6d5532e, not yet through a layout), VSS 2.69% | r12, `signoff run` |
| power | no target; a sign-off figure | top 155.58 mW; partition 30.87 mW | r12, `signoff run` |
| RC correlation, stage margins, flat timing | see the specification | fail (figures in `signoff/pending`) | r12, `make checks` |

## Closed and open

Closed:

- **RTL freeze** at commit 83bbd59 (the same RTL as c60ba95), declared in the
  specification: from here on an RTL change needs a reason from a report, a
  review finding or a failing test. One change since, at 1eeeb8a: the
  partition's assertions wait for a first reset, for the top's gate
  simulation, which now passes on run r11's netlist (22 of 22 runs).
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

Open:

- **Top timing** (run r12, `signoff run`): setup -158.2 ps from `scan_in[6]`
  into `u_part3` (the scan ports are untimed for setup in the func mode from
  commit cb3604e, which the interface allows; on r11's layout sdc,
  exceptions and constrained pass with it); flat timing -209.2 ps; hold
  -34.6 ps at FF from `recon_data` into `u_recon`, whose clock arrives late.
  Port-register skew 140.3 ps against 47.3: all the port registers beyond it
  are late, behind slew-repair buffers that the tree builder adds after
  balancing, 150 to 200 um from the stage above (runs/r14); the top's tree
  needs its own trunk to the west edge. Clock-pin slew 190.5 ps at TT
  against 60: the clock-leaf hook with a reach rule takes it to 0 pins over
  60 ps at global route (trial t14), not yet through a detailed route and
  sign-off.
- **Top routing** (run r12): 1,862 detailed-route violations after four
  iterations, 132 shorts (`lvs`), 30 of 34 rule items and 11 kit rules
  (`drc`) at the spine's west end; twelve iterations are allowed from
  commit 1bc7909, and a trial on the partition's views after its tree came
  to 4 after nine (runs/r14).
- **Top supply** (run r12): VDD drop 36.9% on the spine's first cell row above
  `u_part0`, whose rail had no via to the M5 straps; the grid's 0.5 um halo
  (commit 6d5532e) gives it vias in a pdngen trial, not yet through a
  layout. VSS 2.69% against 2.5 at an MPM SRAM.
- **Partition** (run r14, `signoff run`): 9 pins over the slew limit at SS
  (worst 0.3296 ns against 0.32), on two nets whose drivers are already in
  the fastest Vt, so only a stronger cell and its rerouting mend them; one
  clock pin at 74.8 ps against 60 at TT, a register on a branch net of the
  tree that the leaf hook passes over.
- **ECO repair:** the repair round after the Vt swaps now finds the pins
  that the detailed router lacks access to and reroutes their nets, and
  routed in its third round on run r14's partition, but the two drivers
  that it made stronger for slew left 356 violations around their nets;
  both levels take the Vt round alone, so the top's hold misses are not
  repaired after routing.
- **Own scripts** (run r12): flat timing fails (above); flow RC against
  extraction fails at both levels (partition M2 +48.5%, M3 +22.6%; the layer
  values on the routed wires are within 3% there, so the global route's
  layer assignment is the gap); stage margins fail (partition: global route
  107.5 ps below sign-off, which the Vt ECO raised; top: the tree 59.5 ps
  below).
- The planned size is now the count at RTL freeze (57,000 cells a partition,
  23,000 in the top), and the locked `cells` ceilings are twice that
  (114,000 and 46,000); both levels have a goal on `die_area_um2` (26,700 and
  121,000 um2).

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
| `make checks` | the project's own scripts on the final layouts |
| `make early` | `signoff run --early` at both levels |
| `make check-floorplan` | the floorplan and scan check on the placed levels |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, Verilator 5, Python 3 with NumPy. Build output goes to
`build/`, which may be a link to a cache folder.

## Documents

`doc/index.rst` lists the specification, the schedule and budgets, the
interface, the floorplan, the integration notes and the design review.
`runs/` holds the run table and the records of the runs that decided
something.
