// Unit testbench of the top: plays a case folder through the ports and logs the CU list.
`timescale 1ps / 1ps
module ims_top_tb;
  import ims_pkg::*;

  localparam int PERIOD = 947;
  localparam int MAX_PICTURES = 8;
  localparam int MAX_LUMA = 1 << 17;
  localparam int MAX_RECON = 1 << 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  // DUT
  logic [159:0]          luma_tdata = '0;
  logic                  luma_tvalid = 1'b0;
  logic                  luma_tready;
  logic                  luma_tlast = 1'b0;
  logic                  luma_tuser = 1'b0;
  logic [79:0]           recon_data = '0;
  logic                  recon_valid = 1'b0;
  logic                  recon_ready;
  logic [LIST_W-1:0]     list_data;
  logic                  list_valid;
  logic                  list_ready = 1'b0;
  logic                  ring_frame_out;
  logic                  ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  ims dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .luma_tdata     (luma_tdata),
    .luma_tvalid    (luma_tvalid),
    .luma_tready    (luma_tready),
    .luma_tlast     (luma_tlast),
    .luma_tuser     (luma_tuser),
    .recon_data     (recon_data),
    .recon_valid    (recon_valid),
    .recon_ready    (recon_ready),
    .list_data      (list_data),
    .list_valid     (list_valid),
    .list_ready     (list_ready),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_frame_in  (1'b0),
    .ring_in        (1'b0),
    .ring_frame_out (ring_frame_out),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CASE FILES
  logic [31:0]  meta [1 + 6 * MAX_PICTURES];
  logic [167:0] luma [MAX_LUMA];
  logic [79:0]  recon [MAX_RECON];
  string        case_dir;
  string        log_name;
  int           log_fd;
  int           pictures;
  int           luma_total;
  int           recon_total;
  int           list_total;
  int           ctu_first [MAX_PICTURES + 1];  // global index of each picture's first CTU
  int           ready_mode;
  int           recon_delay;
  int           luma_gap;
  int           timeout_cycles;
  bit           early_settings;
  int           enable_hold;
  int           enable_errors = 0;

  function automatic int pic_w(int p);  return int'(meta[1 + 6 * p]);     endfunction
  function automatic int pic_h(int p);  return int'(meta[1 + 6 * p + 1]); endfunction
  function automatic int pic_far(int p); return int'(meta[1 + 6 * p + 2]); endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB FAIL: no +case");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name)) log_name = "list.log";
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("recon_delay=%d", recon_delay)) recon_delay = 4;
    if (!$value$plusargs("luma_gap=%d", luma_gap)) luma_gap = 0;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 2000000;
    early_settings = $test$plusargs("early_settings");
    if (!$value$plusargs("enable_hold=%d", enable_hold)) enable_hold = 0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/luma.hex"}, luma);
    $readmemh({case_dir, "/recon.hex"}, recon);
    pictures = int'(meta[0]);
    luma_total = 0;
    recon_total = 0;
    list_total = 0;
    ctu_first[0] = 0;
    for (int p = 0; p < pictures; p++) begin
      luma_total += int'(meta[1 + 6 * p + 3]);
      recon_total += int'(meta[1 + 6 * p + 4]);
      list_total += int'(meta[1 + 6 * p + 5]);
      ctu_first[p + 1] = ctu_first[p] + ((pic_w(p) + 127) / 128) * ((pic_h(p) + 127) / 128);
    end
    log_fd = $fopen(log_name, "w");
  end

  // RESET
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  // LUMA
  // A picture's settings are written right after the previous picture's last beat.
  int luma_at = 0;
  int luma_pic = 0;
  int luma_in_pic = 0;
  int luma_wait = 0;
  bit luma_setup = 1'b1;

  bit early_due = 1'b0;
  int enable_left = 0;

  always @(posedge clk) begin
    if (luma_tvalid && enable_left > 0) begin
      if (enable_left == 1) dut.u_ring.set_enable = 1'b1;
      enable_left <= enable_left - 1;
    end
    if (early_due) begin
      dut.u_ring.set_width  = 13'(pic_w(luma_pic + 1));
      dut.u_ring.set_height = 16'(pic_h(luma_pic + 1));
      dut.u_ring.set_far    = pic_far(luma_pic + 1) != 0;
      early_due <= 1'b0;
    end
    if (rst_n && pictures > 0) begin
      if (luma_tvalid && luma_tready) begin
        if (luma_in_pic == 0 && enable_left > 1) begin
          $display("TB FAIL: a picture's first beat was taken while enable was 0");
          enable_errors++;
        end
        luma_tvalid <= 1'b0;
        early_due <= early_settings && luma_in_pic == 0 && luma_pic + 1 < pictures;
        luma_at     <= luma_at + 1;
        luma_in_pic <= luma_in_pic + 1;
        if (luma_in_pic + 1 == int'(meta[1 + 6 * luma_pic + 3])) begin
          luma_pic    <= luma_pic + 1;
          luma_in_pic <= 0;
          luma_setup  <= 1'b1;
        end else if (luma_gap > 0) begin
          luma_wait <= $urandom_range(0, luma_gap);
        end
      end else if (luma_setup) begin
        if (luma_pic < pictures) begin
          dut.u_ring.set_width  = 13'(pic_w(luma_pic));
          dut.u_ring.set_height = 16'(pic_h(luma_pic));
          dut.u_ring.set_far    = pic_far(luma_pic) != 0;
          luma_wait  <= 3;
          luma_setup <= 1'b0;
          if (enable_hold > 0) begin
            // Enable is low while the first beat is offered, which must not be taken
            dut.u_ring.set_enable = 1'b0;
            enable_left <= enable_hold;
          end
        end
      end else if (luma_wait > 0) begin
        luma_wait <= luma_wait - 1;
      end else if (!luma_tvalid && luma_pic < pictures) begin
        luma_tdata  <= luma[luma_at][159:0];
        luma_tlast  <= luma[luma_at][160];
        luma_tuser  <= luma[luma_at][161];
        luma_tvalid <= 1'b1;
      end
    end
  end

  // CU LIST
  int listed;
  int ctus_listed;
  int last_ctu_cycle;
  int ctu_cycles [$];

  always @(posedge clk) begin
    list_ready <= (ready_mode == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
    if (list_valid && list_ready) begin
      $fwrite(log_fd, "L %032x\n", list_data);
      listed <= listed + 1;
      if (list_data[121]) begin
        ctus_listed <= ctus_listed + 1;
        ctu_cycles.push_back(cycle - last_ctu_cycle);
        last_ctu_cycle <= cycle;
      end
    end
  end

  initial begin
    listed = 0;
    ctus_listed = 0;
    last_ctu_cycle = 0;
  end

  // RECONSTRUCTED ROWS
  // CTU k's beats go out only after CTU k's last list word.
  int recon_sent = 0;
  int recon_pic = 0;
  int recon_row = 0;
  int recon_beat = 0;
  int recon_wait = -1;

  always @(posedge clk) begin
    if (rst_n && pictures > 0 && recon_pic < pictures) begin
      if (recon_valid && recon_ready) begin
        recon_valid <= 1'b0;
        recon_sent  <= recon_sent + 1;
        recon_wait  <= -1;
        if (recon_beat + 1 < pic_w(recon_pic) / 8) begin
          recon_beat <= recon_beat + 1;
        end else begin
          recon_beat <= 0;
          if (recon_row + 1 < (pic_h(recon_pic) + 127) / 128) begin
            recon_row <= recon_row + 1;
          end else begin
            recon_row <= 0;
            recon_pic <= recon_pic + 1;
          end
        end
      end else if (!recon_valid) begin
        if (recon_beat % 16 != 0) begin
          recon_wait <= 0;
        end
        if (recon_wait < 0 && ctus_listed > ctu_first[recon_pic]
            + recon_row * ((pic_w(recon_pic) + 127) / 128) + recon_beat / 16) begin
          recon_wait <= recon_delay;
        end else if (recon_wait > 0) begin
          recon_wait <= recon_wait - 1;
        end else if (recon_wait == 0 || recon_beat % 16 != 0) begin
          recon_data  <= recon[recon_sent];
          recon_valid <= 1'b1;
        end
      end
    end
  end

  // END
  initial begin
    wait (pictures > 0);
    while (!(listed == list_total && recon_sent == recon_total) && cycle < timeout_cycles) @(posedge clk);
    repeat (50) @(posedge clk);
    $fclose(log_fd);
    if (enable_errors > 0) begin
      $display("TB FAIL: %0d first beats taken while enable was 0", enable_errors);
    end
    if (cycle >= timeout_cycles) begin
      $display("TB FAIL: timeout, %0d of %0d list words, %0d of %0d recon beats",
               listed, list_total, recon_sent, recon_total);
    end else begin
      $write("TB DONE: %0d list words, %0d CTUs, cycles per CTU:", listed, ctus_listed);
      foreach (ctu_cycles[i]) $write(" %0d", ctu_cycles[i]);
      $write("\n");
    end
    $finish;
  end

  // DEBUG TRACE
  bit debug;
  initial debug = $test$plusargs("debug");
  always @(posedge clk) begin
    if (debug && rst_n) begin
      if (dut.disp_valid) $display("%0d dispatch x%0d y%0d s%0d far%0d refs%0d", cycle, dut.disp_x, dut.disp_y, dut.disp_size, dut.disp_far, dut.disp_ref_count);
      if (dut.best_valid) $display("%0d best %0d", cycle, dut.best_mode);
      if (dut.list_valid_o) $display("%0d merged list", cycle);
      if (dut.mpm_valid_d) $display("%0d mpm %07x", cycle, dut.mpm_modes_d);
      if (dut.edge_wr_grant) $display("%0d edge write %0d %016x", cycle, dut.edge_wr_addr, dut.edge_wr_data);
      if (dut.edge_rd) $display("%0d edge read %0d", cycle, dut.edge_rd_addr);
      if (|dut.rank_first_s) $display("%0d rank_first %b", cycle, dut.rank_first_s);
    end
  end

endmodule
