#!/usr/bin/env bash
# Builds and runs the partition unit bench with 16 and with 8 lanes, each from a copy of the
# package with its LANES line set, on a stand-in lane datapath that returns known entries and on
# the real one.
# Usage: tb/unit/ims_part_run.sh [lanes16|lanes8|real16|real8 ...]   (default: all four)
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/ims_part/bench}
RTL=$ROOT/rtl
TB=$ROOT/tb/unit
mkdir -p "$OUT"

CONFIGS=("$@")
[ ${#CONFIGS[@]} -eq 0 ] && CONFIGS=(lanes16 lanes8 real16 real8)

failed=0
passed=0

build() {
  local config=$1 package=$2 lanes
  # The real lane datapath and its submodules are found by name in rtl, with the checker bound to it.
  if [ "${config#real}" != "$config" ]; then
    lanes=(-y "$RTL" "$TB/ims_part_bind.sv")
  else
    lanes=("$TB/ims_part_lanes_standin.sv")
  fi
  timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --timescale 1ns/1ps --top-module ims_part_tb -Mdir "$OUT/obj_$config" -o sim \
    "$package" "$TB/ims_part_cells.sv" "$RTL/ims_clock_gate.sv" "$RTL/ims_sram_256x128.sv" \
    "$RTL/models/fakeram_256x128.sv" "$RTL/ims_refstore.sv" "$RTL/ims_seq.sv" "$RTL/ims_part.sv" \
    "$TB/ims_part_tb_pkg.sv" "$TB/ims_part_view_check.sv" "${lanes[@]}" \
    "$TB/ims_part_tb.sv" > "$OUT/build_$config.log" 2>&1
}

run() {
  local config=$1 args=$2 name log
  name="$config $args"
  log="$OUT/run_${config}_$(echo "$args" | sed 's/[ +=]/_/g').log"
  (cd "$ROOT" && timeout 120 "$OUT/obj_$config/sim" $args) > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $log)"
    grep -m 5 -e 'BENCH' -e '%Error' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

for config in "${CONFIGS[@]}"; do
  case $config in
    lanes16|real16)
      lanes=16
      runs=("+test=quadrant +part=0" "+test=quadrant +part=2 +top_stages=3" "+test=edges +part=1" "+test=mpm_wait +part=2"
            "+test=mpm_mixed +part=3 +seed=2" "+test=far_off +part=3" "+test=reset +part=0 +seed=3")
      ;;
    lanes8|real8)
      lanes=8
      runs=("+test=quadrant +part=1" "+test=quadrant +part=3 +top_stages=3" "+test=edges +part=2"
            "+test=mpm_wait +part=3" "+test=far_off +part=0")
      ;;
    *)
      echo "FAIL unknown configuration $config"
      failed=$((failed + 1))
      continue
      ;;
  esac
  package=$OUT/ims_pkg_lanes$lanes.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$RTL/ims_pkg.sv" > "$package"
  if ! grep -q "localparam int LANES = $lanes;" "$package"; then
    echo "FAIL $config: the LANES line of the package was not found"
    failed=$((failed + 1))
    continue
  fi
  if ! build "$config" "$package"; then
    echo "FAIL $config: build failed, see $OUT/build_$config.log"
    failed=$((failed + 1))
    continue
  fi
  for args in "${runs[@]}"; do
    run "$config" "$args"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
