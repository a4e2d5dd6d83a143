// CU scheduler: walks each ingested quadrant in CU order, works out availability and dispatches CUs.
module ims_sched #(
  parameter int READY_BLANK = 6        // cycles from a descriptor until cu_ready shows its effect
) (
  input  logic        clk,
  input  logic        rst_n,

  // QUADRANT DESCRIPTORS
  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [4:0]  quad_ctu_x,
  input  logic        quad_ctu_y_nz,
  input  logic [1:0]  quad_q,
  input  logic        quad_bank,
  input  logic [9:0]  quad_width8,
  input  logic [4:0]  quad_ctu_w8,
  input  logic [4:0]  quad_ctu_h8,
  input  logic        quad_far,
  input  logic        quad_parity,
  input  logic [1:0]  quad_tag,
  input  logic        quad_first_pic,
  input  logic        quad_last_q,

  // CU AT THE REFERENCE POINTER
  output logic        ref_valid,
  input  logic        ref_pop,
  input  logic        ref_started,     // references of that CU may go out
  output logic [3:0]  ref_x,
  output logic [3:0]  ref_y,
  output logic [1:0]  ref_q,
  output logic [4:0]  ref_ctu_x,
  output logic        ref_parity,
  output logic [1:0]  ref_tag,
  output logic        ref_gate,        // reads the reconstructed row
  output logic [9:0]  ref_gate_end,    // last reconstructed beat it reads
  output logic        ref_corner_load, // first CU of a CTU that loads the recon corner
  output logic        ref_ctu_first,
  output logic        ref_ctu_last,
  output logic        ref_above_a0,
  output logic [5:0]  ref_above_n,
  output logic [5:0]  ref_left_n,

  // DISPATCH
  input  logic        cu_ready_all,
  input  logic        room,            // list FIFO, MPM and list queues can take one more CU
  output logic        cu_valid,
  output logic [3:0]  cu_x,
  output logic [3:0]  cu_y,
  output logic [1:0]  cu_size,
  output logic        cu_bank,
  output logic        cu_far,
  output logic        cu_left_avail,
  output logic        cu_above_avail,
  output logic [3:0]  cu_ar_count,
  output logic [3:0]  cu_bl_count,
  output logic [6:0]  cu_ref_count,
  output logic        cu_first_pic,
  output logic        cu_last_q,
  output logic        cu_last_ctu,

  // REFERENCE WORDS
  input  logic        word_avail,
  output logic        word_send
);

  // QUADRANT QUEUE
  typedef struct packed {
    logic [4:0] ctu_x;
    logic       ctu_y_nz;
    logic [1:0] q;
    logic       bank;
    logic [9:0] width8;
    logic [4:0] ctu_w8;
    logic [4:0] ctu_h8;
    logic       far_lines;
    logic       parity;
    logic [1:0] tag;
    logic       first_pic;
    logic       last_q;
  } quad_t;

  quad_t      quads [2];
  logic [1:0] quad_wr;
  logic [1:0] quad_rd;
  logic       quad_pop;
  quad_t      quad_in;
  quad_t      cur;

  assign quad_in = '{ctu_x: quad_ctu_x, ctu_y_nz: quad_ctu_y_nz, q: quad_q, bank: quad_bank,
                     width8: quad_width8, ctu_w8: quad_ctu_w8, ctu_h8: quad_ctu_h8, far_lines: quad_far,
                     parity: quad_parity, tag: quad_tag, first_pic: quad_first_pic,
                     last_q: quad_last_q};
  assign cur = quads[quad_rd[0]];

  // Ready is registered from the next pointers, since it gates the ingest's position update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_wr    <= '0;
      quad_rd    <= '0;
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= ((quad_wr + {1'b0, quad_valid && quad_ready}) - (quad_rd + {1'b0, quad_pop})) != 2'd2;
      if (quad_valid && quad_ready) begin
        quads[quad_wr[0]] <= quad_in;
        quad_wr           <= quad_wr + 2'd1;
      end
      if (quad_pop) begin
        quad_rd <= quad_rd + 2'd1;
      end
    end
  end

  // Z-ORDER WALK
  // Bottom-up: four 8x8 CUs, their 16x16, and so on up to the 64x64.
  logic       walking;
  logic [1:0] w_size;
  logic [1:0] w_z32;
  logic [1:0] w_z16;
  logic [1:0] w_z8;
  logic       stall;
  logic       pipe_busy;

  logic [2:0] cand_xq;
  logic [2:0] cand_yq;
  logic [3:0] cand_s8;
  logic [3:0] quad_w8;
  logic [3:0] quad_h8;
  logic       cand_inside;

  always_comb begin
    unique case (w_size)
      2'd0: begin
        cand_xq = {w_z32[0], w_z16[0], w_z8[0]};
        cand_yq = {w_z32[1], w_z16[1], w_z8[1]};
      end
      2'd1: begin
        cand_xq = {w_z32[0], w_z16[0], 1'b0};
        cand_yq = {w_z32[1], w_z16[1], 1'b0};
      end
      2'd2: begin
        cand_xq = {w_z32[0], 2'b0};
        cand_yq = {w_z32[1], 2'b0};
      end
      default: begin
        cand_xq = 3'd0;
        cand_yq = 3'd0;
      end
    endcase
    cand_s8 = 4'd1 << w_size;
    if (cur.q[0]) begin
      quad_w8 = (cur.ctu_w8 >= 5'd16) ? 4'd8 : 4'(cur.ctu_w8 - 5'd8);
    end else begin
      quad_w8 = (cur.ctu_w8 >= 5'd8) ? 4'd8 : cur.ctu_w8[3:0];
    end
    if (cur.q[1]) begin
      quad_h8 = (cur.ctu_h8 >= 5'd16) ? 4'd8 : 4'(cur.ctu_h8 - 5'd8);
    end else begin
      quad_h8 = (cur.ctu_h8 >= 5'd8) ? 4'd8 : cur.ctu_h8[3:0];
    end
    cand_inside = ({1'b0, cand_xq} + cand_s8 <= quad_w8) && ({1'b0, cand_yq} + cand_s8 <= quad_h8);
  end

  logic walk_step;
  logic walk_end;

  assign walk_step = walking && !stall;
  assign walk_end  = walk_step && (w_size == 2'd3);
  assign quad_pop  = walk_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      w_size  <= 2'd0;
      w_z32   <= 2'd0;
      w_z16   <= 2'd0;
      w_z8    <= 2'd0;
    end else if (!walking) begin
      if (quad_wr != quad_rd && !pipe_busy) begin
        walking <= 1'b1;
        w_size  <= 2'd0;
        w_z32   <= 2'd0;
        w_z16   <= 2'd0;
        w_z8    <= 2'd0;
      end
    end else if (walk_step) begin
      unique case (w_size)
        2'd0: begin
          if (w_z8 != 2'd3) begin
            w_z8 <= w_z8 + 2'd1;
          end else begin
            w_size <= 2'd1;
          end
        end
        2'd1: begin
          if (w_z16 != 2'd3) begin
            w_z16  <= w_z16 + 2'd1;
            w_z8   <= 2'd0;
            w_size <= 2'd0;
          end else begin
            w_size <= 2'd2;
          end
        end
        2'd2: begin
          if (w_z32 != 2'd3) begin
            w_z32  <= w_z32 + 2'd1;
            w_z16  <= 2'd0;
            w_z8   <= 2'd0;
            w_size <= 2'd0;
          end else begin
            w_size <= 2'd3;
          end
        end
        default: begin
          walking <= 1'b0;
        end
      endcase
    end
  end

  // STAGE 1: CU POSITION IN THE CTU
  logic       s1_valid;
  logic       s1_inside;
  logic       s1_end;
  logic [3:0] s1_x;
  logic [3:0] s1_y;
  logic [1:0] s1_size;
  quad_t      s1_quad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= walk_step;
    end
    if (!stall) begin
      s1_inside <= cand_inside;
      s1_end    <= w_size == 2'd3;
      s1_x      <= {cur.q[0], cand_xq};
      s1_y      <= {cur.q[1], cand_yq};
      s1_size   <= w_size;
      s1_quad   <= cur;
    end
  end

  // STAGE 2: AVAILABILITY FIGURES
  function automatic logic [7:0] morton(input logic [3:0] ux, input logic [3:0] uy);
    morton = {uy[3], ux[3], uy[2], ux[2], uy[1], ux[1], uy[0], ux[0]};
  endfunction

  function automatic logic [3:0] clip_count(input logic signed [6:0] span, input logic [3:0] s8);
    if (span <= 0) begin
      clip_count = 4'd0;
    end else if (span >= $signed({3'b0, s8})) begin
      clip_count = s8;
    end else begin
      clip_count = span[3:0];
    end
  endfunction

  logic [3:0]        s1_s8;
  logic              s1_left;
  logic              s1_above;
  logic signed [6:0] s1_w_span;
  logic signed [6:0] s1_h_span;
  logic [4:0]        s1_x_right;
  logic [4:0]        s1_y_below;
  logic              s1_ar_later;
  logic              s1_bl_later;
  logic [3:0]        s1_ar;
  logic [3:0]        s1_bl;
  logic [9:0]        s1_gate_x;

  always_comb begin
    s1_s8      = 4'd1 << s1_size;
    s1_left    = (s1_quad.ctu_x != 5'd0) || (s1_x != 4'd0);
    s1_above   = s1_quad.ctu_y_nz || (s1_y != 4'd0);
    s1_w_span  = $signed({2'b0, s1_quad.ctu_w8}) - $signed({3'b0, s1_x}) - $signed({3'b0, s1_s8});
    s1_h_span  = $signed({2'b0, s1_quad.ctu_h8}) - $signed({3'b0, s1_y}) - $signed({3'b0, s1_s8});
    s1_gate_x  = {1'b0, s1_quad.ctu_x, 4'b0} + {6'b0, s1_x} + {5'b0, s1_s8, 1'b0} - 10'd1;
    s1_x_right = {1'b0, s1_x} + {1'b0, s1_s8};
    s1_y_below = {1'b0, s1_y} + {1'b0, s1_s8};
    s1_ar_later = morton(s1_x_right[3:0], s1_y - s1_s8) > morton(s1_x, s1_y);
    s1_bl_later = morton(s1_x - s1_s8, s1_y_below[3:0]) > morton(s1_x, s1_y);

    if (!s1_above) begin
      s1_ar = 4'd0;
    end else if (s1_y == 4'd0) begin
      s1_ar = clip_count(s1_w_span, s1_s8);
    end else if (s1_x_right[4] || s1_ar_later) begin
      s1_ar = 4'd0;
    end else begin
      s1_ar = clip_count(s1_w_span, s1_s8);
    end

    if (!s1_left || s1_y_below[4]) begin
      s1_bl = 4'd0;
    end else if ((s1_x != 4'd0) && s1_bl_later) begin
      s1_bl = 4'd0;
    end else begin
      s1_bl = clip_count(s1_h_span, s1_s8);
    end
  end

  logic       s2_valid;
  logic       s2_inside;
  logic       s2_end;
  logic [3:0] s2_x;
  logic [3:0] s2_y;
  logic [1:0] s2_size;
  logic       s2_left;
  logic       s2_above;
  logic [3:0] s2_ar;
  logic [3:0] s2_bl;
  logic [9:0] s2_gate_x;
  /* verilator lint_off UNUSEDSIGNAL */
  quad_t      s2_quad;                  // geometry fields are used in stage 1 only
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
    end
    if (!stall) begin
      s2_inside <= s1_inside;
      s2_end    <= s1_end;
      s2_x      <= s1_x;
      s2_y      <= s1_y;
      s2_size   <= s1_size;
      s2_left   <= s1_left;
      s2_above  <= s1_above;
      s2_ar     <= s1_ar;
      s2_bl     <= s1_bl;
      s2_gate_x <= s1_gate_x;
      s2_quad   <= s1_quad;
    end
  end

  // STAGE 3: REFERENCE BLOCK COUNTS
  // Only blocks outside the CU's quadrant come from the top: the row above when the CU
  // sits on the quadrant's top edge, the column to the left when it sits on the left edge.
  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] size;
    logic [1:0] q;
    logic       bank;
    logic       far_lines;
    logic       left;
    logic       above;
    logic [3:0] ar;
    logic [3:0] bl;
    logic [6:0] ref_count;
    logic [4:0] ctu_x;
    logic       parity;
    logic [1:0] tag;
    logic       gate;
    logic [9:0] gate_end;
    logic       corner_load;
    logic       ctu_first;
    logic       first_pic;
    logic       last_q;
    logic       last_ctu;
    logic       above_a0;
    logic [5:0] above_n;
    logic [5:0] left_n;
  } cu_t;

  cu_t        s2_cu;
  logic [3:0] s2_s8;
  logic       s2_top_edge;
  logic       s2_left_edge;
  logic       s2_corner;

  always_comb begin
    s2_s8        = 4'd1 << s2_size;
    s2_top_edge  = s2_y[2:0] == 3'd0;
    s2_left_edge = s2_x[2:0] == 3'd0;
    s2_corner    = s2_left && s2_above;

    s2_cu.x     = s2_x;
    s2_cu.y     = s2_y;
    s2_cu.size  = s2_size;
    s2_cu.q     = s2_quad.q;
    s2_cu.bank  = s2_quad.bank;
    s2_cu.far_lines = s2_quad.far_lines && (s2_y != 4'd0) && (s2_size != 2'd3);
    s2_cu.left  = s2_left;
    s2_cu.above = s2_above;
    s2_cu.ar    = s2_ar;
    s2_cu.bl    = s2_bl;
    if (s2_top_edge) begin
      s2_cu.above_a0 = !s2_corner;
      s2_cu.above_n  = {5'b0, s2_corner} + (s2_above ? {1'b0, s2_s8, 1'b0} : 6'd0) + {1'b0, s2_ar, 1'b0};
    end else begin
      s2_cu.above_a0 = 1'b0;
      s2_cu.above_n  = {5'b0, s2_left_edge && s2_corner};
    end
    if (s2_left_edge) begin
      s2_cu.left_n = (s2_left ? {1'b0, s2_s8, 1'b0} : 6'd0) + {1'b0, s2_bl, 1'b0};
    end else begin
      s2_cu.left_n = 6'd0;
    end
    s2_cu.ref_count   = '0;
    s2_cu.ctu_x       = s2_quad.ctu_x;
    s2_cu.parity      = s2_quad.parity;
    s2_cu.tag         = s2_quad.tag;
    s2_cu.gate        = (s2_y == 4'd0) && s2_quad.ctu_y_nz;
    s2_cu.gate_end    = (s2_gate_x >= s2_quad.width8) ? s2_quad.width8 - 10'd1 : s2_gate_x;
    s2_cu.ctu_first   = (s2_quad.q == 2'd0) && (s2_x == 4'd0) && (s2_y == 4'd0) && (s2_size == 2'd0);
    s2_cu.corner_load = s2_cu.ctu_first && s2_corner;
    s2_cu.first_pic   = s2_quad.first_pic && s2_cu.ctu_first;
    s2_cu.last_q      = 1'b0;
    s2_cu.last_ctu    = 1'b0;
  end

  // HELD CU
  // A CU is known to be the last of its quadrant only when the walk finds no later CU inside.
  cu_t  held;
  logic held_valid;
  logic held_final;
  logic held_last_ctu;
  logic push;
  logic queue_full;

  assign stall     = held_valid && queue_full;
  assign pipe_busy = s1_valid || s2_valid || held_valid;
  assign push      = held_valid && !queue_full && (held_final || (s2_valid && s2_inside));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_final <= 1'b0;
    end else if (!stall) begin
      if (s2_valid && s2_inside) begin
        held_valid    <= 1'b1;
        held_final    <= s2_end;
        held          <= s2_cu;
        held_last_ctu <= s2_quad.last_q;
      end else if (s2_valid && s2_end) begin
        held_final <= 1'b1;
      end else if (push) begin
        held_valid <= 1'b0;
        held_final <= 1'b0;
      end
    end
  end

  // CU QUEUE
  // The reference pointer runs ahead of the dispatch pointer.
  localparam int QDEPTH = 4;

  cu_t        queue [QDEPTH];
  logic [2:0] q_wr;
  logic [2:0] q_ref;
  logic [2:0] q_disp;
  cu_t        push_cu;
  /* verilator lint_off UNUSEDSIGNAL */
  cu_t        ref_cu;                   // each pointer reads the fields its consumer needs
  cu_t        disp_cu;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       dispatch;

  always_comb begin
    push_cu           = held;
    push_cu.ref_count = {1'b0, held.above_n} + {1'b0, held.left_n};
    push_cu.last_q    = held_final;
    push_cu.last_ctu  = held_final && held_last_ctu;
  end

  // The dispatch pointer passes the reference pointer by one when a CU goes out while its
  // references are still being read, so the older of the two guards the queue. The full
  // flag is worked out from the next pointers and registered, since it stalls the walk.
  logic [2:0] ref_lead;
  logic [2:0] wr_next;
  logic [2:0] ref_next;
  logic [2:0] disp_next;
  logic [2:0] lead_next;
  logic [2:0] oldest_next;

  assign ref_lead    = q_ref - q_disp;
  assign wr_next     = q_wr + {2'b0, push};
  assign ref_next    = q_ref + {2'b0, ref_pop};
  assign disp_next   = q_disp + {2'b0, dispatch};
  assign lead_next   = ref_next - disp_next;
  assign oldest_next = (lead_next == 3'd7) ? ref_next : disp_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
    end else begin
      queue_full <= (wr_next - oldest_next) == 3'(QDEPTH);
    end
  end
  assign ref_cu     = queue[q_ref[1:0]];
  assign disp_cu    = queue[q_disp[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wr   <= '0;
      q_ref  <= '0;
      q_disp <= '0;
    end else begin
      if (push) begin
        queue[q_wr[1:0]] <= push_cu;
        q_wr             <= q_wr + 3'd1;
      end
      if (ref_pop) begin
        q_ref <= q_ref + 3'd1;
      end
      if (dispatch) begin
        q_disp <= q_disp + 3'd1;
      end
    end
  end

  assign ref_valid       = q_ref != q_wr;
  assign ref_x           = ref_cu.x;
  assign ref_y           = ref_cu.y;
  assign ref_q           = ref_cu.q;
  assign ref_ctu_x       = ref_cu.ctu_x;
  assign ref_parity      = ref_cu.parity;
  assign ref_tag         = ref_cu.tag;
  assign ref_gate        = ref_cu.gate;
  assign ref_gate_end    = ref_cu.gate_end;
  assign ref_corner_load = ref_cu.corner_load;
  assign ref_ctu_first   = ref_cu.ctu_first;
  assign ref_ctu_last    = ref_cu.last_ctu;
  assign ref_above_a0    = ref_cu.above_a0;
  assign ref_above_n     = ref_cu.above_n;
  assign ref_left_n      = ref_cu.left_n;

  // DISPATCH
  // A CU goes out once the partitions can take it, its reference reads have started and
  // every word of the previous CU has been sent.
  // The started check is registered. It can only lag by turning true a cycle late, or
  // refer to the entry just dispatched, which the blank after a dispatch covers.
  logic [2:0] blank;
  logic [6:0] words_left;
  logic       disp_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_started <= 1'b0;
    end else begin
      disp_started <= ((ref_lead != 3'd0) && (ref_lead != 3'd7)) || ((ref_lead == 3'd0) && ref_started);
    end
  end

  assign dispatch = (q_disp != q_wr) && disp_started && cu_ready_all && room
                    && (blank == 3'd0) && (words_left == 7'd0);
  assign word_send    = (words_left != 7'd0) && word_avail && !cu_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank      <= 3'd0;
      words_left <= 7'd0;
      cu_valid   <= 1'b0;
    end else begin
      cu_valid <= dispatch;
      if (dispatch) begin
        blank      <= 3'(READY_BLANK);
        words_left <= disp_cu.ref_count;
      end else begin
        if (blank != 3'd0) begin
          blank <= blank - 3'd1;
        end
        if (word_send) begin
          words_left <= words_left - 7'd1;
        end
      end
    end
  end

  // The descriptor registers follow the queue head and count only with cu_valid
  always_ff @(posedge clk) begin
    cu_x           <= disp_cu.x;
    cu_y           <= disp_cu.y;
    cu_size        <= disp_cu.size;
    cu_bank        <= disp_cu.bank;
    cu_far         <= disp_cu.far_lines;
    cu_left_avail  <= disp_cu.left;
    cu_above_avail <= disp_cu.above;
    cu_ar_count    <= disp_cu.ar;
    cu_bl_count    <= disp_cu.bl;
    cu_ref_count   <= disp_cu.ref_count;
    cu_first_pic   <= disp_cu.first_pic;
    cu_last_q      <= disp_cu.last_q;
    cu_last_ctu    <= disp_cu.last_ctu;
  end

endmodule
