include = "signoff/ims.limits.toml"
design = "design.json"

[vars]
part_views = "build/ims_part/handoff"

[files]
synth = "build/ims/results/asap7/ims/base/1_2_yosys.v"
odb = "build/ims/results/asap7/ims/base/6_final.odb"
gds = "build/ims/results/asap7/ims/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ims/ims_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ims/ims_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "ims_part"
lef = "$part_views/ims_part.lef"
lib = { slow = "$part_views/ims_part_slow.lib", typical = "$part_views/ims_part_typical.lib", fast = "$part_views/ims_part_fast.lib" }
gds = "build/ims_part/results/asap7/ims_part/base/6_final.gds"
report = "build/signoff/ims_part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops at the floorplan, and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_req", "u_ring.settings_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "requests and acknowledges of the four-phase settings and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_hold", "u_ring.status_hold"]
reason = "held words, captured only under the synchronized request and stable until the acknowledge falls"

[power]
mode = "func"
