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

Figures below name their run. The RTL of runs r10 and r11 is commit 83bbd59;
since then the RTL has changed only in the partition's assertions (a flag
that only they read, which synthesis drops), at commit 1eeeb8a, the RTL of
runs r12 and r13 and of this commit. The design is **not signed off**.

- **Release run (r12):** `make signoff` from a fresh clone of commit 1eeeb8a
  into an empty build folder, at 8 threads. The partition went through
  detailed routing with 0 violations and a Vt ECO (181 swaps, -48.1 ps
  extracted to +30.2 ps estimated); the run then stopped in the GDS merge on a
  make race between ORFS's final stages, fixed in commit 82ba719 (branch
  `release-r12`: 1eeeb8a and that fix alone), from which `make signoff` went
  on in the same build folder. Both levels reached GDS and their hand-off
  views: the top at 15:06, after four detailed-route iterations with 1,862
  violations left and -163.1 ps at SS in its final report. The top's
  `signoff run` had passed 17 checks by the end of this session, gate
  simulation (22 of 22 runs) and mutants among them, and failed slack
  (-158.2 ps at SS on a scan input, hold -34.6 ps at FF), electrical, clocks,
  routing, lvs (132 shorts) and ir; drc, levels and record had not ended. A later
  session runs `make signoff` again there, where every finished stage stands
  by its inputs' content, and it goes on with the sign-off runs and the
  project's own checks. The partition's `signoff run` ends in SIGNOFF
  FAIL with 24 checks passed, among them slack at every corner and mode,
  lvs, routing, drc, IR, power and gate simulation; `electrical` (24 slew
  pins) and `clocks` (87.2 ps clock-pin slew on 44 pins) fail under their
  pending rows, and `record` on its own stale pending row, now removed; its
  figures are in runs/signoff.csv. See runs/r12.
- **Partition (run r10):** placement, clock tree, global and detailed routing
  (0 violations), an ECO by Vt swaps alone, final stage and GDS, and hand-off
  views. Its `signoff run` passes slack at every corner and mode, lvs,
  routing, drc, IR, parasitics, power, gate simulation, mutants and the port
  buffers; it ends in SIGNOFF FAIL on 22 pins over the slew limit (`electrical`)
  and clock-pin slew on 41 pins (`clocks`). See runs/r10.
- **Top (run r11):** with M6 now open above the partitions, global routing
  has no overflow; the top was detail routed to the end of its fourth
  iteration with 6,438 violations left, nearly all at the spine's west end,
  and taken through the final stage to GDS with the partition's layout in it.
  Its `signoff run` ends in SIGNOFF FAIL with 15 checks passed. Checks run
  since on its layout: `gatesim` passes with the assertion change, `power`
  passes (156.5 mW), `ir` fails on one spine rail that the grid misses
  (36.8%); see runs/r11.
- **Trial pass (r13):** the partition's pins spread over its whole pin edge,
  the top's scan ports untimed for setup in the func mode, and new tree and
  grid settings for the top, judged at the tree and global route: the top
  places with no setup miss (r11: -178.6 ps) and reads -166.0 ps after its
  tree (r11: -236.9 ps), routes globally with no overflow and ends four
  detailed-route iterations with 319 violations (r11: 6,438). The partition's
  clock-pin slew at global route was worse (292 pins over 60 ps, against 50
  on r10); a hook that splits wide clock leaves took it to 0 in a trial on
  that database. See runs/r13.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, extracted | 946.9 ps, WNS at least 0 | ims_part met: every setup and hold item at SS, TT and FF in both modes passes, setup +30.2 ps (after the Vt ECO; -48.1 ps before it) | r12 (also r10), `signoff run` |
