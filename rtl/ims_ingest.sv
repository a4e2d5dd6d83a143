// Luma ingest: counts beats into CTUs and quadrants, sends quadrant words and stores edge blocks.
module ims_ingest (
  input  logic         clk,
  input  logic         rst_n,

  // LUMA IN
  input  logic [159:0] luma_tdata,
  input  logic         luma_tvalid,
  output logic         luma_tready,
  input  logic         luma_tlast,
  input  logic         luma_tuser,

  // SETTINGS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  cfg_width,      // multiples of 8
  input  logic [15:0]  cfg_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_enable,
  input  logic         cfg_far,

  // FILL BUS
  output logic         fill_req,
  input  logic         fill_grant,
  output logic         fill_bank,
  output logic [7:0]   fill_addr,
  output logic [127:0] fill_data,

  // EDGE STORE WRITES
  output logic         edge_req,
  input  logic         edge_grant,
  output logic [7:0]   edge_addr,
  output logic [63:0]  edge_data,

  // QUADRANT MEMORIES AND EDGE HOLD
  input  logic [1:0]   bank_release,    // last CU of the quadrant in that memory has returned
  input  logic         ctu_refs_done,   // last CU of a CTU has read its references

  // RECONSTRUCTED ROWS
  output logic         row_push,
  output logic [9:0]   row_width8,
  output logic         row_first,
  output logic         row_last,
  input  logic         row_full,
  input  logic [1:0]   row_tag,

  // QUADRANT DESCRIPTORS
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [4:0]   quad_ctu_x,
  output logic         quad_ctu_y_nz,   // CTU row above exists
  output logic [1:0]   quad_q,
  output logic         quad_bank,
  output logic [9:0]   quad_width8,
  output logic [4:0]   quad_ctu_w8,     // picture width from the CTU's left edge / 8, held at 24
  output logic [4:0]   quad_ctu_h8,     // picture height from the CTU's top edge / 8, held at 16
  output logic         quad_far,
  output logic         quad_parity,
  output logic [1:0]   quad_tag,
  output logic         quad_first_pic,
  output logic         quad_last_q,

  // STATUS
  output logic         err_tuser,
  output logic         err_tlast
);

  // BEAT REGISTER
  // The port is taken into a single beat register, which holds the beat until it has gone
  // to the fill bus and the edge store. Ready is high only in a cycle after which the
  // register is free, so the register loads whenever ready was high. That accepts at most
  // every other cycle, far more than a quadrant's 256 beats need in 8,192 cycles.
  logic [127:0] beat_data;
  logic         beat_tlast;
  logic         beat_tuser;
  logic         beat_valid;
  logic         beat_aged;              // in the register for a cycle, its decode is ready
  logic         retire;

  always_ff @(posedge clk) begin
    if (luma_tready) begin
      for (int i = 0; i < 16; i++) begin
        beat_data[8*i +: 8] <= luma_tdata[10*i + 2 +: 8];
      end
      beat_tlast <= luma_tlast;
      beat_tuser <= luma_tuser;
    end
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_aged  <= 1'b0;
    end else begin
      if (luma_tready) begin
        beat_valid <= luma_tvalid;
      end else if (retire) begin
        beat_valid <= 1'b0;
      end
      beat_aged <= beat_valid && !retire && !luma_tready;
    end
  end

  // PICTURE POSITION
  // The counters hold the position of the next beat to leave the register.
  logic        pic_active;
  logic [9:0]  pic_w8;
  logic        pic_far;
  logic [4:0]  ctu_x;
  logic        ctu_y_nz;
  logic [9:0]  rem_w8;
  logic [12:0] rem_h8;
  logic [1:0]  quad;
  logic [3:0]  bx;
  logic [3:0]  by;
  logic        bank;
  logic        ctu_parity;

  function automatic logic [4:0] quad_blocks(input logic [12:0] rem8, input logic high);
    logic [3:0] span;
    if (!high) begin
      span = (rem8 > 13'd8) ? 4'd8 : rem8[3:0];
    end else begin
      span = (rem8 > 13'd16) ? 4'd8 : rem8[3:0] - 4'd8;
    end
    quad_blocks = {span, 1'b0};
  endfunction

  logic [4:0] quad_bw;
  logic [4:0] quad_bh;

  assign quad_bw = quad_blocks({3'b0, rem_w8}, quad[0]);
  assign quad_bh = quad_blocks(rem_h8, quad[1]);

  // POSITION DECODE
  // The decode is registered. The counters change only when a beat leaves, and a beat is
  // processed only after a cycle in the register, so the registered flags always belong
  // to the beat in the register.
  logic       q1_exists;
  logic       q2_exists;
  logic       d_last_bx;
  logic       d_last_by;
  logic [1:0] d_next_quad;
  logic       d_last_q_of_ctu;
  logic       d_last_ctu_in_row;
  logic       d_last_row;
  logic       last_bx;
  logic       last_by;
  logic       last_in_quad;
  logic       last_q_of_ctu;
  logic [1:0] next_quad;
  logic       last_ctu_in_row;
  logic       last_row;
  logic       last_of_ctu;
  logic       last_of_pic;
  logic       first_of_quad;
  logic       first_of_ctu;
  logic       first_of_row;

  always_comb begin
    q1_exists         = rem_w8 > 10'd8;
    q2_exists         = rem_h8 > 13'd8;
    d_last_bx         = {1'b0, bx} == quad_bw - 5'd1;
    d_last_by         = {1'b0, by} == quad_bh - 5'd1;
    d_last_ctu_in_row = rem_w8 <= 10'd16;
    d_last_row        = rem_h8 <= 13'd16;
    d_next_quad       = 2'd0;
    d_last_q_of_ctu   = 1'b1;
    case (quad)
      2'd0: begin
        if (q1_exists) begin
          d_next_quad     = 2'd1;
          d_last_q_of_ctu = 1'b0;
        end else if (q2_exists) begin
          d_next_quad     = 2'd2;
          d_last_q_of_ctu = 1'b0;
        end
      end
      2'd1: begin
        if (q2_exists) begin
          d_next_quad     = 2'd2;
          d_last_q_of_ctu = 1'b0;
        end
      end
      2'd2: begin
        if (q1_exists) begin
          d_next_quad     = 2'd3;
          d_last_q_of_ctu = 1'b0;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    last_bx         <= d_last_bx;
    last_by         <= d_last_by;
    next_quad       <= d_next_quad;
    last_q_of_ctu   <= d_last_q_of_ctu;
    last_ctu_in_row <= d_last_ctu_in_row;
    last_row        <= d_last_row;
  end

  always_comb begin
    last_in_quad  = last_bx && last_by;
    last_of_ctu   = last_in_quad && last_q_of_ctu;
    last_of_pic   = last_of_ctu && last_ctu_in_row && last_row;
    first_of_quad = (bx == 4'd0) && (by == 4'd0);
    first_of_ctu  = first_of_quad && (quad == 2'd0);
    first_of_row  = first_of_ctu && (ctu_x == 5'd0);
  end

  // Between pictures the counters follow the ring settings while ready is high, so a
  // picture takes the settings in force while its first beat was on the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_active <= 1'b0;
      pic_w8     <= '0;
      pic_far    <= 1'b0;
      ctu_x      <= '0;
      ctu_y_nz   <= 1'b0;
      rem_w8     <= '0;
      rem_h8     <= '0;
      quad       <= 2'd0;
      bx         <= '0;
      by         <= '0;
      bank       <= 1'b0;
      ctu_parity <= 1'b0;
    end else if (retire) begin
      pic_active <= !last_of_pic;
      if (!last_bx) begin
        bx <= bx + 4'd1;
      end else if (!last_by) begin
        bx <= 4'd0;
        by <= by + 4'd1;
      end else begin
        bx   <= 4'd0;
        by   <= 4'd0;
        bank <= !bank;
        if (!last_q_of_ctu) begin
          quad <= next_quad;
        end else begin
          quad       <= 2'd0;
          ctu_parity <= !ctu_parity;
          if (!last_ctu_in_row) begin
            ctu_x  <= ctu_x + 5'd1;
            rem_w8 <= rem_w8 - 10'd16;
          end else begin
            ctu_x    <= 5'd0;
            rem_w8   <= pic_w8;
            rem_h8   <= rem_h8 - 13'd16;
            ctu_y_nz <= 1'b1;
          end
        end
      end
    end else if (!pic_active && luma_tready) begin
      pic_w8   <= cfg_width[12:3];
      pic_far  <= cfg_far;
      rem_w8   <= cfg_width[12:3];
      rem_h8   <= cfg_height[15:3];
      ctu_x    <= '0;
      ctu_y_nz <= 1'b0;
      quad     <= 2'd0;
      bx       <= '0;
      by       <= '0;
    end
  end

  // FRAMING CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tuser <= 1'b0;
      err_tlast <= 1'b0;
    end else if (retire) begin
      if (beat_tuser != !pic_active) begin
        err_tuser <= 1'b1;
      end
      if (beat_tlast != last_of_ctu) begin
        err_tlast <= 1'b1;
      end
    end
  end

  logic edge_hold;                      // next CTU waits for the edge store

  // READY
  // A beat taken now leaves the register at the earliest in the next cycle, so ready
  // stays low for a cycle after it was high. While enable is 0 a picture's first beat
  // is never taken, nor a CTU's first beat while the edge store is held.
  logic first_next;
  logic ctu_first_next;
  logic hold_after;
  logic block_first;

  assign first_next     = retire ? last_of_pic : !pic_active;
  assign ctu_first_next = retire ? last_of_ctu : first_of_ctu;
  assign hold_after     = last_of_ctu && ((quad == 2'd1) || (quad == 2'd2));
  assign block_first    = (!cfg_enable && first_next)
                          || (ctu_first_next && ((edge_hold && !ctu_refs_done) || (retire && hold_after)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_tready <= 1'b0;
    end else begin
      luma_tready <= !luma_tready && (!beat_valid || retire) && !block_first;
    end
  end

  // QUADRANT MEMORY BOOKKEEPING
  logic [1:0] bank_busy;
  logic       head_valid;
  logic       head_started;
  logic       start_ok;
  logic       active;

  assign head_valid = beat_aged;
  assign start_ok   = (!first_of_quad || !bank_busy[bank])
                      && (!first_of_ctu || !edge_hold)
                      && (!first_of_row || !row_full);
  assign active     = head_valid && (head_started || start_ok);
  assign row_push   = head_valid && !head_started && start_ok && first_of_row;
  assign row_width8 = pic_w8;
  assign row_first  = !ctu_y_nz;
  assign row_last   = last_row;

  // EDGE BLOCKS
  // Quadrant 0 keeps its right column and bottom row, quadrant 1 its bottom row and
  // quadrants 1 and 3 their right columns for the next CTU, quadrant 2 its right column.
  logic       has_a;
  logic       has_b;
  logic [7:0] addr_a;
  logic [7:0] addr_b;

  logic       d_has_a;
  logic       d_has_b;
  logic [7:0] d_addr_a;
  logic [7:0] d_addr_b;

  always_ff @(posedge clk) begin
    has_a  <= d_has_a;
    has_b  <= d_has_b;
    addr_a <= d_addr_a;
    addr_b <= d_addr_b;
  end

  always_comb begin
    d_has_a  = 1'b0;
    d_has_b  = 1'b0;
    d_addr_a = '0;
    d_addr_b = '0;
    case (quad)
      2'd0: begin
        d_has_a  = bx == 4'd15;
        d_addr_a = 8'd128 + {3'b0, by, 1'b0};
        d_has_b  = by == 4'd15;
        d_addr_b = 8'd192 + {3'b0, bx, 1'b0};
      end
      2'd1: begin
        d_has_a  = bx == 4'd15;
        d_addr_a = {1'b0, !ctu_parity, 1'b0, by, 1'b0};
        d_has_b  = by == 4'd15;
        d_addr_b = 8'd224 + {3'b0, bx, 1'b0};
      end
      2'd2: begin
        d_has_a  = bx == 4'd15;
        d_addr_a = 8'd160 + {3'b0, by, 1'b0};
      end
      default: begin
        d_has_a  = bx == 4'd15;
        d_addr_a = {1'b0, !ctu_parity, 1'b1, by, 1'b0};
      end
    endcase
  end

  // Steps 0 and 1 write the two halves of block a, steps 2 and 3 those of block b. A beat
  // leaves a cycle after its last grant, from registered flags, so the grants of the fill
  // bus and the edge store do not reach the position counters in the same cycle.
  logic [1:0] edge_step;
  logic       edge_done;
  logic       fill_done;
  logic       has_edge;
  logic [1:0] step_cur;
  logic       step_last;

  assign has_edge  = has_a || has_b;
  assign step_cur  = head_started ? edge_step : (has_a ? 2'd0 : 2'd2);
  assign step_last = step_cur[0] && (step_cur[1] || !has_b);
  assign edge_req  = active && has_edge && !edge_done;
  assign edge_addr = (step_cur[1] ? addr_b : addr_a) + {7'b0, step_cur[0]};
  assign edge_data = step_cur[0] ? beat_data[127:64] : beat_data[63:0];

  assign fill_req  = active && !fill_done;
  assign fill_bank = bank;
  assign fill_addr = {by, bx};
  assign fill_data = beat_data;

  assign retire = head_started && fill_done && (edge_done || !has_edge)
                  && (!last_in_quad || quad_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_started <= 1'b0;
      fill_done    <= 1'b0;
      edge_step    <= 2'd0;
      edge_done    <= 1'b0;
      bank_busy    <= 2'b00;
      edge_hold    <= 1'b0;
    end else begin
      if (retire) begin
        head_started <= 1'b0;
        fill_done    <= 1'b0;
        edge_done    <= 1'b0;
      end else if (active) begin
        head_started <= 1'b1;
        if (fill_grant) begin
          fill_done <= 1'b1;
        end
        edge_step <= step_cur;
        if (edge_req && edge_grant) begin
          if (step_last) begin
            edge_done <= 1'b1;
          end else begin
            edge_step <= (step_cur == 2'd1) ? 2'd2 : step_cur + 2'd1;
          end
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_release[b]) begin
          bank_busy[b] <= 1'b0;
        end
      end
      if (head_valid && !head_started && start_ok && first_of_quad) begin
        bank_busy[bank] <= 1'b1;
      end

      if (retire && hold_after) begin
        edge_hold <= 1'b1;
      end else if (ctu_refs_done) begin
        edge_hold <= 1'b0;
      end
    end
  end

  // Tag of the latest row handed to the reconstructed-row buffer
  logic [1:0] row_tag_cur;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_tag_cur <= 2'd0;
    end else if (row_push) begin
      row_tag_cur <= row_tag;
    end
  end

  // QUADRANT DESCRIPTOR OUT
  assign quad_valid     = retire && last_in_quad;
  assign quad_ctu_x     = ctu_x;
  assign quad_ctu_y_nz  = ctu_y_nz;
  assign quad_q         = quad;
  assign quad_bank      = bank;
  assign quad_width8    = pic_w8;
  assign quad_ctu_w8    = (rem_w8 > 10'd24) ? 5'd24 : rem_w8[4:0];
  assign quad_ctu_h8    = (rem_h8 > 13'd16) ? 5'd16 : rem_h8[4:0];
  assign quad_far       = pic_far;
  assign quad_parity    = ctu_parity;
  assign quad_tag       = row_tag_cur;
  assign quad_first_pic = (ctu_x == 5'd0) && !ctu_y_nz && (quad == 2'd0);
  assign quad_last_q    = last_q_of_ctu;

endmodule
