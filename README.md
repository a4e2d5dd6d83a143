# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at GDS in run rel10: the four partitions in grey, the SRAM column and logic of the west strip, the spine between the partition rows and the 2 um column gap](runs/rel10_top_final.png)

## Status

**Both levels end in SIGNOFF PASS at commit a25cd9d** (run rel10,
runs/rel10_run.rst), with the register ring's handshakes idle under either
reset (commit 00b82a5, the specification, Changes after the freeze). The
block is still **not signed off**: the RC correlation path figure is open at
both levels (`rc_ims_part`, `rc_ims` in `signoff/pending`). Release 1.2 is
not made: run rel10 reused run rel9's build by content and is not a build
from an empty folder. `rst_n` lasts at least 8 `clk` cycles and 5 `ring_clk`
cycles, `ring_rst_n` at least 4 `ring_clk` cycles and 3 `clk` cycles.

- **Run rel10** (runs/rel10_run.rst): `make signoff` at commit f979967 in
  run rel9's clone and build. Only the top's ECO had new inputs: a second
  full repair round on a fresh extraction of the first's routed database
  (trial t42, runs/t42_eco_round.rst) took setup at SS from -0.26 ps
  (rel9) to +2.8 ps, with one hold cell made a buffer. With the top's
  setup row taken out of `signoff/pending`, as sign-off asked, and its
  stage-margin row, whose check now passes, `signoff run` at commit
  a25cd9d gave **SIGNOFF PASS** at the top (29 checks) and at the
  partition (29 checks). The reset simulation and the scan shift through
  all 12 chains of the top pass; `make checks` passes flat timing at every
  corner and mode, utilization, channels, SLVT share and the stage margins
  of both levels, and fails RC correlation at both.
- **Run rel9** (runs/rel9_run.rst), `make signoff` from a clean clone,
  rebuilt both levels after the machine was replaced, with the new
  port-register stage at the top: partition SIGNOFF PASS (28), top SIGNOFF
  FAIL at commit cb8eb4a on setup, -0.26 ps at SS on one path.
  Port-register skew passed there and passes in rel10.
- **Port-register stage:** `flow/ims/eco_port_pads.tcl` (`make ims-pads`,
  between the top's detailed route and its ECO) puts a repeater after each
  zone of the port-register branch that the routed top's extraction shows
  early, where the zone's launch setup has room (trial t41,
  runs/t41_port_repeaters.rst). On rel9's top it repeated three zones and
  took the branch's worst register from 48.9 to 43.2 ps before the mean; a
  second round repeats nothing (trial t43, runs/t43_pads_round2.rst).
- **Tests of the ring change** (commit 318be65): `reset_power` (from a
  random power-up state, `rst_n` released before `ring_rst_n`),
  `reset_readback` and `reset_status` in the top's extra bench, and the RTL
  assertions `a_status_hold` and `a_settings_hold`. On the RTL before the
  change `reset_power` and `reset_readback` fail, and `a_status_hold` fires
  with `rst_n` at its old 8-cycle minimum. The top's `bench` and `gatesim`
  pass in rel10.
- CI (`.ci/run` with an empty HOME) passed on commit 4941313 in 19
  minutes (1,118 s).
- The last release is still **release 1.1**, commit 64c6a89 with its
  release run rel5 (runs/rel5_release.rst): SIGNOFF PASS at both levels,
  with the RC path figure and the top's stage margin open.

## Targets and results

