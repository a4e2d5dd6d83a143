// RING SIDE STATE
logic [2:0]  ring_rst_history = 3'b111;  // ring_rst_n at the last three ring_clk edges, newest in bit 0
longint      ring_cycle = 0;
bit          ring_armed = 1'b0;
bit          ring_frame_in_last = 1'b0;
logic [30:0] ring_settings = RESET_SETTINGS;
bit          ring_reset_seen = 1'b0;
int          ring_resets = 0;

// What the read-back word loaded at the end of the last frame must hold
bit          readback_known = 1'b0;
logic [30:0] expect_settings = RESET_SETTINGS;
bit          expect_status_known = 1'b0;
int          expect_ctus_low = 0;
int          expect_ctus_high = 0;
logic [1:0]  expect_sticky_start = '0;
logic [1:0]  expect_sticky_end = '0;
int          expect_clk_resets = 0;
int          far_waits_seen = 0;
int          far_waits_resets = -1;

always @(posedge ring_clk) begin : ring_side
  bit in_reset;
  bit reset_edge;
  ring_cycle++;
  in_reset = ring_armed && !ring_rst_history[2];
  reset_edge = !ring_rst_history[1];
  if (ring_armed) begin
    assert (!$isunknown({ring_frame_out, ring_out})) else bench_fail("X on ring_frame_out or ring_out");
    if (in_reset)
      assert (!ring_frame_out && !ring_out)
        else bench_fail("ring_frame_out or ring_out high while ring_rst_n holds the ring in reset");
    else
      assert (ring_frame_out == ring_frame_in_last)
        else bench_fail("ring_frame_out is not ring_frame_in one ring_clk cycle later");
  end
  if (reset_edge) begin
    if (ring_rst_history[2]) ring_resets++;
    ring_settings = RESET_SETTINGS;
    readback_known = 1'b0;
    ring_reset_seen = 1'b1;
  end
  ring_frame_in_last = ring_frame_in;
  ring_rst_history = {ring_rst_history[1:0], ring_rst_n};
  if (ring_cycle >= 3) ring_armed = 1'b1;
end

// RING RESET SEEN FROM CLK
// From the third clk edge with ring_rst_n low the clk side ignores requests, so
// no setting may change until ring_rst_n rises. Only enable shows at a port: a
// picture's first beat held back by enable 0 must not be taken in that span.
// A write applied just before the span may still open the port a few cycles
// into it, so the check starts ENABLE_LAG edges later.
localparam int ENABLE_LAG = 8;

int ring_low_edges = 0;        // consecutive clk edges that sampled ring_rst_n low
bit enable_awaited = 1'b0;     // set by a run once enable 0 holds a first beat back
bit enable_watch = 1'b0;
int enable_taken_edges = -1;   // ring_low_edges when that beat was taken

always @(posedge clk) begin : ring_reset_settings
  bit taken;
  taken = luma_tvalid && luma_tready;
  ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
  if (!rst_n) begin
    enable_awaited = 1'b0;
    enable_watch = 1'b0;
  end
  if (ring_low_edges == 3 + ENABLE_LAG) enable_watch = enable_awaited && !taken;
  if (ring_low_edges == 0) enable_watch = 1'b0;
  if (enable_watch && taken)
    bench_fail($sformatf("a first beat held back by enable 0 taken %0d clk edges into ring_rst_n: a setting changed while the clk side saw the ring in reset",
                         ring_low_edges));
  if (taken && enable_awaited) enable_taken_edges = ring_low_edges;
  if (taken) enable_awaited = 1'b0;
end

function automatic string settings_text(logic [30:0] settings);
  return $sformatf("%0dx%0d enable %0d far %0d", settings[12:0], settings[28:13], settings[29], settings[30]);
endfunction

function automatic logic [63:0] settings_frame(int width, int height, bit enable, bit far);
  return {32'd0, far, enable, 16'(height), 13'(width), 1'b1};
endfunction

