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
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name  $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  (exit $status, log $out/$name.log)"
    tail -n 15 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 started status
  shift
  started=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  finish_step "$name" $status $(( $(date +%s) - started ))
}

# A background step writes its own time, so that a later wait does not add the flow's.
background_step() {
  local name=$1 started status
  shift
  started=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  echo $(( $(date +%s) - started )) > "$out/$name.seconds"
  return $status
}

finish_background() {
  local name=$1 job=$2 status
  wait "$job"
  status=$?
  finish_step "$name" $status "$(cat "$out/$name.seconds" 2>/dev/null || echo unknown)"
}

# FUNCTION, IN THE BACKGROUND
# The sign-off tool's function checks take minutes each, so they run beside the flow.
# The top gets four cores, because its mutant proofs set the time of this part, and
# with the flow's eight openroad threads the machine's 15 cores are not oversubscribed.
checks=lock,design,bench,coverage,mutants
background_step signoff_ims_part timeout 150m signoff run signoff/ims_part.toml -j 2 --only $checks \
  --out "$out/signoff/ims_part" &
part_job=$!
background_step signoff_ims timeout 150m signoff run signoff/ims.toml -j 4 --only $checks \
  --out "$out/signoff/ims" &
top_job=$!

# MODEL
step model_tests timeout 10m python3 model/test_model.py
step cases_check timeout 10m python3 model/make_cases.py --check

# UNIT TESTS AND PROOFS
# The tests of mutants that no port check can see
step unit_shift timeout 20m tb/unit/shift_run.sh
step unit_seq timeout 20m tb/unit/seq_run.sh
step fault_proofs timeout 30m tb/unit/fault_proof.sh

# FLOW
step flow_ims_part timeout 150m make ci-flow
step floorplan_check timeout 30m make ci-check-floorplan
step early timeout 90m make ci-early

finish_background signoff_ims_part "$part_job"
finish_background signoff_ims "$top_job"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
