// Unit testbench of ims_ring: writes, read-backs, chains, and each reset alone across a transfer.
`timescale 1ns / 1ps

module ims_ring_tb;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_frame_in = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_frame_out;
  logic        ring_out;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [12:0] cfg_width;
  logic [15:0] cfg_height;
  logic        cfg_enable;
  logic        cfg_far;
  logic [15:0] stat_ctu_count = '0;
  logic        stat_err_tuser = 1'b0;
  logic        stat_err_tlast = 1'b0;
  logic [11:0] stat_far_waits = '0;

  ims_ring dut (.*);

  localparam logic [30:0] SETTINGS_RESET = {1'b1, 1'b1, 16'd1080, 13'd1920};
  localparam real CLK_PERIOD = 0.947;

  // CLOCKS
  // The ring clock is 100 MHz unless +ring_period_ns gives another period, to check
  // that the crossings need no relation between the clocks.
  real ring_period = 10.0;
  int  transfer_limit;      // ring cycles for two settings handshakes

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($urandom(seed));
    transfer_limit = 12 + int'($ceil(12.0 * CLK_PERIOD / ring_period));
    #(ring_period * real'($urandom_range(0, 999)) / 1000.0);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #8000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // PORT MONITOR
  // From the third edge after ring_rst_n falls the ring outputs are low, and from the third
  // edge after it rises they are the frame input and shifted bit of the cycle before.
  int   edges_in_reset = 0;
  int   edges_out_of_reset = 0;
  logic frame_in_at_edge = 1'b0;
  bit   out_bits[$];

  always @(posedge ring_clk) begin
    frame_in_at_edge <= ring_frame_in;
    if (ring_rst_n) begin
      edges_out_of_reset <= edges_out_of_reset + 1;
      edges_in_reset <= 0;
    end else begin
      edges_in_reset <= edges_in_reset + 1;
      edges_out_of_reset <= 0;
    end
  end

  always @(negedge ring_clk) begin
    if (edges_in_reset >= 3 && (ring_frame_out || ring_out))
      fail("ring outputs not low in ring reset");
    if (edges_out_of_reset >= 3 && ring_frame_out !== frame_in_at_edge)
      fail("ring_frame_out is not ring_frame_in delayed by one cycle");
    if (!ring_frame_out && ring_out)
      fail("ring_out high outside a frame");
    if (ring_frame_out) out_bits.push_back(ring_out);
  end

  // SETTINGS MONITOR
  // Every change of cfg_* is recorded, so that a test can check the values taken in between
  logic [30:0] cfg;
  logic [30:0] cfg_history[$];

  assign cfg = {cfg_far, cfg_enable, cfg_height, cfg_width};

  always @(negedge clk) begin
    if (cfg_history.size() == 0 || cfg_history[$] !== cfg) cfg_history.push_back(cfg);
  end

  function automatic string history_text();
    string text = "";
    foreach (cfg_history[i]) text = {text, $sformatf(" %h", cfg_history[i])};
    return text;
  endfunction

  // RING ACCESS
  function automatic logic [63:0] write_word(logic [30:0] settings);
    return {32'd0, settings, 1'b1};
  endfunction

  function automatic logic [63:0] readback_word(logic [30:0] settings, logic [29:0] status);
    return {status[29:18], 2'b00, status[17:0], settings, 1'b0};
  endfunction

  // Sends one frame of frame.size() bits, first bit first, and returns the bits shifted out
  task automatic send_frame(input bit frame[$], output bit got[$]);
    out_bits.delete();
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_frame_in = 1'b1;
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_frame_in = 1'b0;
    ring_in = 1'b0;
    repeat (2) @(negedge ring_clk);
    got = out_bits;
  endtask

  // A frame that a ring reset may cut sets cut, and its shifted bits are not checked
  task automatic frame64(input logic [63:0] word, output logic [63:0] got, input bit cut = 1'b0);
    bit frame[$];
    bit shifted[$];
    for (int i = 0; i < 64; i++) frame.push_back(word[i]);
    send_frame(frame, shifted);
    got = 'x;
    if (cut) return;
    if (shifted.size() != 64) fail($sformatf("%0d bits shifted out of a 64-bit frame", shifted.size()));
    else for (int i = 0; i < 64; i++) got[i] = shifted[i];
  endtask

  // Waits for cfg_* to show a value, counting ring cycles
  int slowest_transfer = 0;

  task automatic wait_cfg(logic [30:0] value, string label);
    int cycles = 0;
    while (cfg !== value && cycles < 4 * transfer_limit) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (cfg !== value) fail($sformatf("%s: cfg %h, expected %h", label, cfg, value));
    else if (cycles > transfer_limit) fail($sformatf("%s: transfer took %0d ring cycles", label, cycles));
    else if (cycles > slowest_transfer) slowest_transfer = cycles;
  endtask

  // STATUS
  logic [29:0] status_value;

  task automatic set_status(logic [29:0] value);
    @(negedge clk);
    status_value = value;
    {stat_far_waits, stat_err_tlast, stat_err_tuser, stat_ctu_count} = value;
  endtask

  // While toggle_status is set the status inputs flip between a pattern and its inverse
  bit          toggle_status = 1'b0;
  logic [29:0] toggle_pattern;

  always @(negedge clk) begin
    if (toggle_status) begin
      toggle_pattern = ~toggle_pattern;
      {stat_far_waits, stat_err_tlast, stat_err_tuser, stat_ctu_count} = toggle_pattern;
    end
  end

  function automatic logic [30:0] random_settings();
    logic [30:0] value;
    do value = 31'($urandom()); while (value == SETTINGS_RESET || ~value == SETTINGS_RESET);
    return value;
  endfunction

  // Read frame whose read-back must show these settings and the current status
  task automatic check_readback(logic [30:0] settings, string label);
    logic [63:0] got;
    frame64(64'd0, got);           // loads a fresh read-back word at its end
    frame64(64'd0, got);
    if (got !== readback_word(settings, status_value))
      fail($sformatf("%s: read-back %h, expected %h", label, got, readback_word(settings, status_value)));
  endtask

  // Writes settings with both domains out of reset and checks them on both sides
  task automatic write_settings(logic [30:0] settings, string label);
    logic [63:0] got;
    frame64(write_word(settings), got);
    wait_cfg(settings, label);
    check_readback(settings, label);
  endtask

  // BACKGROUND RESETS
  // A test arms one reset pulse at an absolute time, which may fall inside a frame
  event ring_reset_go;
  event clk_reset_go;
  real  reset_time;
  int   reset_length;

  initial forever begin
    @(ring_reset_go);
    #(reset_time - $realtime);
    ring_rst_n = 1'b0;
    #(ring_period * (reset_length + real'($urandom_range(0, 999)) / 1000.0));
    ring_rst_n = 1'b1;
  end

  initial forever begin
    @(clk_reset_go);
    #(reset_time - $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (reset_length) @(negedge clk);
    rst_n = 1'b1;
  end

  // TESTS
  int ring_sweep_old = 0;
  int ring_sweep_new = 0;
  int clk_sweep_reset = 0;
  int clk_sweep_new = 0;

  initial begin
    logic [63:0] got;
    logic [30:0] settings_a;
    logic [30:0] settings_b;
    real         frame_start;

    // reset of both domains
    set_status(30'h0);
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);
    if (cfg !== SETTINGS_RESET) fail($sformatf("cfg %h after reset", cfg));
    set_status(30'h2345_6789);
    frame64(64'hFFFF_FFFF_0000_0000, got);
    if (got !== 64'd0) fail($sformatf("first frame after reset shifted out %h", got));
    frame64(64'd0, got);
    if (got !== readback_word(SETTINGS_RESET, status_value))
      fail($sformatf("read-back after reset %h", got));

    // writes and read-backs
    settings_a = random_settings();
    write_settings(settings_a, "write");
    frame64({32'hFFFF_FFFF, ~settings_a, 1'b0}, got);
    if (got !== readback_word(settings_a, status_value)) fail("read-back before a read-only frame");
    repeat (2 * transfer_limit) @(negedge ring_clk);
    if (cfg !== settings_a) fail("a frame with bit 0 low changed the settings");
    check_readback(settings_a, "read-only frame");

    // status: every field and a word that changes in every clk cycle
    for (int i = 0; i < 8; i++) begin
      set_status(30'($urandom()));
      repeat (transfer_limit) @(negedge ring_clk);
      check_readback(settings_a, "status");
    end
    begin
      logic [63:0] word;
      logic [63:0] plain;
      logic [63:0] inverse;
      toggle_pattern = 30'($urandom());
      plain = readback_word(settings_a, toggle_pattern);
      inverse = readback_word(settings_a, ~toggle_pattern);
      toggle_status = 1'b1;
      frame64(64'd0, word);
      for (int i = 0; i < 16; i++) begin
        frame64(64'd0, word);
        if (word !== plain && word !== inverse)
          fail($sformatf("status read-back %h is neither %h nor %h", word, plain, inverse));
      end
      toggle_status = 1'b0;
      set_status(toggle_pattern);
    end

    // chain of two blocks: the last 64 bits stay, the first 64 pass through
    begin
      bit          frame[$];
      bit          shifted[$];
      logic [63:0] other;
      logic [63:0] word;
      settings_b = random_settings();
      other = {$urandom(), $urandom()};
      other[0] = 1'b0;
      repeat (transfer_limit) @(negedge ring_clk);
      frame64(64'd0, word);
      for (int i = 0; i < 64; i++) frame.push_back(other[i]);
      for (int i = 0; i < 64; i++) frame.push_back(write_word(settings_b)[i]);
      send_frame(frame, shifted);
      for (int i = 0; i < 128; i++) begin
        bit expect_bit;
        expect_bit = (i < 64) ? readback_word(settings_a, status_value)[i] : other[i-64];
        if (shifted.size() != 128 || shifted[i] != expect_bit) begin
          fail($sformatf("chain frame bit %0d", i));
          break;
        end
      end
      wait_cfg(settings_b, "chain");
      check_readback(settings_b, "chain");
      settings_a = settings_b;
    end

    // a write while the clk side is in reset waits, and a second write is sent after it
    begin
      logic [30:0] first;
      logic [30:0] second;
      first = random_settings();
      second = random_settings();
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      cfg_history.delete();
      frame64(write_word(first), got);
      frame64(write_word(second), got);
      repeat (transfer_limit) @(negedge ring_clk);
      if (cfg !== SETTINGS_RESET) fail("settings changed during rst_n");
      @(negedge clk);
      rst_n = 1'b1;
      wait_cfg(second, "write during a transfer");
      repeat (2) @(negedge clk);
      if (cfg_history.size() != 3 || cfg_history[1] !== first)
        fail($sformatf("write during a transfer: cfg took%s", history_text()));
      check_readback(second, "write during a transfer");
      settings_a = second;
    end

    // frame cut by a ring reset: its end is not applied
    begin
      bit frame[$];
      bit shifted[$];
      settings_b = random_settings();
      cfg_history.delete();
      for (int i = 0; i < 64; i++) frame.push_back(write_word(settings_b)[i]);
      reset_time = $realtime + 10.0 * ring_period;
      reset_length = 4;
      ->ring_reset_go;
      send_frame(frame, shifted);
      repeat (2 * transfer_limit) @(negedge ring_clk);
      if (cfg_history.size() != 1 || cfg !== settings_a)
        fail($sformatf("frame cut by a ring reset: cfg took%s", history_text()));
      check_readback(SETTINGS_RESET, "frame cut by a ring reset");
      write_settings(settings_a, "after a cut frame");
    end

    // chain frame with a ring reset in its first half: the block's own 64 bits still apply
    begin
      bit frame[$];
      bit shifted[$];
      settings_b = random_settings();
      for (int i = 0; i < 64; i++) frame.push_back(1'b1);
      for (int i = 0; i < 64; i++) frame.push_back(write_word(settings_b)[i]);
      reset_time = $realtime + 10.0 * ring_period;
      reset_length = 4;
      ->ring_reset_go;
      send_frame(frame, shifted);
      wait_cfg(settings_b, "chain frame after a ring reset");
      check_readback(settings_b, "chain frame after a ring reset");
      settings_a = settings_b;
    end

    // ring_rst_n alone across every cycle of a transfer. Tasks return at a falling edge,
    // so the frame ends at the rising edge 65.5 ring periods later.
    for (real step = -3.0; step < 15.0; step += 0.137) begin
      real offset;
      logic [63:0] word;
      offset = step * ring_period;
      settings_b = ~settings_a;
      cfg_history.delete();
      frame_start = $realtime;
      reset_time = frame_start + 65.5 * ring_period + offset;
      reset_length = 4 + $urandom_range(0, 2);
      ->ring_reset_go;
      frame64(write_word(settings_b), word, 1'b1);
      repeat (3 * transfer_limit) @(negedge ring_clk);
      if (cfg_history.size() == 1 && cfg_history[0] === settings_a) ring_sweep_old++;
      else if (cfg_history.size() == 2 && cfg_history[0] === settings_a && cfg_history[1] === settings_b)
        ring_sweep_new++;
      else fail($sformatf("ring reset %.2f ns after the frame end: cfg took%s", offset, history_text()));
      check_readback(SETTINGS_RESET, "ring reset sweep");
      settings_a = random_settings();
      write_settings(settings_a, "ring reset sweep, next write");
    end

    // rst_n alone across every cycle of a transfer
    for (real step = -3.0; step < 15.0; step += 0.137) begin
      real         offset;
      logic [63:0] word;
      bit          seen_reset;
      bit          legal;
      offset = step * ring_period;
      settings_b = ~settings_a;
      cfg_history.delete();
      frame_start = $realtime;
      reset_time = frame_start + 65.5 * ring_period + offset;
      reset_length = 8 + $urandom_range(0, 4);
      ->clk_reset_go;
      frame64(write_word(settings_b), word);
      repeat (3 * transfer_limit) @(negedge ring_clk);
      // settings_a may only come first, then reset values and settings_b in either order
      seen_reset = 1'b0;
      legal = cfg_history[0] === settings_a;
      for (int i = 1; i < cfg_history.size(); i++) begin
        if (cfg_history[i] === SETTINGS_RESET) seen_reset = 1'b1;
        else if (cfg_history[i] !== settings_b) legal = 1'b0;
      end
      if (!seen_reset || !legal) fail($sformatf("rst_n %.2f ns after the frame end: cfg took%s", offset, history_text()));
      if (cfg === SETTINGS_RESET) clk_sweep_reset++;
      else if (cfg === settings_b) clk_sweep_new++;
      else fail($sformatf("rst_n %.2f ns after the frame end: cfg ends at %h", offset, cfg));
      check_readback(settings_b, "rst_n sweep");
      settings_a = random_settings();
      write_settings(settings_a, "rst_n sweep, next write");
    end

    if (ring_sweep_old == 0 || ring_sweep_new == 0 || clk_sweep_reset == 0 || clk_sweep_new == 0)
      fail("a sweep did not reach both outcomes");
    $display("ring reset sweep: %0d kept the old settings, %0d took the new", ring_sweep_old, ring_sweep_new);
    $display("rst_n sweep: %0d ended at the reset values, %0d at the new settings", clk_sweep_reset, clk_sweep_new);
    $display("ring period %.3f ns, slowest settings transfer %0d ring cycles, errors %0d", ring_period,
             slowest_transfer, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
