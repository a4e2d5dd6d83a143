# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The signed-off top at GDS in run rel4: the four partitions in grey, the SRAM column and logic of the west strip, the spine between the partition rows and the 2 um column gap](runs/rel4_top_final.png)

## Status

**Both levels are signed off** by `signoff` in run rel4, one `make
signoff` from a clean checkout of commit ce676f2 (`SIGNOFF PASS ims_part:
28 passed`, `SIGNOFF PASS ims: 29 passed`), with the reset simulation and
the scan shift passing. Of the project's own scripts in that run, flat
timing (every corner and mode), utilization, channels, SLVT share and the
partition's stage margins pass. Two stay open after three attempts each,
with their figures and causes in `signoff/pending`: the RC path figure at
both levels (9 and 245 of the 1,000 worst paths beyond 5%) and the top's
stage margins (global route 90.8 ps below sign-off). The hand-off folder
with the flow set-up was collected by `make handoff` on rel4's build after
the run, with no stage rebuilt (29 files). The figures below come
from commit ce676f2 (run rel4) and f391e45 (run rel3), as each names.

- **Run rel3** (`make signoff` from a clean checkout of commit f391e45,
  started 19:31 UTC on 2026-12-26, runs/rel3_run.rst): the partition
  passes every `signoff run` check (setup +5.6 ps at SS, hold +3.1 ps at
  FF, die 26,672 um2, clock-pin slew 26.9 ps) but ends in SIGNOFF FAIL on
  one pending row that no longer covers a miss (`ims_part:slack`, removed
  since). The top ends in SIGNOFF FAIL with 25 checks passed: setup
  -23.2 ps on two `luma_tdata` port paths through two hold cells each,
  hold -3.6 ps at FF on 12 endpoints in `u_merge` and `u_list_fifo`, and
  one M4 spacing violation to VSS (`routing`, `drc`); `levels` is open on
  the partition's verdict. `clocks`, `electrical`, `lvs`, `ir` (VSS 1.61%, VDD 1.50%),
  `goals` (die 120,832 um2), `gatesim`, `bench`, `mutants` and `coverage`
  pass. The reset simulation and the scan shift pass. Of `make checks`,
  utilization, channels and SLVT share pass at both levels and the stage
  margins in the partition; flat timing fails only on the top's own two
  misses, and RC correlation and the top's stage margins fail.
- **Trial t32** (rel3's routed top, its ECO stage run again with a full
  repair round after the Vt round, commit ce676f2): the ECO read setup
  +5.1 ps and hold +5.5 ps and routed 1,493 nets again with 0 violations.
  `signoff run --only slack,routing,drc,lvs,electrical,clocks` on its final
  top: `slack` (setup +4.0 ps at SS, hold +1.0 ps at FF), `routing`,
  `drc`, `electrical`, `clocks` and `lvs` pass.
- **Run rel4**, a `make signoff` from a clean checkout of commit ce676f2
  (the top's ECO with both rounds, `ims_part:slack` and `ims:levels` out of
  `signoff/pending`), started 22:23 UTC on 2026-12-26. **The partition is
  signed off:** `SIGNOFF PASS ims_part: 28 passed` at 00:58 UTC, with the
  same figures as rel3 (setup +5.6 ps at SS, hold +3.1 ps at FF, die
  26,672 um2, 30.99 mW). The top repeated rel3 up to its ECO, whose full
  round read setup +5.1 ps and hold +5.5 ps and routed clean, as in trial
  t32. **The top is signed off:** `SIGNOFF PASS ims: 29 passed` at
  02:20 UTC, setup +4.0 ps at SS, hold +1.0 ps at FF, 0 route violations,
  `drc` and `lvs` pass, IR 1.50% (VDD) and 1.61% (VSS), die 120,832 um2,
  156.5 mW, `levels` passes on the partition's PASS (runs/rel4_run.rst).
- **Release 1.0** is commit 3d45ae2 (branch `release-1.0`), run rel1,
  SIGNOFF FAIL at both levels (runs/rel1_release.rst); every run since is a
  candidate for the next release.

## Targets and results

