#!/usr/bin/env bash
# Unit synthesis of ims_lanes with the partition flow's settings (ASAP7 LVT, RVT
# and SLVT at SS, flops from LVT, no adder map, ABC speed script, the flow's
# don't-use cells), then OpenSTA at SS with the 946.9 ps clock. No placement,
# so no wire delay.
# Usage: tb/unit/lanes_synth.sh [LANES] [hier]
# With hier the modules keep their boundaries, for cell counts by module.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-16}
flatten=-flatten
keep=
if [ "${2:-}" = hier ]; then
  flatten=
  keep=--keep-hierarchy
fi
out=${LANES_BUILD:-$root/build/lanes}/synth$lanes${2:-}
kit=$FLOW_HOME/platforms/asap7
period=946.9
mkdir -p "$out"

libs=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    src=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
    zcat "$src" > "$out/${group}_${vt}_SS.lib"
    libs+=("$out/${group}_${vt}_SS.lib")
  done
  libs+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
seq=$(ls "$kit"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)

sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/ims_pkg.sv" > "$out/ims_pkg.sv"
grep -q "localparam int LANES = $lanes;" "$out/ims_pkg.sv"
files="$out/ims_pkg.sv"
for f in ims_lane_shift ims_lane_geometry ims_lane_window ims_lane_smooth ims_lane_planar ims_lane_interp \
         ims_satd ims_best6 ims_lanes; do
  files="$files $root/rtl/$f.sv"
done

lib_args=""
for lib in "${libs[@]}"; do
  lib_args="$lib_args -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
dont_use="$dont_use -dont_use DFFHQx4_ASAP7* -dont_use DFFLQx4_ASAP7* -dont_use DFFASRHQNx1_ASAP7*"

cat > "$out/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_L
set_load 3.898
CONSTR

cat > "$out/synth.ys" <<YOSYS
read_slang $files --top ims_lanes $keep
hierarchy -check -top ims_lanes
synth -top ims_lanes $flatten -noabc
opt -purge
dfflibmap -liberty $seq $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_speed.script $lib_args $dont_use -constr $out/abc.constr -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/stat.txt stat $lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/ims_lanes.v
YOSYS

timeout 3600 yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null

cat > "$out/sta.tcl" <<STA
foreach lib {${libs[*]}} { read_liberty \$lib }
read_verilog $out/ims_lanes.v
link_design ims_lanes
create_clock -name clk -period $period [get_ports clk]
set_input_delay 60 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.9 [all_outputs]
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_worst_slack -max
report_tns
STA
timeout 1800 sta -no_init -exit "$out/sta.tcl" > "$out/sta.txt" 2>&1

grep -E "cells$|Chip area" "$out/stat.txt"
grep -E "^worst slack|^tns" "$out/sta.txt"
grep -q "^worst slack" "$out/sta.txt"
