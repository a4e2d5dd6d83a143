#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/partcheck
lanes=
range=
order=index
parts="0 1 2 3"
plusargs=
limit=900

usage() {
  cat <<'EOF'
usage: scripts/partcheck.sh [-l LANES] [-c FIRST[:COUNT]] [-o ORDER] [-p PARTS] [-a PLUSARGS] [-t SECONDS] [CASE ... | all]
  CASE       folder name in tests/cases, or a path to another case folder, default small
  -l LANES   build with a copy of the package set to 8 or 16 lanes
  -c RANGE   only these CUs of the case's list order
  -o ORDER   reference words of a CU by index (default), reverse or shuffle
  -p PARTS   partitions to run, default "0 1 2 3"
  -a ARGS    bench plusargs: +mpm_lag=N, +mpm_early, +word_gap=N, +hold_valid, +trace
  -t SECONDS limit of each run, default 900
EOF
}

while getopts "l:c:o:p:a:t:" option; do
  case "$option" in
    l) lanes=$OPTARG ;;
    c) range=$OPTARG ;;
    o) order=$OPTARG ;;
    p) parts=$OPTARG ;;
    a) plusargs=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(small)
if [ "${cases[0]}" = all ]; then
  cases=()
  for folder in tests/cases/*/; do
    cases+=("$(basename "$folder")")
  done
fi
package=rtl/ims_pkg.sv
if [ -n "$lanes" ]; then
  out=$out/lanes$lanes
  mkdir -p "$out"
  package=$out/ims_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" rtl/ims_pkg.sv > "$package"
  if ! grep -q "localparam int LANES = $lanes;" "$package"; then
    echo "FAIL the LANES line of rtl/ims_pkg.sv was not found"
    exit 1
  fi
fi
mkdir -p "$out"

# BUILD
# Submodules are found by name in rtl, and the kit's clock gate comes from its simulation model.
echo "building ims_part_model_tb"
if ! timeout 1200 verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
     --assert --no-stop-fail --timescale 1ns/1ps --top-module ims_part_model_tb \
     -y rtl -y rtl/models "$package" tb/unit/ims_part_cells.sv tb/unit/ims_part_model_tb.sv \
     --Mdir "$out/obj" -o sim > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL build, see $out/build.log"
  exit 1
fi

# RUNS
passed=0
failed=0
for case in "${cases[@]}"; do
  folder=tests/cases/$case
  case $case in */*) folder=$case ;; esac
  name=$(basename "$case")${range:+_${range/:/+}}
  [ "$order" = index ] || name=${name}_$order
  vectors=$out/$name
  rm -rf "$vectors"
  if ! timeout 600 python3 model/part_vectors.py "$folder" --out "$vectors" --order "$order" ${range:+--cus "$range"} ${lanes:+--lanes "$lanes"} \
       > "$out/$name.vectors.log" 2>&1; then
    tail -5 "$out/$name.vectors.log"
    echo "FAIL $name: vectors"
    failed=$((failed + 1))
    continue
  fi
  sed 's/^/  /' "$out/$name.vectors.log"

  for part in $parts; do
    log=$vectors/p$part.log
    # shellcheck disable=SC2086
    timeout "$limit" "$out/obj/sim" +dir="$vectors" +part="$part" $plusargs > "$log" 2>&1
    status=$?
    summary=$(grep -m 1 -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" \
       && ! grep -q -e '%Error' -e 'Assertion failed' -e 'TB ERROR' "$log"; then
      echo "PASS $name p$part: $summary"
      passed=$((passed + 1))
    else
      echo "FAIL $name p$part (exit $status): ${summary:-no summary}, see $log"
      grep -m 8 -e 'FIRST MISMATCH' -e 'TB ERROR' -e 'STALL' -e 'PROTOCOL' -e '%Error' "$log" | sed 's/^/  /'
      failed=$((failed + 1))
    fi
    grep -e '^PORT' "$log" | tail -1 | sed 's/^/  /'
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
