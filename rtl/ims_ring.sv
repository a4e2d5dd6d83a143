// Register ring, with the settings and status handshakes between ring_clk and clk.
module ims_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame_in,
  input  logic        ring_in,
  output logic        ring_frame_out,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,          // the top's synchronized reset, clk domain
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

  // HANDSHAKE RESETS
  // Each reset holds both sides of both handshakes idle: the ring side sees the clk domain's
  // reset through clk_live, and the clk side sees the ring's through ring_live. So after
  // either reset, alone, with the other or from power-up state, no request from before it
  // reaches the other domain. rst_n must stay low for 5 ring_clk cycles as well as 8 clk
  // cycles, so that the ring side's reset has acted before the clk side launches again.
  logic clk_live;
  logic ring_live;
  logic ring_hs_rst_n;
  logic clk_hs_rst_n;

  ims_sync u_clk_live_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (rst_n),
    .sync_out (clk_live)
  );

  ims_sync u_ring_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_live)
  );

  assign ring_hs_rst_n = ring_reset_n && clk_live;
  assign clk_hs_rst_n = rst_n && ring_live;

  // SETTINGS REQUEST, RING SIDE
  // settings_hold has no reset: a reset in the middle of a transfer must not change the word
  // that the clk side may be capturing. A write not yet launched when the clk domain's reset
  // reaches the ring side is dropped.
  logic        write_pending;
  logic        settings_req;
  logic        settings_ack;
  logic        settings_ack_ring;
  logic        launch;
  logic [30:0] settings_hold;

  ims_sync u_settings_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_hs_rst_n),
    .async_in (settings_ack),
    .sync_out (settings_ack_ring)
  );

  assign launch = write_pending && !settings_req && !settings_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_hs_rst_n) begin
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
  // rst_n returns the settings to their reset values; ring_rst_n leaves them as they are.
  logic settings_req_clk;
  logic capture;

  ims_sync u_settings_req_sync (
    .clk      (clk),
    .rst_n    (clk_hs_rst_n),
    .async_in (settings_req),
    .sync_out (settings_req_clk)
  );

  assign capture = clk_hs_rst_n && settings_req_clk && !settings_ack;

  always_ff @(posedge clk) begin
    if (!clk_hs_rst_n) settings_ack <= 1'b0;
    else settings_ack <= settings_req_clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) {cfg_far, cfg_enable, cfg_height, cfg_width} <= SETTINGS_RESET;
    else if (capture) {cfg_far, cfg_enable, cfg_height, cfg_width} <= settings_hold;
  end

  // STATUS REQUEST, CLK SIDE
  logic                status_req;
  logic                status_ack;
  logic                status_ack_clk;
  logic                status_launch;
  logic [STATUS_W-1:0] status_hold;

  ims_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (clk_hs_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_clk)
  );

  // status_hold is loaded only with both sides idle, and holds until the acknowledge falls.
  assign status_launch = clk_hs_rst_n && !status_req && !status_ack_clk;

  always_ff @(posedge clk) begin
    if (!clk_hs_rst_n) status_req <= 1'b0;
    else if (status_launch) status_req <= 1'b1;
    else if (status_ack_clk) status_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_launch) status_hold <= {stat_far_waits, stat_err_tlast, stat_err_tuser, stat_ctu_count};
  end

  // STATUS ACKNOWLEDGE, RING SIDE
  // The read-back status reads zero while the ring side sees the clk domain in reset.
  logic status_req_ring;

  ims_sync u_status_req_sync (
    .clk      (ring_clk),
    .rst_n    (ring_hs_rst_n),
    .async_in (status_req),
    .sync_out (status_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_hs_rst_n) begin
      status_ack <= 1'b0;
      status <= '0;
    end else begin
      status_ack <= status_req_ring;
      if (status_req_ring && !status_ack) status <= status_hold;
    end
  end

  // CHECKS
  // A held word may change only while the other side of its handshake is idle. The checks start
  // once a reset has held a domain's side low for a few edges, since the flops start unknown and
  // a synchronizer can start low. Only the checks read these flops, and synthesis drops them.
  logic [2:0]          clk_reset_low = '0;
  logic                clk_reset_seen = 1'b0;
  logic [STATUS_W-1:0] status_hold_last;
  logic                status_ring_idle;   // at the last clk edge
  logic [1:0]          ring_reset_low = '0;
  logic                ring_reset_seen = 1'b0;
  logic [30:0]         settings_hold_last;
  logic                settings_clk_idle;  // at the last ring_clk edge

  always_ff @(posedge clk) begin
    clk_reset_low <= rst_n ? 3'd0 : clk_reset_low + 3'(clk_reset_low != 3'd7);
    if (!rst_n && clk_reset_low == 3'd7) clk_reset_seen <= 1'b1;
    status_hold_last <= status_hold;
    status_ring_idle <= !status_ack && !status_req_ring;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_low <= ring_hs_rst_n ? 2'd0 : ring_reset_low + 2'(ring_reset_low != 2'd3);
    if (!ring_hs_rst_n && ring_reset_low == 2'd3) ring_reset_seen <= 1'b1;
    settings_hold_last <= settings_hold;
    settings_clk_idle <= !settings_ack && !settings_req_clk;
  end

  a_status_hold: assert property (@(posedge clk) disable iff (!clk_reset_seen)
    status_hold == status_hold_last || status_ring_idle);

  a_settings_hold: assert property (@(posedge ring_clk) disable iff (!ring_reset_seen)
    settings_hold == settings_hold_last || settings_clk_idle);

endmodule
