#!/usr/bin/env bash
# Proves that a fault changes no output of its miter, from a start of zeros, and that the miter
# sees the fault once the miter's conditions are dropped.
# Usage: tb/unit/fault_proof.sh [interp_load|sched_reset ...]   (default: both)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PROOF_BUILD:-$root/build/fault_proof}
proofs=("$@")
[ ${#proofs[@]} -eq 0 ] && proofs=(interp_load sched_reset)
mkdir -p "$out"
status=0

# Copy of module $1 from $2 with the text $3 replaced by $4, exactly once
make_fault() {
  local module=$1 source=$2 from=$3 to=$4 target=$5
  python3 - "$module" "$source" "$from" "$to" "$target" <<'PY' || return 1
import sys
module, source, old, new, target = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"fault_proof: the faulted text occurs {text.count(old)} times in {source}")
header = f"module {module} "
if text.count(header) != 1:
    sys.exit(f"fault_proof: no single module {module} in {source}")
text = text.replace(old, new).replace(header, f"module {module}_fault ")
open(target, "w").write(text)
PY
}

# Miter to AIGER with zero initial values, then ABC
run_abc() {
  local name=$1 top=$2 files=$3 override=$4 log=$5
  timeout 600 yosys -q -l "$log.yosys" -p "read_slang $files --top $top $override; proc; flatten; memory; opt;
    setundef -zero -init; techmap; opt -fast; dffunmap; aigmap; write_aiger -zinit $log.aig" \
    > /dev/null 2>&1 || { echo "fault_proof: $name: yosys failed, see $log.yosys"; return 2; }
  timeout 600 yosys-abc -c "read $log.aig; print_stats; strash; dprove -v" > "$log" 2>&1
  local abc=$?
  if [ $abc -ne 0 ]; then
    echo "fault_proof: $name: yosys-abc stopped with status $abc, see $log"
    return 2
  fi
  if grep -q "Networks are equivalent" "$log"; then
    return 0
  elif grep -q "Networks are not equivalent" "$log"; then
    return 1
  fi
  echo "fault_proof: $name: undecided, see $log"
  return 2
}

for proof in "${proofs[@]}"; do
  work=$out/$proof
  mkdir -p "$work"
  case $proof in
    interp_load)
      # The planar flag of the interpolation stage loaded in every cycle
      make_fault ims_lane_interp "$root/rtl/ims_lane_interp.sv" \
        "    if (ROWS == 4 || load) begin
      prep_sample <= sample;
      prep_diff <= diff;
      prep_planar <= planar;" \
        "    prep_planar <= planar;
    if (ROWS == 4 || load) begin
      prep_sample <= sample;
      prep_diff <= diff;" \
        "$work/fault.sv" || { status=1; continue; }
      files="$root/rtl/ims_lane_shift.sv $root/rtl/ims_lane_interp.sv $work/fault.sv $root/tb/unit/ims_interp_load_miter.sv"
      top=ims_interp_load_miter
      condition=PLANAR_HELD
      ;;
    sched_reset)
      # cu_valid of the scheduler without its reset
      make_fault ims_sched "$root/rtl/ims_sched.sv" \
        "      cu_valid   <= 1'b0;
    end else begin
      cu_valid <= dispatch;" \
        "    end else begin
    end
    cu_valid <= dispatch;
    if (rst_n) begin" \
        "$work/fault.sv" || { status=1; continue; }
      files="$root/rtl/ims_sched.sv $work/fault.sv $root/tb/unit/ims_sched_reset_miter.sv"
      top=ims_sched_reset_miter
      condition=RESET_HELD
      ;;
    *)
      echo "fault_proof: unknown proof $proof"
      status=1
      continue
      ;;
  esac

  run_abc "$proof" "$top" "$files" "" "$work/proof.log"
  verdict=$?
  run_abc "$proof without its conditions" "$top" "$files" "-G $condition=0" "$work/open.log"
  control=$?
  frame=$(grep -o "asserted in frame [0-9]*" "$work/open.log" | head -n 1)
  if [ $verdict -eq 0 ] && [ $control -eq 1 ]; then
    echo "fault_proof: $proof: without its conditions the miter fails ($frame)"
    echo "fault_proof: $proof: proved"
  else
    [ $verdict -eq 1 ] && echo "fault_proof: $proof: FAILED, the fault shows under the conditions, see $work/proof.log"
    [ $control -eq 0 ] && echo "fault_proof: $proof: FAILED, the miter sees no fault even without its conditions"
    status=1
  fi
done

exit $status