| target | specification | measured (run rel10: partition on rel7's layout, top at commit f979967, sign-off at a25cd9d, unless named) | source |
| --- | --- | --- | --- |
| main clock at SS, partition, extracted | 946.9 ps, WNS at least 0 | +3.8 ps | `signoff run` |
| main clock at SS, top, extracted | 946.9 ps, WNS at least 0 | +2.8 ps, at `u_ingest.fill_data[80]` from `luma_tdata[102]` (rel9: -0.26 ps) | `signoff run` |
| hold, both modes and corners | at least 0 | partition +4.9 ps, top +4.0 ps, both at FF | `signoff run` |
| flat timing across the levels | as above | passes at both corners in both modes: `func` SS setup +2.8 ps, hold +7.4 ps at SS and +4.0 ps at FF; `shift` hold +7.4 and +4.0 ps | `make checks` |
| port-register skew | at most 47.3 ps from the mean arrival | partition 17.4 ps (rel7); top passes (`clocks`; 43.2 ps by the port-register stage's reading before the ECO, rel9) | `signoff run` |
| clock-pin slew | at most 60 ps at TT | partition 27.9 ps (rel7), top passes (`clocks`) | `signoff run` |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | `signoff run` (`bench`) |
| bench | every run ends in BENCH PASS | 8 of 8 items in the partition, 15 of 15 at the top | `signoff run` |
| coverage | 90% of lines and branches | partition 99.8% and 99.8%; top 99.8% and 99.8% | `signoff run` |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 18 of 20; top passes (`mutants`, 2 of 2) | `signoff run` |
| cells a partition | 57,000 planned, at most 114,000 | 57,458 after synthesis, 65,444 placed | `signoff run` |
| cells in the top | 23,000 planned, at most 46,000 | 22,462 after synthesis, 31,170 in the final layout | `signoff run`, `make checks` |
| die area | at most 26,700 um2 a partition, 121,000 um2 top | 26,672 um2 and 120,832 um2 | `signoff run` (`goals`) |
| SLVT share | at most 35% a level | partition 15.2%, top 5.2% | `make checks` |
| utilization (cells and SRAMs over the core) | 48% partition, 52% top, within 3 points | partition 47.8%, top 53.5% | `make checks` |
| channels | at most 12 um | spine 11.87 um, column gap 1.94 um | `make checks` |
| routing | no open or short, DRC clean | 0 router violations after each level's ECO; `routing`, `lvs` and `drc` pass at both levels | `signoff run` |
| static IR drop | 3% a rail (0.5% in a partition, 2.5% in the top) | partition 0.128% (rel7); top passes (`ir`) | `signoff run` |
| power | no target; a sign-off figure | partition 31.00 mW, top 156.41 mW (workload, func, TT) | `signoff run` |
| RC correlation | 5% on every layer and on the 1,000 worst paths | **open**: every layer within 1.5% in the partition and 1.6% at the top; 107 and 232 of the 1,000 worst paths beyond 5% (medians -0.6% and -0.0%) | `make checks` |
| stage margins | reading at or below sign-off, at most 50 ps below | partition 34.6 and 32.6 ps below +3.8 ps; top 25.1 and 2.8 ps below +2.8 ps (tree and global route, less their margins) | `make checks` |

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
  partition's M6 keep-out and its abstract, a scripted ECO after routing,
  and at the top a port-register stage before it),
  with stages that rerun when their inputs' content changes.
- The per-layer RC table and the stage margins generated from the kit, and
  `make handoff` with the views of both levels and the flow set-up folder.
- Both levels signed off by `signoff` from a clean checkout, in run rel4
  (commit ce676f2) and again in release run rel5. The partition signed off
  again in rel7, with its hold miss of rel6 repaired by the ECO.
- The register ring's handshakes under both resets, in either order and
  from a random power-up state (commit 00b82a5), in RTL and testbench, and
  laid out at the top: both levels end in SIGNOFF PASS at commit a25cd9d
  (run rel10), with the top's port-register stage and a second ECO repair
  round on a fresh extraction.
- Flat timing across the levels, in both modes and at both corners, and
  the stage margins of both levels pass in `make checks` (rel10).
- The project's own scripts: scan shift through every chain, the four-state
  reset simulation, flat timing, utilization and channels, SLVT share, RC
  correlation and stage margins, each seen to fail on a bad input.

Open (an item with a key in `signoff/pending` names it):

- **The ECO's `ECO after` line** reads the timer after an extraction in
  the same session, which trial t41 showed keeps the extraction read before
  for the nets that stayed and no wire on the nets that changed; so that
  line is an estimate, not an extraction. At the top a second repair
  round now reads a fresh extraction of the first's database, which is how
  rel9's 0.26 ps miss was found and mended; that round's own `ECO after`
  line is still an estimate. The port-register stage writes and reads a
  SPEF instead; `flow/common/eco.tcl` has not been changed, since that
  would run the partition's ECO again. Sign-off's own extraction is not
  affected.
- **Repeated code:** the port-register stage repeats the register walk of
  `flow/ims/clock_tree.tcl` and the session set-up of
  `flow/common/eco.tcl`. Sharing them would change those files' sums and
  run the top's tree and the partition's ECO again, so it waits for the
  next change to them.
- **RC correlation** (`rc_ims_part`, `rc_ims`): every layer lies within
  1.6% at both levels in rel10 (the partition's M6 -1.4%, with the rules'
  isolated pattern), but the path figure fails at both levels (107 and 232
  of the 1,000 worst paths beyond 5% in rel10, medians -0.6% and -0.0%;
  174 at the top in rel6). On rel10's top, by net, the spine's nets carry
  56.8% of the path error, most of it capacitance per um (runs/rel10_run.rst). By net,
  capacitance per um carries 83% and 84% of the difference on those paths,
  on a few long nets in the partition and on the spine's buses at minimum
  spacing at the top (doc/flow_setup.rst). The attempts on this figure so
  far moved the table (dense shares, via allowance, wire resistance, M6
  pattern), and a spacing rule on the spine's buses does not fit in the
  spine (trial t37). Global-route settings for the strip, which now carries
  15% of the top's error, have not run.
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
- **CI time:** CI passed in 19 minutes (1,118 s) on commit 4941313, inside
  the aim of 20, but took 33 minutes (1,983 s) on commit ded96f5 with the
  same steps, so the aim is not held on every run. The partition's flow
  through detailed placement is most of it (1,587 s on commit 318be65):
  synthesis 5 minutes, timing-driven global placement 14 (its two repair
  rounds about 10) and detailed placement with its repair 3. Without
  timing-driven mode global placement took 3.4 minutes, but the repair
  after it ran over 15 and was stopped, so the mode stays. Without
  routability-driven mode, at CI's 2 threads, global placement took 13:00
  against 14:13 and the whole step 25 min 37 s against 26 min 27 s, too
  little to take.
- **Build time:** a whole `make signoff` from an empty build folder now
  takes longer than a working session: rel6 took about 7.7 h to the top's
  sign-off, rel7's partition alone took 4 h 15 min to its views (the ECO's
  hold round 1 h 5 min of it), and rel8's top took about 3 h 30 min from
  synthesis to its views and some 1 h 30 min more of sign-off. In rel9,
  from an empty folder at 8 threads, the partition took 2 h 20 min from
  synthesis to its final layout and the top about 2 h 30 min, with 40 to
  45 minutes of sign-off for each level. So release 1.2, which needs a
  `make signoff` from an empty folder, has not been run.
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
| `make ims_part-final`, `make ims-final` | the flow of each level to GDS (stages: synth, floorplan, place, cts, route, the top's port-register stage `make ims-pads`, eco, final, handoff) |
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
