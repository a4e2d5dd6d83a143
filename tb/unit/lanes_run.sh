#!/usr/bin/env bash
# Lint, build and run the ims_lanes unit testbench for LANES 16 and 8: one run
# that puts every mode on every size, line and block, then random runs.
# Usage: tb/unit/lanes_run.sh [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LANES_BUILD:-$root/build/lanes/unit}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

rtl=(ims_lane_shift.sv ims_lane_geometry.sv ims_lane_window.sv ims_lane_smooth.sv ims_lane_planar.sv
     ims_lane_interp.sv ims_satd.sv ims_best6.sv ims_lanes.sv)

mkdir -p "$out"
status=0

for lanes in 16 8; do
  work=$out/lanes$lanes
  mkdir -p "$work"
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/ims_pkg.sv" > "$work/ims_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$work/ims_pkg.sv"
  files=("$work/ims_pkg.sv")
  for f in "${rtl[@]}"; do
    files+=("$root/rtl/$f")
  done

  # Unused parameters of the package belong to other units.
  timeout 300 verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ims_lanes "${files[@]}"

  timeout 900 verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ims_lanes_tb -Mdir "$work/obj" -o sim \
    "${files[@]}" "$root/tb/unit/ims_lanes_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "lanes_run: LANES $lanes build failed, see $work/build.log"; exit 1; }

  for seed in exhaustive "${seeds[@]}"; do
    vectors=$work/seed$seed
    if [ "$seed" = exhaustive ]; then
      python3 "$root/tb/unit/lanes_model.py" --out "$vectors" --seed 100 --lanes "$lanes" --exhaustive
    else
      python3 "$root/tb/unit/lanes_model.py" --out "$vectors" --seed "$seed" --lanes "$lanes"
    fi
    if timeout 1800 "$work/obj/sim" +dir="$vectors" > "$vectors/sim.log" 2>&1 \
       && grep -q "ims_lanes_tb: PASS" "$vectors/sim.log"; then
      grep "ims_lanes_tb:" "$vectors/sim.log"
    else
      echo "lanes_run: LANES $lanes seed $seed FAILED, see $vectors/sim.log"
      tail -n 25 "$vectors/sim.log"
      status=1
    fi
  done
done

exit $status
