// MPM lists: mode map of the CTU, bypass of the latest ranked CU and derivation, one list a CU.
module ims_mpm
  import ims_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // DISPATCHED CUS
  input  logic                push,
  input  logic [3:0]          push_x,
  input  logic [3:0]          push_y,
  input  logic [1:0]          push_size,
  input  logic                push_left_planar,  // CU on the picture's left edge
  output logic                room,

  // BEST MODES, ONE A CU IN DISPATCH ORDER
  input  logic                best_valid,
  input  logic [MODE_W-1:0]   best_mode,

  // MPM LIST
  output logic                mpm_valid,
  output logic [4*MODE_W-1:0] mpm_modes
);

  // CU QUEUE
  logic [3:0] q_x [4];
  logic [3:0] q_y [4];
  logic [1:0] q_size [4];
  logic [3:0] q_left_planar;
  logic [2:0] q_wr;
  logic [2:0] q_rd;
  logic       head_valid;
  logic [3:0] head_x;
  logic [3:0] head_y;
  logic [1:0] head_size;
  logic       head_left_planar;
  logic       mux_now;

  assign room             = (q_wr - q_rd) != 3'd4;
  assign head_valid       = q_wr != q_rd;
  assign head_x           = q_x[q_rd[1:0]];
  assign head_y           = q_y[q_rd[1:0]];
  assign head_size        = q_size[q_rd[1:0]];
  assign head_left_planar = q_left_planar[q_rd[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wr <= '0;
      q_rd <= '0;
    end else begin
      if (push) begin
        q_x[q_wr[1:0]]           <= push_x;
        q_y[q_wr[1:0]]           <= push_y;
        q_size[q_wr[1:0]]        <= push_size;
        q_left_planar[q_wr[1:0]] <= push_left_planar;
        q_wr                     <= q_wr + 3'd1;
      end
      if (mux_now) begin
        q_rd <= q_rd + 3'd1;
      end
    end
  end

  // NEIGHBOUR UNITS
  // Map units are 8x8, four to a word as a 2x2 square, indexed modulo the CTU.
  logic [3:0] s8;
  logic [3:0] a_ux;
  logic [3:0] a_uy;
  logic [3:0] b_ux;
  logic [3:0] b_uy;
  logic       b_planar;

  assign s8       = 4'd1 << head_size;
  assign a_ux     = head_x - 4'd1;
  assign a_uy     = head_y + s8 - 4'd1;
  assign b_ux     = head_x + s8 - 4'd1;
  assign b_uy     = head_y - 4'd1;
  assign b_planar = head_y == 4'd0;

  // Latest CU whose list has been formed, the one ranked just before the head
  logic       prev_valid;
  logic [3:0] prev_x;
  logic [3:0] prev_y;
  logic [1:0] prev_size;
  logic [4:0] prev_x_end;
  logic [4:0] prev_y_end;
  logic       cover_a;
  logic       cover_b;

  assign prev_x_end = {1'b0, prev_x} + ({1'b0, 4'd1} << prev_size);
  assign prev_y_end = {1'b0, prev_y} + ({1'b0, 4'd1} << prev_size);
  assign cover_a = prev_valid && (a_ux >= prev_x) && ({1'b0, a_ux} < prev_x_end)
                   && (a_uy >= prev_y) && ({1'b0, a_uy} < prev_y_end);
  assign cover_b = prev_valid && (b_ux >= prev_x) && ({1'b0, b_ux} < prev_x_end)
                   && (b_uy >= prev_y) && ({1'b0, b_uy} < prev_y_end);

  // MODE MAP PORT
  logic                map_en;
  logic                map_write;
  logic [5:0]          map_addr;
  logic [4*MODE_W-1:0] map_wdata;
  logic [4*MODE_W-1:0] map_rdata;

  ims_sram_64x28 u_map (
    .clk    (clk),
    .enable (map_en),
    .write  (map_write),
    .addr   (map_addr),
    .wdata  (map_wdata),
    .rdata  (map_rdata)
  );

  // READ SEQUENCE
  typedef enum logic [2:0] {
    RS_IDLE,
    RS_A,
    RS_B,
    RS_DATA,
    RS_READY
  } read_state_t;

  read_state_t         rs;
  logic [MODE_W-1:0]   map_a;
  logic [MODE_W-1:0]   map_b;
  logic                wr_busy;
  logic                reading;

  assign reading = (rs == RS_A) || (rs == RS_B);

  // BEST EVENTS
  // The best mode of CU m-1 is taken only once the list of CU m-1 has been formed, so the
  // bypass register always holds the CU ranked just before the head.
  logic              prev_ranked;       // best of the CU before the head has been taken
  logic              pend_valid;
  logic [MODE_W-1:0] pend_mode;
  logic              ev_avail;
  logic [MODE_W-1:0] ev_mode;
  logic              consume;
  logic [MODE_W-1:0] last_mode;
  logic [MODE_W-1:0] bypass_mode;

  assign ev_avail = pend_valid || best_valid;
  assign ev_mode  = pend_valid ? pend_mode : best_mode;

  always_comb begin
    if (!prev_ranked) begin
      consume = ev_avail && !wr_busy;
      mux_now = (rs == RS_READY) && consume;
    end else begin
      mux_now = rs == RS_READY;
      consume = ev_avail && mux_now && !wr_busy;
    end
  end

  assign bypass_mode = prev_ranked ? last_mode : ev_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (best_valid && (pend_valid || !consume)) begin
      pend_valid <= 1'b1;
    end else if (consume) begin
      pend_valid <= 1'b0;
    end
    if (best_valid && (pend_valid || !consume)) begin
      pend_mode <= best_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs          <= RS_IDLE;
      prev_ranked <= 1'b1;
      prev_valid  <= 1'b0;
    end else begin
      unique case (rs)
        RS_IDLE: begin
          if (head_valid && !wr_busy && !consume) begin
            rs <= RS_A;
          end
        end
        RS_A:    rs <= RS_B;
        RS_B:    rs <= RS_DATA;
        RS_DATA: rs <= RS_READY;
        default: begin
          if (mux_now) begin
            rs <= RS_IDLE;
          end
        end
      endcase
      prev_ranked <= prev_ranked ? (!mux_now || consume) : (consume && !mux_now);
      if (mux_now) begin
        prev_valid <= 1'b1;
        prev_x     <= head_x;
        prev_y     <= head_y;
        prev_size  <= head_size;
      end
    end
    if (rs == RS_B) begin
      map_a <= map_rdata[{a_uy[0], a_ux[0]} * MODE_W +: MODE_W];
    end
    if (rs == RS_DATA) begin
      map_b <= map_rdata[{b_uy[0], b_ux[0]} * MODE_W +: MODE_W];
    end
    if (consume) begin
      last_mode <= ev_mode;
    end
  end

  // MAP WRITES
  // A CU writes every map word it covers. An 8x8 CU fills one lane of its 2x2 word; the
  // other lanes come from a copy of the word, which holds the earlier 8x8 CUs of the same
  // 16x16 area. Stale lanes belong to units that are rewritten before any CU reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]          wr_x;            // a word covers two units each way
  logic [3:0]          wr_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          wr_size;
  logic [MODE_W-1:0]   wr_mode;
  logic [1:0]          wr_i;
  logic [1:0]          wr_j;
  logic [1:0]          wr_span;
  logic [4*MODE_W-1:0] shadow;
  logic [4*MODE_W-1:0] wr_word;
  logic                wr_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_busy <= 1'b0;
    end else if (consume) begin
      wr_busy <= 1'b1;
    end else if (wr_go && (wr_i == wr_span) && (wr_j == wr_span)) begin
      wr_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      // CU m-1 is the previous list's CU unless its list is formed in this same cycle
      if (prev_ranked) begin
        wr_x    <= head_x;
        wr_y    <= head_y;
        wr_size <= head_size;
      end else begin
        wr_x    <= prev_x;
        wr_y    <= prev_y;
        wr_size <= prev_size;
      end
      wr_mode <= ev_mode;
      wr_i    <= 2'd0;
      wr_j    <= 2'd0;
      // One constant select a unit, since a computed part-select is read differently by Yosys
      for (int unit = 0; unit < 4; unit++) begin
        if (prev_ranked ? (head_size == 2'd0 && {head_y[0], head_x[0]} == 2'(unit))
                        : (prev_size == 2'd0 && {prev_y[0], prev_x[0]} == 2'(unit))) begin
          shadow[unit*MODE_W +: MODE_W] <= ev_mode;
        end
      end
    end else if (wr_go) begin
      if (wr_i != wr_span) begin
        wr_i <= wr_i + 2'd1;
      end else begin
        wr_i <= 2'd0;
        wr_j <= wr_j + 2'd1;
      end
    end
  end

  always_comb begin
    unique case (wr_size)
      2'd0, 2'd1: wr_span = 2'd0;
      2'd2:       wr_span = 2'd1;
      default:    wr_span = 2'd3;
    endcase
    wr_word = {4{wr_mode}};
    if (wr_size == 2'd0) begin
      wr_word = shadow;
    end
  end

  assign wr_go     = wr_busy && !reading;
  assign map_en    = reading || wr_go;
  assign map_write = !reading;
  assign map_addr  = (rs == RS_A) ? {a_uy[3:1], a_ux[3:1]}
                   : (rs == RS_B) ? {b_uy[3:1], b_ux[3:1]}
                   : {wr_y[3:1] + {1'b0, wr_j}, wr_x[3:1] + {1'b0, wr_i}};
  assign map_wdata = wr_word;

  // DERIVATION
  // The neighbour modes are registered before the derivation, so the bypass select is not
  // in series with its first stage. A second register without logic carries them from the map
  // and the CU queue in the west strip to the derivation beside the spine, because that wire
  // did not fit in the cycle of the select (run r14). It takes one of the MPM loop's spare
  // cycles.
  logic [MODE_W-1:0]   mode_left;
  logic [MODE_W-1:0]   mode_above;
  logic [MODE_W-1:0]   wire_left;         // wire stage to the derivation
  logic [MODE_W-1:0]   wire_above;
  logic [3:0]          derive_valid;
  logic [4*MODE_W-1:0] derived;

  always_ff @(posedge clk) begin
    mode_left  <= head_left_planar ? MODE_PLANAR : cover_a ? bypass_mode : map_a;
    mode_above <= b_planar ? MODE_PLANAR : cover_b ? bypass_mode : map_b;
    wire_left  <= mode_left;
    wire_above <= mode_above;
  end

  ims_mpm_derive u_derive (
    .clk        (clk),
    .mode_left  (wire_left),
    .mode_above (wire_above),
    .mpm        (derived)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_valid <= '0;
      mpm_valid    <= 1'b0;
    end else begin
      derive_valid <= {derive_valid[2:0], mux_now};
      mpm_valid    <= derive_valid[3];
    end
    mpm_modes <= derived;
  end

endmodule
