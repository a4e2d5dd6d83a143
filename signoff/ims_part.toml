include = "signoff/ims_part.limits.toml"
design = "designs/ims_part.json"

[files]
synth = "build/ims_part/results/asap7/ims_part/base/1_2_yosys.v"
odb = "build/ims_part/results/asap7/ims_part/base/6_final.odb"
gds = "build/ims_part/results/asap7/ims_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ims_part/ims_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ims_part/ims_part_shift.sdc"]

# Port budgets of the partition, derived from the top's floorplan in the floorplan notes
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The top's memories, which the partition's bench simulates around it
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops at the floorplan, and the chains are stitched after placement"

[power]
mode = "func"

# Port bench of the partition, with late MPM lists, fill gaps, held descriptors and resets in mid-stream
[[extra_bench]]
top = "ims_part_port_tb"
files = ["tb/unit/ims_part_tb_pkg.sv", "tb/ims_part_port_tb.sv"]
plusargs = ["+test=late +seed=11", "+test=late +part=3 +seed=2", "+test=reset +seed=5"]

[[coverage.exclude]]
module = "ims_lane_window"
text = ["default: end_sample = '0;"]
reason = "far lines are never used for a 64x64 CU and the line index is at most 2, so every issue matches one of the ten line and size items above the default."

[[coverage.exclude]]
module = "ims_refstore"
text = ["if (state_next == COPY && copy_en) begin"]
reason = "copy_en follows a CU start by REF_LAG (2) cycles, and the next start comes only after the whole issue of the CU, at least 32 cycles for an 8x8 CU at 8 lanes, so no start meets a copy."

[[allow]]
what = "unread_input"
names = ["cu_x[3]", "cu_y[3]", "mpm_modes[14]", "mpm_modes[15]", "mpm_modes[16]", "mpm_modes[17]", "mpm_modes[18]", "mpm_modes[19]", "mpm_modes[20]", "mpm_modes[21]", "mpm_modes[22]", "mpm_modes[23]", "mpm_modes[24]", "mpm_modes[25]", "mpm_modes[26]", "mpm_modes[27]"]
reason = "cu_bank gives the CU's quadrant, so bit 3 of cu_x and cu_y is not read; with LANES 8 the far-line slots take only the first two of the four non-planar MPMs (the specification, candidate slots), so entries 2 and 3 of mpm_modes are not read"
