#!/bin/bash
# Usage: scripts/handoff_collect.sh BUILD OUT
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD OUT" >&2
  exit 2
fi
build=$1
out=$2

fail() {
  echo "handoff_collect: $*" >&2
  exit 1
}

# VIEWS OF EACH LEVEL
# The final netlist, SPEF and GDS take the level's name here. The flow's own 6_final.sdc is
# left behind, since it leaves scan_en free; the two mode SDCs stand for it.
for level in ims_part ims; do
  views=$build/$level/handoff
  [ -d "$views" ] || fail "no hand-off views in $views"
  rm -rf "$out/$level"
  mkdir -p "$out/$level"
  for name in $level.lef $level\_func.sdc $level\_shift.sdc \
              $level\_{slow,typical,fast}.lib $level\_shift_{slow,typical,fast}.lib; do
    [ -s "$views/$name" ] || fail "$views/$name is missing or empty"
    cp "$views/$name" "$out/$level/$name"
  done
  for suffix in v spef gds; do
    [ -s "$views/6_final.$suffix" ] || fail "$views/6_final.$suffix is missing or empty"
    cp "$views/6_final.$suffix" "$out/$level/$level.$suffix"
  done
done

# FLOW SET-UP
setup=$build/setup
rm -rf "$out/flow_setup"
mkdir -p "$out/flow_setup"
for name in setup.mk cells.tcl rc.tcl ims_part.mk ims.mk; do
  [ -s "$setup/$name" ] || fail "$setup/$name is missing or empty"
  cp "$setup/$name" "$out/flow_setup/$name"
done
note=$(dirname "$0")/../doc/flow_setup.rst
[ -s "$note" ] || fail "$note is missing or empty"
cp "$note" "$out/flow_setup/flow_setup.rst"

# CORRELATION
# The RC and stage-margin logs of the last own checks on this build, which justify the table and
# the margins. Without them the folder holds the set-up alone, and that is said.
for level in ims_part ims; do
  for name in rc margin; do
    log=$build/checks/$level/$name.log
    if [ -s "$log" ]; then
      cp "$log" "$out/flow_setup/${level}_$name.log"
    else
      echo "handoff_collect: no $log, so the folder has no $name figures of $level"
    fi
  done
done

# SUMS
(cd "$out" && find ims_part ims flow_setup -type f | sort | xargs sha256sum) > "$out/SHA256SUMS"
echo "handoff_collect: $(wc -l < "$out/SHA256SUMS") files in $out"
