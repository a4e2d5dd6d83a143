#!/usr/bin/env bash
# Builds the ims_seq unit testbench and runs it once for each partition.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SEQ_BUILD:-$root/build/seq/unit}
mkdir -p "$out"

timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module ims_seq_tb -Mdir "$out/obj" -o sim \
  "$root/rtl/ims_pkg.sv" "$root/rtl/ims_seq.sv" "$root/tb/unit/ims_seq_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "seq_run: build failed, see $out/build.log"; exit 1; }

status=0
for part in 0 1 2 3; do
  log=$out/part$part.log
  if timeout 120 "$out/obj/sim" +part=$part +seed=$((part + 1)) > "$log" 2>&1 \
     && grep -q "^ims_seq_tb: PASS" "$log" && ! grep -q -e "%Error" -e "Assertion failed" "$log"; then
    grep "^ims_seq_tb: partition" "$log"
  else
    echo "seq_run: partition $part FAILED, see $log"
    grep -E "^MISS|%Error|Assertion" "$log" | head -n 4
    status=1
  fi
done
exit $status