Sign-off figures from run rel4 (a `make signoff` from a clean checkout of
commit ce676f2, SIGNOFF PASS at both levels) where the row names it, else
from run rel3 (commit f391e45), whose layouts rel4 repeats but for the
top's ECO. Trials t30 and t32 were built in
trial clones on an earlier run's database and checked by `signoff run`
there; they are not releases.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, partition, extracted | 946.9 ps, WNS at least 0 | +5.6 ps, every setup item passes (rel3 and rel4) | rel4 `signoff run` |
| main clock at SS, top, extracted | 946.9 ps | +4.0 ps after the ECO's full round (rel4, t32); -23.2 ps on two `luma_tdata` port paths through hold cells with the Vt round alone (rel3) | rel4 `signoff run` |
| hold, both modes and corners | at least 0 | partition +3.1 ps at FF; top +1.0 ps at FF after the ECO's hold repair (rel4; rel3: -3.6 ps on 12 endpoints) | rel4 `signoff run` |
| flat timing across the levels | as above | passes at SS and FF in both modes: setup +5.6 ps, hold +1.0 ps (rel3 failed on the top's own two misses) | rel4 `make checks` |
| port-register skew | at most 47.3 ps from the mean arrival | partition 16.3 ps; top passes (`clocks` 16 of 16) | rel3 `signoff run` |
| clock-pin slew | at most 60 ps at TT | partition 26.9 ps; top passes | rel3 `signoff run` |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | rel3 `signoff run` (`bench`) |
| bench | every run ends in BENCH PASS | 15 of 15 items at the top, 7 of 7 in the partition | rel3 `signoff run` |
| coverage | 90% of lines and branches | 99.8% / 99.8% at both levels | rel3 `signoff run` |
| mutants | 26 of 30 and 14 of 20 | top 28 and 18; partition 29 and 17; the eight survivors each fail a unit test or proof (runs/v01_mutants.rst) | rel3 `signoff run` |
| cells a partition | 57,000 planned, at most 114,000 | 57,458 after synthesis, 66,584 routed | rel3 |
| cells in the top | 23,000 planned, at most 46,000 | 22,712 after synthesis, 31,076 routed | rel3 |
| die area | at most 26,700 um2 a partition, 121,000 um2 top | 26,672 um2 and 120,832 um2, `goals` passes at both levels | rel3 `signoff run` |
| SLVT share | at most 35% a level | partition 14.7%, top 5.4% (rel3); passes at both levels | rel4 `make checks` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top, within 3 points | partition 48.1%, top 53.4% (rel3); passes at both levels | rel4 `make checks` |
| channels | at most 12 um | spine 11.87 um, column gap 1.94 um | rel3 `make checks` |
| routing | no open or short, DRC clean | 0 violations at both levels, `routing`, `drc` and `lvs` pass (rel4; rel3's top kept one M4 spacing violation, which the ECO's round routes again) | rel4 `signoff run` |
| static IR drop | 3% a rail (0.5% in a partition, 2.5% in the top) | partition 0.127%; top VDD 1.50% and VSS 1.61%, both at the mode map SRAM | rel3 `signoff run` |
| power | no target; a sign-off figure | top 156.5 mW; partition 30.99 mW (workload, func, TT) | rel3 `signoff run` |
| RC correlation | 5% on every layer and on the 1,000 worst paths | open: partition M6 +5.8% (225 nets), the other layers within 1.3%, 9 paths beyond 5%; top: every layer within 2.7%, 245 paths beyond 5% (median -0.4%) | rel4 `make checks` |
| stage margins | reading at or below sign-off, at most 50 ps below | partition passes (36.4 and 39.3 ps below); open at the top: tree 24.7 ps below, global route 90.8 ps below | rel4 `make checks` |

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

- **Run rel3** (commit f391e45) holds every flow change since release 1.0:
  the mode map SRAM's own grid, repair on the top's global routes, the hold
  cleanup and useful skew, the partition's SRAM hold cells and far-register
  clock buffers, setup from `scan_en` dropped in the flow's SDC, the
  150 ps partition models, the M3 blockages at macro edges, the die cap and
  the derived shares and margins. Its partition passes every sign-off
  check's measurement, and utilization, channels, SLVT share and the
  partition's stage margins pass.

- **Run rel4** (commit ce676f2) signs off both levels. On top of rel3 it
  holds:

- the top's ECO takes a full repair round after the Vt round, and a repair
  round routes the router's violation nets again (trial t32: setup
  +4.0 ps, hold +1.0 ps, 0 route violations, `drc` and `lvs` pass);
- a hold-only repair round (`vt hold`), tried on the top in trial t31;
- `scripts/rc_fit.tcl`, a derivation aid for the wire resistance.

Open (each own-check item with its figure in `signoff/pending`):

- **RC correlation:** the path figure fails at both levels (rel3: 9 and 245
  of the 1,000 worst paths beyond 5%, medians -1.9% and -0.4%), and the
  partition's M6 reads +5.8% on 225 nets with the sparsest share the table
  has. Moving the wire resistance toward the extraction's does not narrow
  the spread (runs/rel3_run.rst), so it comes from routes that differ
  between global and detailed routing; no fix is in hand.
- **Top stage margins (rel4):** global route read 90.8 ps below sign-off,
  on port paths that its hold repair (25 ps margin) slowed by a second hold
  cell, which only the ECO's full round could resize. A 15 ps hold margin
  (trial t33) put global route at +11.5 ps but left 13 slew pins after
  routing and an ECO that routed with 635 violations.
- **Release:** `release-1.0` (commit 3d45ae2) is still the last release
  branch; rel4's commit has not been frozen as a release. The CI script
  (`.ci/run` with an empty HOME) passed 10 of 10 on commit 709cadf, which
  holds rel4's flow.
- **Tests:** the eight mutants that survive `mutants` (the same in rel1,
  rel3 and rel4) fail unit tests or proofs under `tb/unit`, but none can be seen
  at the ports, so none of these tests counts in sign-off. No check of the
  `reset_cross` run itself has been seen to fail on a bad input (trial v05);
  its check on the enable during a ring reset fails on a fault (trial v06),
  while width, height and far-line changes during a ring reset stay unseen.
  Neither model of the hand-off times `scan_en`.
- **Hand-off models (rel3):** the top's `shift` Liberty models carry no
  clock-to-output arc on `scan_out[8]` to `scan_out[10]`, whose chains end
  behind clock gates that the kit's model times by the state of their
  enables; those outputs are timed only from the netlist and SPEF
  (doc/integration.rst, Hand-off views).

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