| main clock at SS, top | 946.9 ps | -257.2 ps (MPM queue to scheduler, 138 endpoints); scan outputs -106.1 ps | r11, `signoff run` |
| hold, both modes and corners | at least 0 | ims_part +5.7 ps (`signoff run`); top -49.2 ps at FF (`signoff run`) | r12, r11 |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | bench run workload |
| bench | every run ends in BENCH PASS, under 40 s | 11 of 11 pass at both levels | `signoff run --only bench` |
| coverage | 90% of lines and branches | ims 99.8% / 99.8%; ims_part 99.8% / 99.8% (98.8% / 98.3% by its own bench) | runs/v02_coverage.rst, r08 |
| mutants | 26 of 30 and 14 of 20 | ims 28 and 18; ims_part 29 and 15 | runs/v01_mutants.rst |
| cells a partition | 27,000 planned | 57,009 after synthesis, 66,319 routed | r12 |
| cells in the top | 16,000 planned | 22,478 placed, 27,619 routed | r11 |
| SLVT share | at most 35% a level | 16.3% partition, 7.7% top, final layouts (`make check-slvt-LEVEL`) | r10, r11 |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top | 47.8% partition, 40.5% top, final layouts (`make check-utilization-LEVEL`) | r10, r11 |
| channels | at most 12 um | spine 11.94 um, column gap 11.83 um, final top (`make check-utilization-ims`) | r11 |
| routing | no open or short, DRC clean | ims_part 0 detailed-route violations (r10, and r12 after iteration 7); top 6,438 after four iterations (r11), 319 with the partition's pins spread (trial r13) | r10, r11, r12, r13 |
| static IR drop | 3% a rail (the plan: 0.5% in a partition, 2.5% in the top) | partition passes (`signoff run`); top VDD 36.8% on one spine rail, VSS 2.74% | r10, r11 (`--only ir`) |
| power | no target; a sign-off figure | top 156.5 mW, each partition counted at 31.07 mW | r11 (`--only power`) |
| RC correlation, stage margins, flat timing | see the specification | not passed yet (see open items) | |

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
- The project's own sign-off scripts: scan shift through every chain and the
  four-state reset simulation (`scripts/scan_shift.sh`, `scripts/reset_sim.sh`,
  Icarus), flat timing, utilization and channels, SLVT share, RC against
  extraction and stage margins (`make checks`), each seen to fail on a bad
  input.

Open:

- **Top timing** (run r11, `signoff run`): setup -257.2 ps from the MPM queue
  to the scheduler (138 endpoints): 219 ps of it is clock skew, 120 ps of that
  a buffer that the tree builder's closing long-wire repair put into one
  branch, and the path runs strip, spine, strip, spine; hold -49.2 ps at FF
  from `scan_in[9]` into the ring chain (184 endpoints, 2.0 ns in all);
  port-register skew 145.9 ps against 47.3; clock-pin slew 167.3 ps at TT
  against 60, and 341 to 344 ps (SS) at the partitions' clock pins, which
  shared one leaf buffer; 282 pins over the slew limit. Since commit cb3604e
  the scan ports are untimed for setup in the func mode, which the interface
  allows (on r11's layout: sdc, exceptions and constrained pass, and the scan
  misses leave `slack`); the tree settings of run r13 cut the worst setup
  after the tree from -236.9 to -166.0 ps, still from skew. The top's tree
  needs its own trunk along the strip and the spine.
- **Top routing** (run r11): 6,438 detailed-route violations after four
  iterations and 178 shorts, at the spine's west end where the partitions'
  pins were packed; with them spread (run r13) four iterations leave 319,
  where the spine meets the strip and the column gap.
- **Top supply** (run r11, `signoff run --only ir`): VDD drop 36.8% on the
  spine's first cell row above `u_part0`, whose rail had no via to the M5
  straps; the grid's 0.5 um halo (commit 6d5532e) gives it vias in a pdngen
  trial. VSS 2.74% against 2.5 at an MPM SRAM.
- **Top views:** run r11 was built with the partition's views after its tree
  (`macros` fails); the release run r12 builds the top on the final views.
- **Partition:** 22 pins over the slew limit at SS (`electrical`); clock-pin
  slew at TT 99.96 ps against 60 on 41 pins (`clocks`), from line-gate leaf
  nets that span 40 to 100 um, which the tree builder's cluster bounds do not
  reach. A hook after the tree (commit 77ad249) splits such leaves and
  buffers each SRAM clock pin; on run r13's tree it took the pins over 60 ps,
  read from the global routes, from 292 to 0, and in the flow to 1 (79.1 ps)
  at global route, where setup reads -7.1 ps; it has not yet been through a
  detailed route. The repair after global route now keeps a 30% slew margin (run
  r13's partition). The full ECO repair stops on DRT-1231 on an untouched
  pin, so the ECO stage swaps Vt only and repairs neither hold nor slew.
- **Own scripts:** flow RC against extraction missed on M2 (+53.7%) and M3
  (+24.5%) on run r08; the flow's estimate at global route read +0.9 ps
  against -28.9 ps extracted on run r10, so the stage margin check will fail
  again; the scan shift passes at both levels (2 and 12 chains) and the
  reset simulation at both; flat timing has not run. `make signoff` in
  run r12 runs them all.
- Partition size is 2.5 times the planned 27,000 cells, and the locked
  planned sizes (`cells` of 54,000 a partition and 32,000 in the top) are
  twice the specification's estimates of 27,000 and 16,000.
- No `make signoff` has yet run to its end (run r12 is under way).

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
