#!/usr/bin/env bash
# Builds and runs the ims_lane_shift unit testbench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SHIFT_BUILD:-$root/build/shift/unit}
mkdir -p "$out"

timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ims_lane_shift_tb -Mdir "$out/obj" -o sim \
  "$root/rtl/ims_lane_shift.sv" "$root/tb/unit/ims_lane_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "shift_run: build failed, see $out/build.log"; exit 1; }

if timeout 120 "$out/obj/sim" > "$out/sim.log" 2>&1 && grep -q "^ims_lane_shift_tb: PASS" "$out/sim.log"; then
  grep "^ims_lane_shift_tb:" "$out/sim.log"
else
  echo "shift_run: FAILED, see $out/sim.log"
  grep -E "^(MISS|ims_lane_shift_tb:)" "$out/sim.log" | head -n 12
  exit 1
fi
