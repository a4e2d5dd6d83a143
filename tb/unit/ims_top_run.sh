#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/top/unit
mkdir -p "$out"

rtl="rtl/ims_pkg.sv rtl/ims_sync.sv rtl/ims_reset_sync.sv rtl/ims_sram_256x64.sv rtl/ims_sram_64x28.sv
     rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x28.sv rtl/ims_mpm_derive.sv rtl/ims_merge.sv
     rtl/ims_list_fifo.sv rtl/ims_ingest.sv rtl/ims_sched.sv rtl/ims_refdist.sv rtl/ims_recon.sv
     rtl/ims_edge.sv rtl/ims_mpm.sv rtl/ims_clock_gate.sv rtl/ims.sv"
models="tb/unit/ims_top_ring_model.sv tb/unit/ims_top_part_model.sv tb/unit/ims_top_cells.sv"

timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ims_top_tb \
  -Mdir "$out/obj" -o ims_top_tb $rtl $models tb/unit/ims_top_tb.sv > "$out/build.log" 2>&1 \
  || { echo "build failed, see $out/build.log"; exit 1; }

status=0
run() {
  local name=$1
  shift
  local dir="$out/$name"
  mkdir -p "$dir"
  if ! timeout 300 "$out/obj/ims_top_tb" "$@" +log="$dir/list.log" +partlog="$dir/part.log" > "$dir/sim.log" 2>&1; then
    echo "$name: simulation failed"
    status=1
    return
  fi
  if ! grep -q "TB DONE" "$dir/sim.log" || grep -q "STANDIN ERROR\|TB FAIL" "$dir/sim.log"; then
    echo "$name: $(grep -m3 'STANDIN ERROR\|TB FAIL' "$dir/sim.log" || tail -1 "$dir/sim.log")"
    status=1
  fi
  grep "TB DONE\|STANDIN part" "$dir/sim.log" | sed "s/^/$name: /"
  local case_dir
  case_dir=$(echo "$@" | sed -n 's/.*+case=\([^ ]*\).*/\1/p')
  python3 tb/unit/ims_top_check.py "$case_dir" "$dir/part.log" "$dir/list.log" > "$dir/check.log" 2>&1 || status=1
  sed "s/^/$name: /" "$dir/check.log" | tail -12
}

cases=${*:-workload edges narrow partial flat small}
for name in $cases; do
  run "$name" +case=tests/cases/$name
done
if [ $# -eq 0 ]; then
  run workload_slow +case=tests/cases/workload +ready=1 +recon_delay=300 +luma_gap=3
  run edges_early +case=tests/cases/edges +early_settings +ready=1 +luma_gap=40
  run narrow_slow +case=tests/cases/narrow +recon_delay=2000 +ready=1
  run partial_stress +case=tests/cases/partial +early_settings +luma_gap=7 +recon_delay=500 +ready=1
  run edges_enable +case=tests/cases/edges +enable_hold=200
fi
exit $status
