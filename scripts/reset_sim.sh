#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

part_netlist=build/ims_part/results/asap7/ims_part/base/6_final.v
top_netlist=build/ims/results/asap7/ims/base/6_final.v
out=build/gate/reset
limit=600

usage() {
  cat <<'EOF'
usage: scripts/reset_sim.sh [-p NETLIST] [-t NETLIST] [-o FOLDER] [-l SECONDS] [ims_part] [ims]
  -p  partition netlist, default build/ims_part/results/asap7/ims_part/base/6_final.v
  -t  top netlist, default build/ims/results/asap7/ims/base/6_final.v
  -o  work folder, default build/gate/reset
  -l  limit of each simulation in seconds, default 600
The top runs flat, with the partition netlist in each of its four instances. Both levels run
by default, side by side.
EOF
}

while getopts "p:t:o:l:" option; do
  case "$option" in
    p) part_netlist=$OPTARG ;;
    t) top_netlist=$OPTARG ;;
    o) out=$OPTARG ;;
    l) limit=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(ims_part ims)

fail() {
  echo "$1"
  echo "RESET SIM FAIL"
  exit 1
}

# INPUTS
netlists=("$part_netlist")
for level in "${levels[@]}"; do
  case "$level" in
    ims_part) ;;
    ims) netlists+=("$top_netlist") ;;
    *) usage; exit 2 ;;
  esac
done
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing: $file"
done
mkdir -p "$out"
python3 tb/gate/gate_models.py --out "$out/models" "${netlists[@]}" || fail "cell models incomplete"

# RUNS
run() {
  local level=$1
  local start
  local sources=("$part_netlist")
  local defines=()
  start=$(date +%s)
  if [ "$level" = ims ]; then
    defines=(-DIMS_TOP)
    sources=("$top_netlist" "$part_netlist")
  fi
  if ! timeout 1200 iverilog -g2012 "${defines[@]}" -s reset_tb -o "$out/$level.vvp" -f "$out/models/models.f" \
       tb/gate/reset_tb.sv "${sources[@]}" > "$out/$level.build.log" 2>&1; then
    echo "build failed, see $out/$level.build.log" > "$out/$level.log"
    return 1
  fi
  timeout "$limit" vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
  local code=$?
  echo "built and ran in $(($(date +%s) - start)) s" > "$out/$level.time"
  return $code
}

declare -A pid
for level in "${levels[@]}"; do
  run "$level" &
  pid[$level]=$!
done

failed=0
for level in "${levels[@]}"; do
  wait "${pid[$level]}"
  code=$?
  log="$out/$level.log"
  echo "$level: $(cat "$out/$level.time" 2>/dev/null)"
  grep -E ' at release ' "$log" | sed 's/^/  /'
  if [ $code -ne 0 ] || [ "$(grep -cE '^RESET PASS' "$log")" -ne 1 ] || grep -qE '^RESET FAIL' "$log"; then
    failed=$((failed + 1))
    echo "  FAIL $level: $(grep -m1 -E '^RESET FAIL|build failed' "$log" || echo "exit $code, see $log")"
  else
    echo "  PASS $level: $(grep -E '^RESET PASS' "$log" | cut -d' ' -f3-)"
  fi
done
[ $failed -eq 0 ] && echo "RESET SIM PASS" || echo "RESET SIM FAIL"
[ $failed -eq 0 ]
