#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

design=design.json
out=build/bench
build=1
while getopts "d:o:n" option; do
  case "$option" in
    d) design=$OPTARG ;;
    o) out=$OPTARG ;;
    n) build=0 ;;
    *) echo "usage: $0 [-d design.json] [-o folder] [-n: no rebuild] [text that selects runs ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$out"

# BUILD
# Memory and cell models stand in for the macros and kit cells that sign-off supplies.
python3 - "$design" > "$out/bench.env" <<'EOF' || { echo "cannot read $design"; exit 2; }
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if not bench:
    sys.exit("no bench entry")
files = [f for f in design["files"] if f not in bench["files"]] + bench["files"]
incs = design.get("inc", []) + bench.get("inc", [])
print("top=" + shlex.quote(bench["top"]))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("incs=(" + " ".join(shlex.quote("-I" + i) for i in incs) + ")")
print("runs=(" + " ".join(shlex.quote(p) for p in bench["plusargs"]) + ")")
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("timescale=" + shlex.quote(bench.get("timescale", "1ns/1ps")))
EOF
source "$out/bench.env"

if [ $build -eq 0 ] && [ -x "$out/obj/$top" ]; then
  echo "running the existing build of $top"
elif echo "building $top" && ! timeout 1200 verilator --binary --timing -j 2 -Wno-fatal --timescale "$timescale" \
     --top-module "$top" "${incs[@]}" "${files[@]}" rtl/models/*.sv tb/ims_tb_cells.sv \
     --Mdir "$out/obj" -o "$top" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  if [ $# -gt 0 ]; then
    wanted=0
    for pattern in "$@"; do
      case "$run" in *"$pattern"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/$top" $run "+period_ns=$period" > "$log" 2>&1
  code=$?
  tenths=$((($(date +%s%N) - start) / 100000000))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-30s %4d.%d s\n' "$name" $((tenths / 10)) $((tenths % 10))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-30s %4d.%d s  %s\n' "$name" $((tenths / 10)) $((tenths % 10)) "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "exit $code: $last")"
  fi
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run of $design matches: $*"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