// FRAMES
// The frame drives its bits at falling edges and reads ring_out there, one
// cycle behind, so the returned word is the read-back loaded after the last frame.
task automatic ring_frame(input logic [63:0] sent, output logic [63:0] returned);
  bit check = readback_known;
  int ctus_start = ctus_since_reset;
  int resets_start = clk_resets;
  logic [1:0] sticky_start = {sticky_tlast_expected, sticky_tuser_expected};
  for (int index = 0; index <= 64; index++) begin
    @(negedge ring_clk);
    // A reset counts against the frame only from the edge that shifts its first bit.
    if (index == 0) ring_reset_seen = 1'b0;
    if (index > 0) returned[index - 1] = ring_out;
    ring_frame_in = index < 64;
    ring_in = index < 64 ? sent[index] : 1'b0;
  end
  if (check && !ring_reset_seen) check_readback(returned);
  if (sent[0] && !ring_reset_seen) ring_settings = sent[31:1];
  readback_known = 1'b1;
  expect_settings = ring_settings;
  expect_status_known = clk_resets == resets_start;
  expect_ctus_low = ctus_start;
  expect_ctus_high = ctus_since_reset;
  expect_sticky_start = sticky_start;
  expect_sticky_end = {sticky_tlast_expected, sticky_tuser_expected};
  expect_clk_resets = clk_resets;
  last_transfer = cycle;
endtask

// Status lags the clk side by a few ring cycles, so counts are held to their
// range over the frame that loaded the word.
function automatic void check_readback(logic [63:0] word);
  int ctus = int'(word[47:32]);
  int far_waits = int'(word[63:52]);
  if (word[0] !== 1'b0 || word[51:50] !== 2'b00)
    bench_fail($sformatf("read-back word %h has bit 0, 50 or 51 set", word));
  if (word[31:1] !== expect_settings)
    bench_fail($sformatf("read-back settings %s, expected %s", settings_text(word[31:1]), settings_text(expect_settings)));
  if (!expect_status_known) return;
  if (((ctus - expect_ctus_low) & 32'hffff) > expect_ctus_high - expect_ctus_low)
    bench_fail($sformatf("read-back CTU count %0d, expected %0d to %0d", ctus, expect_ctus_low, expect_ctus_high));
  for (int i = 0; i < 2; i++)
    if (expect_sticky_start[i] == expect_sticky_end[i] && word[48 + i] !== expect_sticky_end[i])
      bench_fail($sformatf("read-back sticky %s bit is %b, expected %b", i == 0 ? "tuser" : "tlast",
                           word[48 + i], expect_sticky_end[i]));
  if (far_waits_resets == expect_clk_resets && far_waits < far_waits_seen)
    bench_fail($sformatf("read-back far-line wait count fell from %0d to %0d", far_waits_seen, far_waits));
  far_waits_seen = far_waits;
  far_waits_resets = expect_clk_resets;
endfunction

task automatic read_status(output logic [63:0] word);
  logic [63:0] unused;
  ring_frame(READ_FRAME, unused);
  ring_frame(READ_FRAME, word);
endtask

// Status read when nothing moves, with -1 for a field left open
task automatic expect_status(input int ctus, input int tuser, input int tlast, input int far_waits,
                             output logic [63:0] word);
  repeat (16) @(negedge ring_clk);
  read_status(word);
  $display("status: %s, CTUs %0d, sticky tuser %0d tlast %0d, far-line waits %0d",
           settings_text(word[31:1]), word[47:32], word[48], word[49], word[63:52]);
  if ((ctus >= 0 && int'(word[47:32]) != ctus % 65536) || (tuser >= 0 && word[48] != tuser[0]) ||
      (tlast >= 0 && word[49] != tlast[0]) || (far_waits >= 0 && int'(word[63:52]) != far_waits))
    bench_fail($sformatf("status word %h, expected CTUs %0d sticky tuser %0d tlast %0d far-line waits %0d",
                         word, ctus, tuser, tlast, far_waits));
endtask
