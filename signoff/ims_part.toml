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
