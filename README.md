# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at GDS in release run rel1 (not signed off): the four partitions in grey, the SRAM column and logic of the west strip, the spine between the partition rows and the 2 um column gap](runs/rel1_top_final.png)

## Status

The design is **not signed off**. The figures below come from commits up
to 4d94033 and the runs named with them. Release 1.0 is commit 3d45ae2 (branch
`release-1.0`). Its `make signoff` from a clean checkout (run rel1, started
05:47 UTC on 2026-12-26) reached GDS and the hand-off views at both levels,
ran both levels' `signoff run` to its verdict, and passed the reset
simulation and the scan shift. Its `make checks`, stopped with the session
and run again whole on the same build folder, passed utilization, channels
and SLVT share at both levels and failed flat timing, RC correlation and
stage margins at both levels. See runs/rel1_release.rst. Figures name their run; commits after 3d45ae2 (the
flow changes of trials t20 to t28, the mode map's grid, the partition's SRAM
hold and clock buffers, and the assertions' reset count) are not in the
release.

- **Partition (rel1):** SIGNOFF FAIL with 25 checks passed. Setup passes at
  every corner and no pin is over the slew limit. Open: hold at FF 3.1 ps
  short into the SRAM write data (10 endpoints) and one clock pin at 83.3 ps
  of slew at TT (against 60), a register alone on a branch net of the tree.
- **Top (rel1):** SIGNOFF FAIL with 23 checks passed. `clocks` passes (port
  registers and clock-pin slew), and so do `drc`, `lvs`, `goals`, `bench`
  (15 of 15), `coverage`, `mutants`, `crossings` and `equiv`. Open: setup -60.2 ps into
  `u_sched.queue_full`, hold at FF -34.5 ps into scan inputs of the
  reference distributor (97 endpoints), 46 slew pins, 4 M2 spacing
  violations at SRAM edges, IR 2.69% and 2.89% at the mode map SRAM, and
  `gatesim` (11 of 22 items fail on a partition assertion armed too early at
  power-up, fixed on `main` since).
- **Run rel2** (`make signoff` from a clean checkout of commit b3bcb3d,
  started 12:19 UTC): the partition ends SIGNOFF FAIL with 25 checks passed,
  failing only on a pending row that no longer covers a miss (every clock
  pin within 26.1 ps at TT) and on its die (26,807 um2 against 26,700, from
  a synthesis 0.5% larger; the floorplan holds the die to the goal since).
  Its slack stays open at hold -1.6 ps on one scan input at FF; setup is
  +16.7 ps. The top ends SIGNOFF FAIL with 22 passed: setup +8.0 ps, hold
  -3.9 ps on 2 endpoints, 27 slew pins at FF, 8 route violations (one LVS
  short), the die 121,400 um2 from the partition's larger die; `gatesim`
  passes 22 of 22 and IR is 1.62%. See runs/rel2_run.rst.
- **Trials t29, t30, p30 and p31:** with setup from `scan_en` dropped in
  the flow's SDC and the partition's models timed at 150 ps of input slew,
  the top reads +8.5 ps and hold +20.6 ps at global route and routes with
  0 violations (t30). Its layout checks in `signoff run` (not the function
  checks) fail only on pending rows that no longer cover a miss, on the
  bench figure they left out, and on rel1's partition report: setup
  +5.4 ps, hold +11.2 ps, no slew pin, IR 1.73% and 1.61%, `drc` and `lvs`
  pass. See runs/t29_trials.rst.
- **Trials t20 to t28** on run t18's placement: repair on the global routes
  and a cleanup of hold cells took the top from -71.5 ps to -60.6 ps at
  global route, TNS -62.8 ps and hold +24.5 ps (t23). See
  runs/t20_top_timing.rst.
- **Earlier release r12** (commit 82ba719): both levels SIGNOFF FAIL, with
  every miss listed in runs/r12_release.rst.

## Targets and results

Figures from release run rel1 (commit 3d45ae2) where it has
reported, else from the run named. Runs t15, t17 and t30 were built in
trial clones on an earlier run's final partition and checked by `signoff
run` there; they are not releases. Run rel2 is a `make signoff` from a clean
checkout of b3bcb3d.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, partition, extracted | 946.9 ps, WNS at least 0 | +26.3 ps (rel1), +16.7 ps (rel2), every setup item passes | rel1, rel2 `signoff run` |
| main clock at SS, top, extracted | 946.9 ps | +5.4 ps, every corner and mode (trial t30); -60.2 ps into `u_sched.queue_full` (rel1) | t30, rel1 `signoff run` |
| hold, both modes and corners | at least 0 | partition -1.6 ps at FF on one scan input (rel2; rel1: -3.1 ps on 10 SRAM inputs); top +11.2 ps (t30), -34.5 ps at FF into scan inputs of the reference distributor (rel1) | rel2, t30, rel1 `signoff run` |
| flat timing across the levels | as above | setup +16.0 ps and hold +0.3 ps at SS, hold -3.1 ps at FF into the partitions' SRAM write data (t30 on rel1's partition); rel1: setup -93.9 ps at SS into `u_part1` (the partition's model, timed at no input slew, read that path +61.4 ps), hold -34.5 ps at FF | t30, rel1 `make check-flat-timing` |
| port-register skew | at most 47.3 ps from the mean arrival | partition 17.3 ps (rel2); top passes with the designed tree (rel1 and t30, `clocks` 16 of 16) | rel2, rel1, t30 `signoff run` |
| clock-pin slew | at most 60 ps at TT | partition 26.1 ps (rel2; rel1: 83.3 ps on one pin); top passes (rel1, t30) | rel2, rel1, t30 `signoff run` |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0, with both RTL changes after the freeze | `signoff run --only bench` at commit cfacff7 |
| bench | every run ends in BENCH PASS | 15 of 15 items pass at the top (11 design runs and 4 reset runs) | `signoff run --only bench` at commit cfacff7 |
| coverage | 90% of lines and branches | 99.8% / 99.8% at both levels | runs/v02_coverage.rst; `coverage` passes in t15 |
| mutants | 26 of 30 and 14 of 20 | top 28 and 18; partition 29 and 17 | runs/v01_mutants.rst (trial v03b); `mutants` passes in t15 |
| cells a partition | 57,000 planned, at most 114,000 | 57,009 after synthesis, 65,610 routed | rel1 |
| cells in the top | 23,000 planned, at most 46,000 | 22,712 after synthesis, 30,145 routed | rel1 |
| die area | at most 26,700 um2 a partition, 121,000 um2 top | 26,672 um2 (rel1; rel2: 26,807 um2 from a larger synthesis, held to the goal by the floorplan since); 120,830 um2, `goals` passes | rel1, rel2 |
| SLVT share | at most 35% a level | partition 16.1%, top 5.5% | rel1 `make checks` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top, within 3 points | partition 47.8%, top 52.7% | rel1 `make checks` |
| channels | at most 12 um | spine 11.87 um, column gap 1.94 um | rel1 `make checks` |
| routing | no open or short, DRC clean | partition 0 violations, `drc` and `lvs` pass (rel1, rel2); top 0 violations after twelve iterations with the M3 blockages at macro edges, `lvs` passes (t30); 4 M2 spacing violations at SRAM and partition edges (rel1) | rel1, rel2, t30 `signoff run` |
| static IR drop | 3% a rail (0.5% in a partition, 2.5% in the top) | partition 0.14% (rel2); top VDD 1.73%, VSS 1.61% with the mode map's own grid (t30); 2.89% and 2.69% (rel1) | rel2, t30, rel1 `signoff run` |
| power | no target; a sign-off figure | top 156.46 mW; partition 31.03 mW | rel1 `signoff run` |
| RC correlation | 5% on every layer and on the 1,000 worst paths | partition: every layer within 1.7%, 15 paths beyond 5%; top: M4 +5.1%, M5 +5.4%, 253 paths beyond 5% | rel1 `make checks` |
| stage margins | reading at or below sign-off, at most 50 ps below | partition: global route 64.7 ps below sign-off (65 ps margin); top: global route 57.0 ps below (40 ps margin) | rel1 `make checks` |

## Closed and open

Closed:

- **RTL freeze** at commit 83bbd59 (the same RTL as c60ba95), declared in the
  specification: from here on an RTL change needs a reason from a report, a
  review finding or a failing test. Four changes since, each with its
  reason in the specification: the partition's assertions wait for a first
  reset (1eeeb8a), the MPM unit's neighbour-mode wire register (49cfe73),
  the partitions' reset register (cfacff7), and the assertions' reset
  counted after eight low edges (after release 1.0).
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
- **Release 1.0** (commit 3d45ae2): its `make signoff` from a clean checkout
  (run rel1) reached GDS and hand-off views at both levels; the partition's
  `signoff run` ended with 25 checks passed, its slew pins gone.
- The top at 52% (die 120,832 um2), the designed top clock tree (`clocks`
  passes in rel1), the per-layer RC table generated from the kit's
  extraction rules, the derived stage margins and `make handoff` with the
  flow set-up folder, all in the release.

On `main` since the release, not yet through a flow run to GDS:

- the mode map SRAM's own supply grid (sign-off `ir` 1.61% and 1.50% on run
  t17's layout re-gridded);
- repair on the top's global routes, the hold cleanup and useful skew at the
  top (trials t23 to t28);
- delay cells at the partition's SRAM inputs and a clock buffer beside far
  registers on its branch nets.
- the partition's assertions counting a reset after eight low edges (the
  top's gate simulation of rel1's netlist passes 22 of 22 with it);
- the flow's SDC without setup from `scan_en` at both levels, and the
  partition's models timed at 150 ps of input slew with that limit on every
  input pin: together the top reads +8.5 ps and hold +20.6 ps at global
  route (trial t30, against -77.2 ps in rel1; runs/t29_trials.rst);
- the top's M4 and M5 dense shares and the partition's 50 ps setup margin,
  derived from rel1 (and the margin from rel2);
- flat timing with the top's port delays from the register that its
  sign-off chose, and parasitics read once (rel1's layouts then pass the
  shift mode at SS).

Open (each with its figure in `signoff/pending`):

- **No release signs off yet.** The fixes below are on `main` and were shown
  in trials (t29 to t31) and in run rel2's partition, but no single `make
  signoff` from a clean checkout holds them all. That run is next.
- **Flat timing (rel1):** setup -93.9 ps at SS from the spine into
  `u_part1`, hold -34.5 ps at FF (func), -25.8 ps at FF (shift). The
  partition's model was timed at no input slew and its pins had no slew
  limit (214 of 828 partition input pins over 320 ps at SS). With the
  150 ps models the top had no pin over a limit, and flat timing passes at
  SS in both modes (setup +16.0 ps) with hold -3.1 ps at FF, rel1's
  partition miss (t30).
- **Top timing (rel1):** setup -60.2 ps and hold -34.5 ps at FF; trial t30,
  with the flow's SDC freed of setup from `scan_en` and the 150 ps models,
  signs off setup +5.4 ps and hold +11.2 ps.
- **Top slew, routing and supply (rel1):** 46 slew pins, 4 M2 spacing
  violations at macro edges and IR 2.89% at the mode map SRAM; none in t30.
- **Top gatesim in release 1.0:** 11 of 22 items failed on a partition
  assertion armed by a one-edge reset at power-up (rel1); the fix on `main`
  passes all 22 on rel1's netlist.
- **Partition (rel2):** hold at FF -1.6 ps on one scan input. The
  partition's ECO swaps Vt flavours for setup only, so nothing repairs it
  after routing. The die goal and the clock-pin slew of rel1 are fixed.
- **RC correlation and stage margins:** the path figure fails at both
  levels (rel1: 15 and 253 paths beyond 5%; t30: 523 at the top, median
  -4.3%), and stage margins failed at both levels in rel1. The top's M4, M5
  and M7 shares and the partition's 50 ps margin are set from rel1, rel2
  and t30 since.
- **Tests:** each of the eight mutants that survived rel1's `mutants`
  check fails a unit testbench or a proof under `tb/unit` (trial v04), but
  none can be seen at the ports, so none of these tests counts in sign-off.
  No check of the `reset_cross` run itself has been seen to fail on a bad
  input (trial v05); its new check on the enable during a ring reset fails
  on a fault (trial v06), while width, height and far-line changes during
  a ring reset stay unseen. Neither model of the hand-off times `scan_en`.

## Use

The test command, which CI runs:

    scripts/ci.sh

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
at both levels, the model's own tests, the unit testbenches and proofs of
the mutants that no port check can see, the partition flow through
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
