# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The partition's final layout, run r08: the two SRAMs in the south-west, the pin edge on the north](runs/r08_part_final.png)

![The top after detailed routing, run r11: the four partitions, the SRAMs in the west strip, logic in the strip, the spine and the column gap](runs/r11_top_route.png)

## Status

Figures below name their run; the RTL of every layout figure is commit
83bbd59, which has the same RTL as this commit. The design is **not signed
off**.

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
  Its `signoff run` ends in SIGNOFF FAIL with 15 checks passed: slack,
  electrical, clocks, lvs (178 shorts), routing, drc, macros and gate
  simulation miss; see runs/r11.
- The run before these, r08, took the partition through a whole `signoff
  run` (SIGNOFF FAIL, 21 checks passed).

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, extracted | 946.9 ps, WNS at least 0 | ims_part met: every setup and hold item at SS, TT and FF in both modes passes (after the Vt ECO; -28.9 ps before it) | r10, `signoff run` |
| main clock at SS, top | 946.9 ps | -257.2 ps (MPM queue to scheduler, 138 endpoints); scan outputs -106.1 ps | r11, `signoff run` |
| hold, both modes and corners | at least 0 | ims_part +5.7 ps (ECO stage, func); top -37.4 ps in the final report | r10, r11 |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | bench run workload |
| bench | every run ends in BENCH PASS, under 40 s | 11 of 11 pass at both levels | `signoff run --only bench` |
| coverage | 90% of lines and branches | ims 99.8% / 99.8%; ims_part 99.8% / 99.8% (98.8% / 98.3% by its own bench) | runs/v02_coverage.rst, r08 |
| mutants | 26 of 30 and 14 of 20 | ims 28 and 18; ims_part 29 and 15 | runs/v01_mutants.rst |
| cells a partition | 27,000 planned | 60,793 after synthesis, 66,541 routed | r10 |
| cells in the top | 16,000 planned | 22,478 placed, 27,619 routed | r11 |
| SLVT share | at most 35% a level | 16.3% partition, 7.7% top, final layouts (`make check-slvt-LEVEL`) | r10, r11 |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top | 47.8% partition, 40.5% top, final layouts (`make check-utilization-LEVEL`) | r10, r11 |
| channels | at most 12 um | spine 11.94 um, column gap 11.83 um, final top (`make check-utilization-ims`) | r11 |
| routing | no open or short, DRC clean | ims_part 0 detailed-route violations; top 6,438 after four iterations | r10, r11 |
| IR drop, RC correlation, stage margins, flat timing | see the specification | not passed yet (see open items) | |

## Closed and open

Closed:

- **RTL freeze** at commit 83bbd59 (the same RTL as c60ba95), declared in the
  specification: from here on an RTL change needs a reason from a report, a
  review finding or a failing test.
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
  to the scheduler (138 endpoints), whose clocks arrive 137 ps apart; scan
  ports in the func mode (the south-west ports to the east partitions' scan
  pins have about 120 ps for some 370 um; a register stage on each partition
  chain near the scan ports is the fix in view, an RTL change with run r11 as
  its reason); hold -49.2 ps at FF from `scan_in[9]` into the ring chain;
  port-register skew 145.9 ps against 47.3; clock-pin slew 167.3 ps at TT
  against 60, and 341 to 344 ps (SS) at the partitions' clock pins; 282
  pins over the slew limit.
- **Top routing** (run r11): 6,438 detailed-route violations after four
  iterations and 178 shorts, at the spine's west end where every partition's
  pins are bunched over 115 um of its pin edge; spreading them over the
  whole edge needs a new partition pass.
- **Top gate simulation** (run r11): every run stops at time 0 with flops
  started at one, on a partition assertion that is live before the top's
  reset synchronizer has passed any reset on; an RTL change (an assertion
  qualifier, or an asynchronous reset assertion into the partitions).
- **Top views:** the top was built with the partition's views after its tree;
  `macros` finds 12 differences from the final views. The next top pass takes
  the final views.
- **Partition:** 22 pins over the slew limit at SS (`electrical`); clock-pin
  slew at TT 99.3 ps against 60 on 38 pins (run r10's stopped sign-off of the
  first Vt layout); the full ECO repair stops on DRT-1231 on an untouched pin.
- **Own scripts:** flow RC against extraction missed on M2 (+53.7%) and M3
  (+24.5%) on run r08; the flow's estimate at global route read +0.9 ps
  against -28.9 ps extracted on run r10, so the stage margin check will fail
  again; the scan shift passes at both levels (2 and 12 chains) and the
  reset simulation at both; flat timing has not run.
- Partition size is 2.5 times the planned 27,000 cells, and the locked
  planned sizes (`cells` of 54,000 a partition and 32,000 in the top) are
  twice the specification's estimates of 27,000 and 16,000.
- No `make signoff` from a clean checkout has been run to the end: the two
  levels take about 5 hours to GDS at 8 threads before sign-off.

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
