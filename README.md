# Nopal-IMD intra mode search unit

`ims` searches VVC intra modes ahead of the RDO stage of a broadcast encoder.
It takes original luma as 4x4 blocks, predicts every CU of each 128x128 CTU
(sizes 8 to 64) with 2 x LANES candidates on reference lines at distances 1, 2
and 4, ranks them by 4x4 Hadamard SATD and sends six ranked (mode, line) pairs
for each CU. The top schedules CUs, derives MPMs and merges the rankings of four
hardened partitions (`ims_part`, `u_part0` to `u_part3`). The target is
1.056 GHz at the slow corner of ASAP7, with OpenROAD-flow-scripts and our own
Tcl hooks.

![The top at placement, run r06: the west strip with its four SRAMs, the four partitions as macros and the spine](runs/r06_top_place.png)

## Status

Both levels are placed at full size with LANES 8, and placed setup meets the
1.056 GHz period at the slow corner at both levels. The design is **not signed
off**: clock trees, routing, GDS and the whole `signoff run` have not been run
yet. Figures below come from the runs named in `runs/table.rst`; the RTL and
bench figures from commit c0db6bc unless the row says otherwise.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock at SS, placed | 946.9 ps, WNS within 5% (-47 ps) | ims_part slack +8.1 ps; ims slack +39.6 ps | r07 (RTL 093faeb), r06 |
| CTU throughput | at most 32,768 cycles | 32,768 cycles, far-line waits 0 | bench run workload |
| bench | every run ends in BENCH PASS, under 40 s | 11 of 11 pass at both levels, 22 s (scripts/bench.sh) | c0db6bc |
| mutants, top | 26 of 30 and 14 of 20 | both items passed | `signoff run --only mutants`, c96f649 |
| cells a partition | 27,000 planned | 61,589 after synthesis, 60,809 placed | r02, r07 |
| cells in the top | 16,000 planned | 22,500 after synthesis, 22,484 placed | r06 |
| SLVT share | at most 35% a level | 14.0% partition, 6.0% top | r07, r06 |
| utilization | 48% partition, 52% top | about 43% partition, 37.8% top | r07, r06 |
| routing, IR drop, RC correlation, stage margins | see the specification | not run yet | |

## Closed and open

Closed:

- Specification, interface, schedule, floorplan, integration notes and the
  design review in `doc/`.
- Reference model with its own tests; every CU list word of every test case is
  checked bit for bit against it.
- The whole RTL at full size, LANES set to 8 from the first synthesis
  (65,286 cells at 16 lanes, 61,589 at 8; runs/r02).
- Self-checking top-level testbench, eleven runs, passing at both levels in
  `signoff run --only lock,design,bench`; the partition also passes alone
  against the model (`scripts/partcheck.sh all`).
- SDC by mode at both levels, flow set-up generated from the kit, own hooks
  for floorplan, pins, power grid and scan flop swap; both levels placed.

Open:

- Partition size is 2.3 times the planned 27,000 cells; the reference store
  and the lane window select set it, not LANES. The cores grow with it.
- Top utilization is 37.8% against 52% (r06).
- The partition of r07 predates commits c2c44a3 and af71455; the top of r06
  used the partition views of r05.
- Scan chains are not stitched, no clock tree, routing, GDS, ECO or hand-off
  views yet, and no whole `signoff run`; the project's own scripts (scan
  shift, four-state reset simulation, flat timing, RC correlation, stage
  margins, clock-pin slew) are not written yet.
- Partition mutants and coverage at both levels are still being answered;
  the state is in `runs/v*.rst` where present.
- The locked planned sizes (`cells` of 54,000 a partition and 32,000 in the
  top) are twice the specification's estimates of 27,000 and 16,000.

## Use

The test command, which CI runs:

    scripts/ci.sh

It runs the sign-off tool's lock, design and bench checks and the mutant
analysis at both levels, the model's own tests, the partition flow through
placement with its constraint and supply checks, `signoff run --early`
at both levels and the floorplan check.

Other targets:

| command | what it does |
| --- | --- |
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run |
| `scripts/partcheck.sh all` | runs each partition alone against the reference model |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/make_cases.py --check` | regenerates the test cases and compares them |
| `make ims_part-place`, `make ims-place` | the flow of each level up to placement |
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
