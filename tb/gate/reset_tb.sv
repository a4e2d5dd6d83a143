// Four-state reset bench for a gate netlist of ims (IMS_TOP defined) or ims_part.
`timescale 1ns/1ps
module reset_tb;

  localparam int CLK_RESET = 8;                        // shortest rst_n, clk cycles
  localparam int CLK_RESET_RING = 5;                   // and ring_clk cycles, at the top
  localparam int RING_RESET = 4;                       // shortest ring_rst_n, ring_clk cycles
  localparam int CLK_AFTER = 32;
  localparam int RING_AFTER = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // CLOCKS
  // clk at 946.9 ps rounds to 947 ps. ring_clk starts 3.1 ns late, so its edges fall between
  // those of clk.
  always begin
    #0.473 clk = 1'b1;
    #0.474 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  // DUT
  // Inputs idle, scan off. Every flop and memory word starts unknown.
`ifdef IMS_TOP
  wire luma_tready, recon_ready, list_valid, ring_frame_out, ring_out;

  ims dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .luma_tdata     ('0),
    .luma_tvalid    (1'b0),
    .luma_tready    (luma_tready),
    .luma_tlast     (1'b0),
    .luma_tuser     (1'b0),
    .recon_data     ('0),
    .recon_valid    (1'b0),
    .recon_ready    (recon_ready),
    .list_data      (),
    .list_valid     (list_valid),
    .list_ready     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_frame_in  (1'b0),
    .ring_in        (1'b0),
    .ring_frame_out (ring_frame_out),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // CONTROL OUTPUTS
  // The partitions' own outputs are read at their instance pins inside the top.
  localparam int CLK_CONTROLS = 19;
  localparam int RING_CONTROLS = 2;
  wire [CLK_CONTROLS-1:0] clk_controls = {
    luma_tready, recon_ready, list_valid,
    dut.u_part0.cu_ready, dut.u_part0.rank_valid, dut.u_part0.rank_first, dut.u_part0.stat_far_wait,
    dut.u_part1.cu_ready, dut.u_part1.rank_valid, dut.u_part1.rank_first, dut.u_part1.stat_far_wait,
    dut.u_part2.cu_ready, dut.u_part2.rank_valid, dut.u_part2.rank_first, dut.u_part2.stat_far_wait,
    dut.u_part3.cu_ready, dut.u_part3.rank_valid, dut.u_part3.rank_first, dut.u_part3.stat_far_wait
  };
  wire [RING_CONTROLS-1:0] ring_controls = {ring_frame_out, ring_out};

  string clk_names [CLK_CONTROLS];
  string ring_names [RING_CONTROLS];

  initial begin
    clk_names[0] = "luma_tready";
    clk_names[1] = "recon_ready";
    clk_names[2] = "list_valid";
    for (int part = 0; part < 4; part++) begin
      clk_names[3 + 4 * part] = $sformatf("u_part%0d.cu_ready", part);
      clk_names[4 + 4 * part] = $sformatf("u_part%0d.rank_valid", part);
      clk_names[5 + 4 * part] = $sformatf("u_part%0d.rank_first", part);
      clk_names[6 + 4 * part] = $sformatf("u_part%0d.stat_far_wait", part);
    end
    ring_names[0] = "ring_frame_out";
    ring_names[1] = "ring_out";
  end
`else
  wire cu_ready, rank_valid, rank_first, stat_far_wait;

  ims_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (2'd0),
    .fill_valid     (1'b0),
    .fill_ref       (1'b0),
    .fill_bank      (1'b0),
    .fill_addr      ('0),
    .fill_data      ('0),
    .cu_valid       (1'b0),
    .cu_ready       (cu_ready),
    .cu_x           ('0),
    .cu_y           ('0),
    .cu_size        ('0),
    .cu_bank        (1'b0),
    .cu_far         (1'b0),
    .cu_left_avail  (1'b0),
    .cu_above_avail (1'b0),
    .cu_ar_count    ('0),
    .cu_bl_count    ('0),
    .cu_ref_count   ('0),
    .mpm_valid      (1'b0),
    .mpm_modes      ('0),
    .rank_valid     (rank_valid),
    .rank_first     (rank_first),
    .rank_cost      (),
    .rank_mode      (),
    .rank_line      (),
    .rank_slot      (),
    .stat_far_wait  (stat_far_wait),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // CONTROL OUTPUTS
  localparam int CLK_CONTROLS = 4;
  localparam int RING_CONTROLS = 0;
  wire [CLK_CONTROLS-1:0] clk_controls = {cu_ready, rank_valid, rank_first, stat_far_wait};

  string clk_names [CLK_CONTROLS] = '{"cu_ready", "rank_valid", "rank_first", "stat_far_wait"};
`endif

  // Bit 0 of each vector is its last name, so index i reads bit COUNT-1-i.
  logic clk_at_release [CLK_CONTROLS];
  int   clk_unknown [CLK_CONTROLS];
  bit   clk_done = 1'b0;
`ifdef IMS_TOP
  logic ring_at_release [RING_CONTROLS];
  int   ring_unknown [RING_CONTROLS];
  bit   ring_done = 1'b0;
`else
  bit   ring_done = 1'b1;
`endif

  // CLK DOMAIN
  // rst_n rises at the falling clk edge after its shortest time. Outputs are read at that edge
  // and at every falling edge after it, so each read sees the last rising edge's result.
  initial begin
    fork
      repeat (CLK_RESET) @(posedge clk);
`ifdef IMS_TOP
      repeat (CLK_RESET_RING) @(posedge ring_clk);
`endif
    join
    @(negedge clk);
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      clk_at_release[i] = clk_controls[CLK_CONTROLS - 1 - i];
      clk_unknown[i] = $isunknown(clk_at_release[i]);
    end
    rst_n = 1'b1;
    repeat (CLK_AFTER) begin
      @(negedge clk);
      for (int i = 0; i < CLK_CONTROLS; i++) clk_unknown[i] += $isunknown(clk_controls[CLK_CONTROLS - 1 - i]);
    end
    clk_done = 1'b1;
  end

`ifdef IMS_TOP
  // RING DOMAIN
  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int i = 0; i < RING_CONTROLS; i++) begin
      ring_at_release[i] = ring_controls[RING_CONTROLS - 1 - i];
      ring_unknown[i] = $isunknown(ring_at_release[i]);
    end
    ring_rst_n = 1'b1;
    repeat (RING_AFTER) begin
      @(negedge ring_clk);
      for (int i = 0; i < RING_CONTROLS; i++) ring_unknown[i] += $isunknown(ring_controls[RING_CONTROLS - 1 - i]);
    end
    ring_done = 1'b1;
  end
`endif

  // REPORT
  int failed = 0;

  initial begin
    wait (clk_done && ring_done);
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      $display("%-24s clk       at release %b  unknown in %0d of %0d reads  %s", clk_names[i], clk_at_release[i],
               clk_unknown[i], CLK_AFTER + 1, clk_unknown[i] ? "FAIL" : "PASS");
      failed += clk_unknown[i] != 0;
    end
`ifdef IMS_TOP
    for (int i = 0; i < RING_CONTROLS; i++) begin
      $display("%-24s ring_clk  at release %b  unknown in %0d of %0d reads  %s", ring_names[i], ring_at_release[i],
               ring_unknown[i], RING_AFTER + 1, ring_unknown[i] ? "FAIL" : "PASS");
      failed += ring_unknown[i] != 0;
    end
`endif
    $display("RESET %s %0d of %0d control outputs unknown after reset", failed ? "FAIL" : "PASS", failed,
             CLK_CONTROLS + RING_CONTROLS);
    $finish;
  end

endmodule
