#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

part_netlist=build/ims_part/results/asap7/ims_part/base/6_final.v
part_chains=build/ims_part/reports/asap7/ims_part/base/3_scan_chains.txt
top_netlist=build/ims/results/asap7/ims/base/6_final.v
top_chains=build/ims/reports/asap7/ims/base/3_scan_chains.txt
out=build/gate/scan
limit=7200
extra=

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh [-p NETLIST] [-c CHAINS] [-t NETLIST] [-s CHAINS] [-o FOLDER] [-l SECONDS] [-x CYCLES] [ims_part] [ims]
  -p  partition netlist, default build/ims_part/results/asap7/ims_part/base/6_final.v
  -c  its chain list, default build/ims_part/reports/asap7/ims_part/base/3_scan_chains.txt
  -t  top netlist, default build/ims/results/asap7/ims/base/6_final.v
  -s  its chain list, default build/ims/reports/asap7/ims/base/3_scan_chains.txt
  -o  work folder, default build/gate/scan
  -l  limit of each simulation in seconds, default 7200
  -x  cycles shifted after the longest chain has filled, default its length
The top runs flat, with the partition netlist in each of its four instances. Both levels run
by default, side by side.
EOF
}

while getopts "p:c:t:s:o:l:x:" option; do
  case "$option" in
    p) part_netlist=$OPTARG ;;
    c) part_chains=$OPTARG ;;
    t) top_netlist=$OPTARG ;;
    s) top_chains=$OPTARG ;;
    o) out=$OPTARG ;;
    l) limit=$OPTARG ;;
    x) extra=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(ims_part ims)

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# INPUTS
need_top=0
for level in "${levels[@]}"; do
  case "$level" in
    ims_part) ;;
    ims) need_top=1 ;;
    *) usage; exit 2 ;;
  esac
done
files=("$part_netlist" "$part_chains")
[ $need_top -eq 1 ] && files+=("$top_netlist" "$top_chains")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing: $file"
done
mkdir -p "$out"

# CHAIN LISTS
# A line is "index clock flops first last". Every other line but a comment is an error.
read_chains() {
  awk '/^#/ || NF == 0 { next }
       NF == 5 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $3 > 0 { print $1, $3; next }
       { print "unparsed line " NR ": " $0; exit 1 }' "$1"
}

declare -A length
part_list=$(read_chains "$part_chains") || fail "$part_chains: $(echo "$part_list" | tail -1)"
while read -r index count; do length[part$index]=$count; done <<< "$part_list"
[ "$(echo "$part_list" | awk '{print $1}' | sort -n | xargs)" = "0 1" ] \
  || fail "$part_chains: chains $(echo "$part_list" | awk '{print $1}' | xargs), not 0 1"
if [ $need_top -eq 1 ]; then
  top_list=$(read_chains "$top_chains") || fail "$top_chains: $(echo "$top_list" | tail -1)"
  while read -r index count; do length[top$index]=$count; done <<< "$top_list"
  [ "$(echo "$top_list" | awk '{print $1}' | sort -n | xargs)" = "8 9 10 11" ] \
    || fail "$top_chains: chains $(echo "$top_list" | awk '{print $1}' | xargs), not 8 9 10 11"
fi

# Every flop of a netlist must be in one of its chains. A miss is reported here and judged at
# the end, after the chains have run.
flops() {
  grep -cE '^\s*(SDF[HL]|DFF[HL]|DFFASR|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$1"
}
failed=0
part_flops=$(flops "$part_netlist")
part_sum=$((length[part0] + length[part1]))
if [ "$part_flops" -ne "$part_sum" ]; then
  echo "FAIL $part_netlist has $part_flops flops, its chains $part_sum"
  failed=$((failed + 1))
fi
if [ $need_top -eq 1 ]; then
  top_flops=$(flops "$top_netlist")
  top_sum=$((length[top8] + length[top9] + length[top10] + length[top11]))
  if [ "$top_flops" -ne "$top_sum" ]; then
    echo "FAIL $top_netlist has $top_flops flops, its chains $top_sum"
    failed=$((failed + 1))
  fi
fi

# MODELS
netlists=("$part_netlist")
[ $need_top -eq 1 ] && netlists+=("$top_netlist")
python3 tb/gate/gate_models.py --out "$out/models" "${netlists[@]}" || fail "cell models incomplete"

# RUNS
# Chains 0 to 7 of the top pass through the partitions, two through each.
run() {
  local level=$1
  local start
  local plusargs=()
  local sources=("$part_netlist")
  local defines=()
  start=$(date +%s)
  [ -n "$extra" ] && plusargs+=("+extra=$extra")
  if [ "$level" = ims ]; then
    defines=(-DIMS_TOP)
    sources=("$top_netlist" "$part_netlist")
    for chain in 0 1 2 3 4 5 6 7; do plusargs+=("+length$chain=${length[part$((chain % 2))]}"); done
    for chain in 8 9 10 11; do plusargs+=("+length$chain=${length[top$chain]}"); done
  else
    plusargs+=("+length0=${length[part0]}" "+length1=${length[part1]}")
  fi
  if ! timeout 1200 iverilog -g2012 "${defines[@]}" -s scan_tb -o "$out/$level.vvp" -f "$out/models/models.f" \
       tb/gate/scan_tb.sv "${sources[@]}" > "$out/$level.build.log" 2>&1; then
    echo "build failed, see $out/$level.build.log" > "$out/$level.log"
    return 1
  fi
  echo "built in $(($(date +%s) - start)) s" > "$out/$level.time"
  timeout "$limit" vvp -n "$out/$level.vvp" "${plusargs[@]}" > "$out/$level.log" 2>&1
  local code=$?
  echo "built and ran in $(($(date +%s) - start)) s" > "$out/$level.time"
  return $code
}

declare -A pid
for level in "${levels[@]}"; do
  run "$level" &
  pid[$level]=$!
done

for level in "${levels[@]}"; do
  wait "${pid[$level]}"
  code=$?
  log="$out/$level.log"
  echo "$level: $(cat "$out/$level.time" 2>/dev/null)"
  grep -E '^chain ' "$log" | sed 's/^/  /'
  if [ $code -ne 0 ] || [ "$(grep -cE '^SCAN PASS' "$log")" -ne 1 ] || grep -qE '^SCAN FAIL' "$log"; then
    failed=$((failed + 1))
    echo "  FAIL $level: $(grep -m1 -E '^SCAN FAIL|build failed' "$log" || echo "exit $code, see $log")"
  else
    echo "  PASS $level: $(grep -E '^SCAN PASS' "$log" | cut -d' ' -f3-)"
  fi
done
[ $failed -eq 0 ] && echo "SCAN SHIFT PASS" || echo "SCAN SHIFT FAIL"
[ $failed -eq 0 ]
