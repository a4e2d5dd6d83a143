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

[[allow]]
what = "unread_input"
names = ["luma_tdata[0]", "luma_tdata[1]", "luma_tdata[10]", "luma_tdata[11]", "luma_tdata[20]", "luma_tdata[21]", "luma_tdata[30]", "luma_tdata[31]", "luma_tdata[40]", "luma_tdata[41]", "luma_tdata[50]", "luma_tdata[51]", "luma_tdata[60]", "luma_tdata[61]", "luma_tdata[70]", "luma_tdata[71]", "luma_tdata[80]", "luma_tdata[81]", "luma_tdata[90]", "luma_tdata[91]", "luma_tdata[100]", "luma_tdata[101]", "luma_tdata[110]", "luma_tdata[111]", "luma_tdata[120]", "luma_tdata[121]", "luma_tdata[130]", "luma_tdata[131]", "luma_tdata[140]", "luma_tdata[141]", "luma_tdata[150]", "luma_tdata[151]", "recon_data[0]", "recon_data[1]", "recon_data[10]", "recon_data[11]", "recon_data[20]", "recon_data[21]", "recon_data[30]", "recon_data[31]", "recon_data[40]", "recon_data[41]", "recon_data[50]", "recon_data[51]", "recon_data[60]", "recon_data[61]", "recon_data[70]", "recon_data[71]"]
reason = "the unit works on the 8 MSBs of Main 10 luma (the specification, intra mode search unit), so the two LSBs of each 10-bit sample of luma_tdata and recon_data are not read"

[[allow]]
what = "constant_output"
names = ["list_data[122]", "list_data[123]", "list_data[124]", "list_data[125]", "list_data[126]", "list_data[127]"]
reason = "bits 127 to 122 of a CU list word are zero (the interface, CU list out)"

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
scheme = "reset"
from = ["u_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "the clk domain's synchronized reset enters a two-flop synchronizer in ring_clk, which holds the ring side of both handshakes idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_req", "u_ring.settings_ack", "u_ring.status_req", "u_ring.status_ack"]
gated_by = ["u_ring.u_clk_live_sync.stage2", "u_ring.u_ring_live_sync.stage2"]
reason = "requests and acknowledges of the four-phase settings and status handshakes, each into a two-flop synchronizer. The handshakes' synchronizers are cleared while either side sees the other domain in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_hold", "u_ring.status_hold"]
reason = "held words, captured only under the synchronized request. Each is loaded only while both sides of its handshake are out of reset and idle, and either reset holds both sides idle, so it stays stable from its request until the acknowledge falls"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in the func mode, so the scan inputs reach no register's data there; the func SDC leaves them untimed for setup, and the shift mode times them"

[power]
mode = "func"

# Reset runs beyond the design's bench: a transfer in the first cycle after each reset, each reset swept across the ring's
# settings transfer, the read-back during rst_n, rst_n swept across a status transfer, and power-up from a random state
[[extra_bench]]
top = "ims_tb"
files = ["tb/ims_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_first", "+test=reset_cross", "+test=reset_readback", "+test=reset_status",
  "+test=reset_power +gap=5 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=reset_power +gap=150 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=reset_power +gap=3000 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=reset_power +gap=-20 +verilator+rand+reset+2 +verilator+seed+5"]

[[coverage.exclude]]
module = "ims"
text = ["(|far_wait_s) && (far_waits != 12'hfff)"]
reason = "no far-line slot waits at 8 lanes. The MPM list of a CU reaches the partitions at least four cycles before its far-line group (Design review, finding 1, with the neighbour-mode wire register), and a stall at any port delays the dispatch of the CU, which only adds to that margin."

[[coverage.exclude]]
module = "ims_seq"
text = ["if (!cur_far || list_ready) begin", "WAIT_MPM: begin", "if (list_ready) begin", "if (push && queue_count != 2'(take_queue)) begin"]
reason = "behind the top, the MPM list of a CU arrives before its fixed slots end, so the far-line group never waits (Design review, finding 1). The list of the next CU is formed only after the best entry of this CU, which follows its far-line group, so the list queue never holds two lists. The partition's port bench sends late lists and reaches these lines."

[[coverage.exclude]]
module = "ims_mpm"
text = ["assign ev_mode = pend_valid ? pend_mode : best_mode;", "if (best_valid && (pend_valid || !consume)) begin", "if (prev_ranked) begin"]
reason = "a best entry never waits in the pending register. It arrives after the MPM list of its own CU has been formed, because that list comes at least four cycles before the far-line group (Design review, finding 1, with the neighbour-mode wire register), and at least 32 cycles after the best entry before it (an 8x8 CU at 8 lanes), when the map write of at most 16 words has ended."

[[coverage.exclude]]
module = "ims_merge"
text = ["count_next[p] = 2'(rank_valid[p] ? 1 : 0);"]
reason = "a partition raises rank_first only with rank_valid, on the first of its six entries (Specification, Partition interface), so the arm for rank_first without rank_valid is never taken."

[[coverage.exclude]]
module = "ims_lane_window"
text = ["default: end_sample = '0;"]
reason = "far lines are never used for a 64x64 CU and the line index is at most 2, so every issue matches one of the ten line and size items above the default."

[[coverage.exclude]]
module = "ims_refstore"
text = ["if (state_next == COPY && copy_en) begin"]
reason = "copy_en follows a CU start by REF_LAG (2) cycles, and the next start comes only after the whole issue of the CU, at least 32 cycles for an 8x8 CU at 8 lanes, so no start meets a copy."
