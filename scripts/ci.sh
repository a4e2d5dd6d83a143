#!/usr/bin/env bash
# usage: scripts/ci.sh   (from any folder; logs in build/ci)
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

finish_step() {
  local name=$1 status=$2 started=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name  $(( $(date +%s) - started )) s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  (exit $status, log $out/$name.log)"
    tail -n 15 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 started
  shift
  started=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  finish_step "$name" $? "$started"
}

# FUNCTION, IN THE BACKGROUND
# The sign-off tool's function checks take minutes each, so they run beside the flow.
started=$(date +%s)
timeout 150m signoff run signoff/ims_part.toml -j 2 --only lock,design,bench,mutants \
  --out "$out/signoff/ims_part" > "$out/signoff_ims_part.log" 2>&1 &
part_job=$!
timeout 150m signoff run signoff/ims.toml -j 2 --only lock,design,bench,mutants \
  --out "$out/signoff/ims" > "$out/signoff_ims.log" 2>&1 &
top_job=$!

# MODEL
step model_tests timeout 10m python3 model/test_model.py
step cases_check timeout 10m python3 model/make_cases.py --check

# FLOW
step flow_ims_part timeout 150m make ci-flow
step floorplan_check timeout 30m make ci-check-floorplan
step early timeout 90m make ci-early

wait "$part_job"
finish_step signoff_ims_part $? "$started"
wait "$top_job"
finish_step signoff_ims $? "$started"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
