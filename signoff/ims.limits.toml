kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9469
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["luma_*"]
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.379]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["list_*"]
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.473]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_ctu_cycles"
max = 32768

[[goal]]
figure = "die_area_um2"
max = 121000
