// Register ring, with the settings and status handshakes between ring_clk and clk.
module ims_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame_in,
  input  logic        ring_in,
  output logic        ring_frame_out,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  output logic [12:0] cfg_width,
  output logic [15:0] cfg_height,
  output logic        cfg_enable,
  output logic        cfg_far,
  input  logic [15:0] stat_ctu_count,
  input  logic        stat_err_tuser,
  input  logic        stat_err_tlast,
  input  logic [11:0] stat_far_waits
);

  // Settings as in bits 31 .. 1 of a frame: far, enable, height, width
  localparam logic [30:0] SETTINGS_RESET = {1'b1, 1'b1, 16'd1080, 13'd1920};
  localparam int STATUS_W = 30;

  // RING RESET
  logic ring_reset_n;

  ims_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .pin_rst_n  (ring_rst_n),
    .sync_rst_n (ring_reset_n)
  );

  // SHIFT REGISTER
  // The register resets to zero and the read-back word has bit 0 low, so a frame end applies
  // nothing unless a whole 64 bits arrived after the last reset or read-back load.
  logic [63:0]         shift;
  logic                frame_end;
  logic                frame_write;
  logic [30:0]         settings;
  logic [STATUS_W-1:0] status;
  logic [30:0]         readback_settings;

  assign frame_end = ring_frame_out && !ring_frame_in;
  assign frame_write = frame_end && shift[0];
  assign readback_settings = frame_write ? shift[31:1] : settings;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift <= '0;
      ring_frame_out <= 1'b0;
      ring_out <= 1'b0;
      settings <= SETTINGS_RESET;
    end else begin
      ring_frame_out <= ring_frame_in;
      ring_out <= ring_frame_in && shift[0];
      if (ring_frame_in) shift <= {ring_in, shift[63:1]};
      else if (frame_end) shift <= {status[29:18], 2'b00, status[17:0], readback_settings, 1'b0};
      if (frame_write) settings <= shift[31:1];
    end
  end

  // SETTINGS REQUEST, RING SIDE
  // settings_hold has no reset: a ring reset in the middle of a transfer must not change
  // the word that the clk side may be capturing.
  logic        write_pending;
  logic        settings_req;
  logic        settings_ack;
  logic        settings_ack_ring;
  logic        launch;
  logic [30:0] settings_hold;

  ims_sync u_settings_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (settings_ack),
    .sync_out (settings_ack_ring)
  );

  assign launch = write_pending && !settings_req && !settings_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      write_pending <= 1'b0;
      settings_req <= 1'b0;
    end else begin
      if (frame_write) write_pending <= 1'b1;
      else if (launch) write_pending <= 1'b0;
      if (launch) settings_req <= 1'b1;
      else if (settings_ack_ring) settings_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) settings_hold <= settings;
  end

  // SETTINGS ACKNOWLEDGE, CLK SIDE
  logic ring_live;
  logic settings_req_clk;
  logic capture;

  ims_sync u_ring_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_live)
  );

  ims_sync u_settings_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (settings_req),
    .sync_out (settings_req_clk)
  );

  assign capture = ring_live && settings_req_clk && !settings_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      {cfg_far, cfg_enable, cfg_height, cfg_width} <= SETTINGS_RESET;
    end else begin
      settings_ack <= ring_live && settings_req_clk;
      if (capture) {cfg_far, cfg_enable, cfg_height, cfg_width} <= settings_hold;
    end
  end

  // STATUS REQUEST, CLK SIDE
  logic                status_req;
  logic                status_ack;
  logic                status_ack_clk;
  logic                status_launch;
  logic [STATUS_W-1:0] status_hold;

  ims_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_clk)
  );

  assign status_launch = ring_live && !status_req && !status_ack_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_live) status_req <= 1'b0;
    else if (status_launch) status_req <= 1'b1;
    else if (status_ack_clk) status_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_launch) status_hold <= {stat_far_waits, stat_err_tlast, stat_err_tuser, stat_ctu_count};
  end

  // STATUS ACKNOWLEDGE, RING SIDE
  logic status_req_ring;

  ims_sync u_status_req_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (status_req),
    .sync_out (status_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_ack <= 1'b0;
      status <= '0;
    end else begin
      status_ack <= status_req_ring;
      if (status_req_ring && !status_ack) status <= status_hold;
    end
  end

endmodule
