# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at GDS in run rel6: the four partitions in grey, the SRAM column and logic of the west strip, the spine between the partition rows and the 2 um column gap](runs/rel6_top_final.png)

## Status

**Release 1.2 is not made, and the top is not laid out with the current
RTL.** Since run rel6 the register ring's two clock-crossing handshakes
hold both sides idle under either reset (commit 00b82a5, the specification,
Changes after the freeze). `rst_n` must now last 5 `ring_clk` cycles as
well as 8 `clk` cycles. The change is in the top alone.

- **Partition, run rel7** (runs/rel7_run.rst): built from a clean clone at
  commit 1c99860 and signed off at commit 643ed03 with the same partition
  inputs. **SIGNOFF PASS** with 28 checks passed: setup +3.8 ps at SS and
  hold +4.9 ps at FF, after the ECO's new hold round (40 cells), which took
  rel6's hold miss of -1.8 ps away. Its utilization, SLVT share, stage
  margins and reset simulation pass (the project's scripts, by hand). Its
  RC path figure still fails (107 paths beyond 5%), on the same routed
  database as rel6.
- **Top:** not laid out since the change, so it has no sign-off at the
  current commit. The last top sign-off is rel6's on commit cc8b2a7
  (SIGNOFF FAIL on `levels` alone, which read rel6's partition FAIL; setup
  +6.8 ps, hold +14.4 ps). Trial t40 took the changed top through global
  route on the partition's tree views (runs/t40_top_trial.rst): the tree
  read setup +11.9 ps with its new setup round (rel6 -24.0 ps), global
  route +40.3 ps, and `crossings`, `structure`, `equiv` and `rtl` pass on
  the placed top.
- **Tests of the change** (commit 318be65): `reset_power` (from a random
  power-up state, `rst_n` released before `ring_rst_n`), `reset_readback`
  and `reset_status` in the top's extra bench, and the RTL assertions
  `a_status_hold` and `a_settings_hold`. On the RTL before the change
  `reset_power` and `reset_readback` fail, and `a_status_hold` fires with
  `rst_n` at its old 8-cycle minimum. All 19 runs of the bench pass on the
  current RTL.
- CI (`.ci/run` with an empty HOME) passed 13 of 13 on commit 318be65 in
  30 minutes, beside rel7's partition ECO.
- The last release is still **release 1.1**, commit 64c6a89 with its
  release run rel5 (runs/rel5_release.rst): SIGNOFF PASS at both levels,
  with the RC path figure and the top's stage margin open, so the block
  was not signed off.

## Targets and results

| target | specification | measured (partition run rel7, top run rel6 on commit cc8b2a7, unless named) | source |
| --- | --- | --- | --- |
| main clock at SS, partition, extracted | 946.9 ps, WNS at least 0 | +3.8 ps (rel7) | `signoff run` |
| main clock at SS, top, extracted | 946.9 ps, WNS at least 0 | +6.8 ps (rel6, before the ring change) | `signoff run` |
| hold, both modes and corners | at least 0 | partition +4.9 ps at FF (rel7); top +14.4 ps at FF (rel6) | `signoff run` |
| flat timing across the levels | as above | not run in rel6 or rel7 (it needs a top built with the current RTL); rel5 passes at every corner and mode | `make checks` |
| port-register skew | at most 47.3 ps from the mean arrival | partition 17.4 ps; top passes (`clocks`) | `signoff run` |
| clock-pin slew | at most 60 ps at TT | partition 27.9 ps, top passes (`clocks`) | `signoff run` |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | `signoff run` (`bench`) |
| bench | every run ends in BENCH PASS | 8 of 8 items in the partition; top 15 of 15 in rel6, and its bench with the new reset runs passes in CI on commit 318be65 | `signoff run` |
| coverage | 90% of lines and branches | partition 99.8% and 99.8%; top passes (`coverage`, also in CI on commit 318be65) | `signoff run` |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 18 of 20; top passes (`mutants`, also in CI on commit 318be65) | `signoff run` |
| cells a partition | 57,000 planned, at most 114,000 | 57,458 after synthesis, 65,444 placed | `signoff run` |
| cells in the top | 23,000 planned, at most 46,000 | 22,720 after synthesis, 31,194 placed (flow reports) | `signoff run` |
| die area | at most 26,700 um2 a partition, 121,000 um2 top | 26,672 um2 and 120,832 um2 | `signoff run` (`goals`) |
| SLVT share | at most 35% a level | partition 15.2% (`make checks` target, by hand), top 5.2% (rel6 flow report) | `make checks` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top, within 3 points | partition 47.8% (rel7, by hand); top 53.4% in rel5 on the same floorplan | `make checks` |
| channels | at most 12 um | spine 11.87 um, column gap 1.94 um (rel5; the floorplan is unchanged) | `make checks` |
| routing | no open or short, DRC clean | 0 router violations in the partition, 4 at the top before its ECO and none after it; `routing`, `drc` and `lvs` pass  | `signoff run` |
| static IR drop | 3% a rail (0.5% in a partition, 2.5% in the top) | partition 0.128%; top passes (`ir`) | `signoff run` |
| power | no target; a sign-off figure | partition 31.00 mW, top not read (workload, func, TT) | `signoff run` |
| RC correlation | 5% on every layer and on the 1,000 worst paths | **open**: every layer within 1.5% in the partition (M6 -1.4%) and 3.2% at the top; 107 and 174 paths beyond 5% (medians -0.6% and -0.4%) | `make checks` |
| stage margins | reading at or below sign-off, at most 50 ps below | partition passes (34.6 and 32.6 ps below +3.8 ps, rel7); top **open**: in rel6 the tree lay about 71 ps below +6.8 ps; trial t40's tree reads +11.9 ps, not yet against a sign-off figure | `make checks` |

Timing figures of paths through an SRAM rest on the kit's typical-only
SRAM models, derated by 10%, and are estimates, as are the SRAMs' shares of
power and IR drop.

## Closed and open

Closed:

- Specification, interface, schedule, floorplan, flow set-up, integration
  notes and the design review in `doc/`. RTL freeze at commit 83bbd59, with
  four changes since, each with its reason in the specification.
- The whole RTL at full size (LANES 8), the reference model with its own
  tests, and the self-checking testbench with eleven runs; every CU list
  word of every test case is checked bit for bit against the model.
- The flow to GDS by stage with our own hooks (scan swap and stitching by
  location, the designed top clock tree with the port-register branch,
  SRAM clock pins on the register tree, hold cleanup and useful skew, the
  partition's M6 keep-out and its abstract, a scripted ECO after routing),
  with stages that rerun when their inputs' content changes.
- The per-layer RC table and the stage margins generated from the kit, and
  `make handoff` with the views of both levels and the flow set-up folder.
- Both levels signed off by `signoff` from a clean checkout, in run rel4
  (commit ce676f2) and again in release run rel5. The partition signed off
  again in rel7, with its hold miss of rel6 repaired by the ECO.
- The register ring's handshakes under both resets, in either order and
  from a random power-up state (commit 00b82a5), in RTL and testbench. Its
  layout at the top is open.
- The project's own scripts: scan shift through every chain, the four-state
  reset simulation, flat timing, utilization and channels, SLVT share, RC
  correlation and stage margins, each seen to fail on a bad input.

Open (each item with its figure in `signoff/pending`):

- **Top layout and sign-off with the register ring's change:** the top's
  flow, its `signoff run`, the scan shift, the top's reset simulation,
  flat timing and the top's project scripts have not run since commit
  00b82a5, which adds a two-flop synchronizer to the ring. The next
  `make signoff` reuses rel7's partition stages when their inputs are
  unchanged, and builds the top.
- **RC correlation** (`rc_ims_part`, `rc_ims`): every layer now lies within
  3.2% at both levels (the partition's M6 -1.4%, with the rules' isolated
  pattern), but the path figure fails at both levels in rel6 (107 and 174
  of the 1,000 worst paths beyond 5%, medians -0.6% and -0.4%). By net,
  capacitance per um carries 83% and 84% of the difference on those paths,
  on a few long nets in the partition and on the spine's buses at minimum
  spacing at the top (doc/flow_setup.rst). The attempts on this figure so
  far moved the table (dense shares, via allowance, wire resistance, M6
  pattern), and a spacing rule on the spine's buses does not fit in the
  spine (trial t37). Global-route settings for the strip, which now carries
  15% of the top's error, have not run.
- **Top stage margins** (`margin_ims`): in rel6 the top's tree read setup
  -24.0 ps after its hold round, about 71 ps below sign-off with its 40 ps
  margin, while global route read +35.4 ps, inside the window. On `main` a
  setup round follows the tree's hold round: +40.0 ps on rel6's tree
  database (trial t39) and +11.9 ps in trial t40 on the partition's tree
  views, neither yet against a sign-off figure.
- **Tests:** four mutants survive the top's mutant check in CI (`ims` 14,
  15, 97 and 106), and at the partition `ims_part` 12 and 109 survived in
  rel6. `ims_part` 12 and `ims` 14 and 15 reach no port, which
  `tb/unit/window_sweep.sh` and `tb/unit/planar_proof.sh` show (the lanes
  step of the planar proof rests on the slot table and unit benches, not a
  proof); the other three have unit tests or proofs. `reset_cross` does
  not see a setting change in the last edges before a ring reset ends, and
  runs only with two settings (runs/v03_resets.rst). `reset_power` fails
  the RTL before the ring change only through the seeds of its random
  start (1, 4 and 7 of the registered runs; 5 of 40 seeds in a sweep),
  which a rebuilt model may move, and it checks the picture's width and
  far lines but not its height. `reset_status` passes on the RTL before
  the change once `rst_n` has its new minimum, and `a_settings_hold` has
  been seen to fail only on a mutated copy of the RTL, not on the RTL
  before the change.
- **Hand-off timing in `shift`:** the `shift` models time `scan_en` only
  into the clock gates, and the `func` models not at all, so its timing to
  the scan flops comes only from the netlist and SPEF, which the hand-off
  `shift` SDC times for every register. On rel6's final views it leaves no
  register without a clock at any corner, at both levels. At the top it
  reads setup -1,416.6 ps at SS on `scan_en` into `u_part3/scan_en`, which
  arrives at 9.4 ns through its 4 ns input delay and a chain of hold cells
  and buffers, against the partition
  view's 2,234 ps setup from that pin to its clock gates. The top's `shift`
  models, and so sign-off, hold `u_partN/scan_en` and do not time this
  path.
- **Flat timing in `shift`** with `scan_en` held at its loads passes on
  rel5's build at every corner and mode, but has not yet run in a `make
  signoff`, because rel6 ended before its `make checks` and rel7 has no
  top.
- **CI time:** CI took 30 minutes on commit 318be65, beside rel7's
  partition ECO, against the aim of 20. The partition's flow through
  detailed placement takes about 26 of them (1,587 s): synthesis 5,
  timing-driven global placement 14 (its two repair rounds about 10) and
  detailed placement with its repair 3. Without timing-driven mode global
  placement took 3.4 minutes, but the repair after it ran over 15 and was
  stopped, so the mode stays.
- **Build time:** a whole `make signoff` from an empty build folder now
  takes longer than a working session: rel6 took about 7.7 h to the top's
  sign-off, and rel7's partition alone took 4 h 15 min to its views (the
  ECO's hold round 1 h 5 min of it).
- **Earlier releases:** release 1.0 (commit 3d45ae2, run rel1) ended in
  SIGNOFF FAIL at both levels (runs/rel1_release.rst). The runs between
  it and release 1.1 are in `runs/table.rst`.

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
| `make signoff` | both levels from a clean checkout, `signoff run` at both levels (the partition's beside the top's flow), the reset simulation and the scan shift, then `make checks` and `make handoff` |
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
