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

# SUMS
(cd "$out" && find ims_part ims flow_setup -type f | sort | xargs sha256sum) > "$out/SHA256SUMS"
echo "handoff_collect: $(wc -l < "$out/SHA256SUMS") files in $out"
