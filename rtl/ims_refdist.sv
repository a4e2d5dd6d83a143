// Reference distribution: reads the top-sourced reference blocks of each CU ahead of dispatch.
module ims_refdist #(
  parameter int DEPTH = 12              // staging words
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CU AT THE REFERENCE POINTER
  input  logic         cu_valid,
  output logic         cu_pop,
  output logic         cu_started,
  input  logic [3:0]   cu_x,
  input  logic [3:0]   cu_y,
  input  logic [1:0]   cu_q,
  input  logic [4:0]   cu_ctu_x,
  input  logic         cu_parity,
  input  logic [1:0]   cu_tag,
  input  logic         cu_gate,
  input  logic [9:0]   cu_gate_end,
  input  logic         cu_corner_load,
  input  logic         cu_ctu_first,
  input  logic         cu_ctu_last,
  input  logic         cu_above_a0,
  input  logic [5:0]   cu_above_n,
  input  logic [5:0]   cu_left_n,

  // EDGE STORE READS
  output logic         edge_rd,
  output logic [7:0]   edge_rd_addr,
  input  logic [63:0]  edge_rd_data,

  // RECONSTRUCTED ROW READS AND PROGRESS
  output logic         recon_rd,
  output logic [8:0]   recon_rd_word,
  input  logic [63:0]  recon_rd_data,
  input  logic [1:0]   recon_tag,       // row being received
  input  logic [9:0]   recon_beats,     // beats of that row written so far
  output logic [1:0]   marker_tag,      // latest CTU whose references have started
  output logic [4:0]   marker_col,

  // STAGING OUT
  output logic         word_avail,
  output logic [127:0] word_data,
  output logic [6:0]   word_tag,
  input  logic         word_pop,

  // EDGE HOLD RELEASE
  output logic         ctu_refs_done
);

  localparam int CW = $clog2(DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    GATE,
    CORNER,
    BLOCKS,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    SRC_EDGE,
    SRC_RECON,
    SRC_CORNER_RECON,
    SRC_CORNER_Q0
  } source_t;

  state_t state;

  // CU IN WORK
  // The CU is copied when its reads start, so the block plan does not hang on the
  // scheduler's queue multiplexer.
  logic [3:0]  cur_x;
  logic [3:0]  cur_y;
  logic [1:0]  cur_q;
  logic [4:0]  cur_ctu_x;
  logic        cur_parity;
  logic [1:0]  cur_tag;
  logic        cur_gate;
  logic [9:0]  cur_gate_end;
  logic        cur_corner_load;
  logic        cur_ctu_first;
  logic        cur_ctu_last;
  logic        cur_above_a0;
  logic [5:0]  cur_above_n;
  logic [5:0]  cur_left_n;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cur_x            <= cu_x;
      cur_y            <= cu_y;
      cur_q            <= cu_q;
      cur_ctu_x        <= cu_ctu_x;
      cur_parity       <= cu_parity;
      cur_tag          <= cu_tag;
      cur_gate         <= cu_gate;
      cur_gate_end     <= cu_gate_end;
      cur_corner_load  <= cu_corner_load;
      cur_ctu_first    <= cu_ctu_first;
      cur_ctu_last     <= cu_ctu_last;
      cur_above_a0     <= cu_above_a0;
      cur_above_n      <= cu_above_n;
      cur_left_n       <= cu_left_n;
    end
  end
  logic   at_gate;                      // copy of state == GATE for the block plan

  // RECONSTRUCTED ROW GATE
  logic gate_open;
  assign gate_open = !cur_gate || (recon_tag == cur_tag)
                     || ((recon_tag == cur_tag - 2'd1) && (recon_beats > cur_gate_end));

  // BLOCK WALK
  logic       side;                     // 0 above, 1 left
  logic [5:0] index;
  logic [5:0] remaining;
  logic       half;
  logic       block_open;
  logic       next_side;
  logic [5:0] next_index;

  // The source and address of a block are worked out a cycle ahead and registered, so the
  // memory requests come from flops.
  logic signed [6:0] bc;
  logic signed [6:0] br;
  source_t           plan_source;
  logic [7:0]        plan_edge_addr;
  logic              plan_capture;
  logic [8:0]        plan_recon_word;
  logic              plan_recon_half;
  source_t           source;
  logic [7:0]        edge_addr;
  logic              capture_q0;
  logic [8:0]        recon_block_word;
  logic              recon_half;

  always_comb begin
    if (!next_side) begin
      bc = $signed({2'b0, cur_x, 1'b0}) - 7'sd1 + $signed({1'b0, next_index});
      br = $signed({2'b0, cur_y, 1'b0}) - 7'sd1;
    end else begin
      bc = $signed({2'b0, cur_x, 1'b0}) - 7'sd1;
      br = $signed({2'b0, cur_y, 1'b0}) + $signed({1'b0, next_index});
    end

    plan_edge_addr  = '0;
    plan_capture    = 1'b0;
    plan_recon_word = {cur_ctu_x, 4'b0} + {3'b0, bc[6:1]};
    plan_recon_half = bc[0];
    if (!next_side && cur_y == 4'd0) begin
      plan_source = (bc < 0) ? SRC_CORNER_RECON : SRC_RECON;
    end else if (bc < 0) begin
      plan_source    = SRC_EDGE;
      plan_edge_addr = {1'b0, cur_parity, br[4:0], 1'b0};
    end else if (br == 7'sd15 && bc < 7'sd16) begin
      if (cur_q == 2'd3) begin
        plan_source = SRC_CORNER_Q0;
      end else begin
        plan_source    = SRC_EDGE;
        plan_edge_addr = {3'b110, bc[3:0], 1'b0};
        plan_capture   = bc == 7'sd15;
      end
    end else if (br == 7'sd15) begin
      plan_source    = SRC_EDGE;
      plan_edge_addr = {3'b111, bc[3:0], 1'b0};
    end else if (br < 7'sd16) begin
      plan_source    = SRC_EDGE;
      plan_edge_addr = {3'b100, br[3:0], 1'b0};
    end else begin
      plan_source    = SRC_EDGE;
      plan_edge_addr = {3'b101, br[3:0], 1'b0};
    end
  end

  // The plan is taken for the first block while the gate is checked, and for the next
  // block whenever a block is issued in full.
  logic advance;

  always_ff @(posedge clk) begin
    if (at_gate || advance) begin
      source           <= plan_source;
      edge_addr        <= plan_edge_addr;
      capture_q0       <= plan_capture;
      recon_block_word <= plan_recon_word;
      recon_half       <= plan_recon_half;
    end
  end

  // STAGING FIFO
  logic [127:0] stage_data [DEPTH];
  logic [6:0]   stage_tag [DEPTH];
  logic [CW-1:0] stage_count;
  logic [CW-1:0] stage_rd;
  logic [CW-1:0] stage_wr;
  logic          stage_push;
  logic [127:0]  push_data;
  logic [6:0]    push_tag;
  logic [1:0]    in_flight;             // blocks started but not yet pushed

  assign word_avail = stage_count != '0;
  assign word_data  = stage_data[stage_rd];
  assign word_tag   = stage_tag[stage_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_rd    <= '0;
      stage_wr    <= '0;
    end else begin
      if (stage_push) begin
        stage_wr <= (stage_wr == CW'(DEPTH - 1)) ? '0 : stage_wr + 1'b1;
      end
      if (word_pop) begin
        stage_rd <= (stage_rd == CW'(DEPTH - 1)) ? '0 : stage_rd + 1'b1;
      end
      stage_count <= stage_count + CW'(stage_push) - CW'(word_pop);
    end
  end

  // Each entry has its own clock gate, which saves a hold multiplexer on every bit.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ims_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_push && (stage_wr == CW'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [127:0] data_q;
    logic [6:0]   tag_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      tag_q  <= push_tag;
    end

    assign stage_data[e] = data_q;
    assign stage_tag[e]  = tag_q;
  end

  // ISSUE
  logic room;
  logic issue;
  logic block_done;

  assign room  = ({1'b0, stage_count} + {{(CW - 1){1'b0}}, in_flight}) < (CW + 1)'(DEPTH);
  assign issue = (state == BLOCKS) && (remaining != 6'd0) && (block_open || room);
  assign block_done = issue && ((source != SRC_EDGE) || half);

  assign edge_rd       = issue && (source == SRC_EDGE);
  assign edge_rd_addr  = edge_addr + {7'b0, half};
  assign recon_rd      = (issue && source == SRC_RECON) || (state == CORNER);
  assign recon_rd_word = (state == CORNER) ? {cur_ctu_x, 4'b0} - 9'd1 : recon_block_word;

  // RESPONSE
  // Memory data returns two cycles after the read. Register-sourced blocks take the same
  // path, so words reach the staging buffer in order and one at a time.
  logic          rsp_valid [2];
  logic          rsp_last [2];
  source_t       rsp_source [2];
  logic          rsp_half [2];
  logic [6:0]    rsp_tag [2];
  logic          rsp_capture [2];
  logic          rsp_corner [2];
  logic [63:0]   low_half;
  logic [31:0]   corner_recon;
  logic [127:0]  corner_q0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid[0]  <= 1'b0;
      rsp_valid[1]  <= 1'b0;
      rsp_corner[0] <= 1'b0;
      rsp_corner[1] <= 1'b0;
    end else begin
      rsp_valid[0]  <= issue;
      rsp_valid[1]  <= rsp_valid[0];
      rsp_corner[0] <= state == CORNER;
      rsp_corner[1] <= rsp_corner[0];
    end
    rsp_last[0]    <= block_done;
    rsp_source[0]  <= source;
    rsp_half[0]    <= (source == SRC_EDGE) ? half : recon_half;
    rsp_tag[0]     <= {side, index};
    rsp_capture[0] <= capture_q0;
    rsp_last[1]    <= rsp_last[0];
    rsp_source[1]  <= rsp_source[0];
    rsp_half[1]    <= rsp_half[0];
    rsp_tag[1]     <= rsp_tag[0];
    rsp_capture[1] <= rsp_capture[0];
  end

  always_comb begin
    unique case (rsp_source[1])
      SRC_EDGE:         push_data = {edge_rd_data, low_half};
      SRC_RECON:        push_data = {rsp_half[1] ? recon_rd_data[63:32] : recon_rd_data[31:0], 96'b0};
      SRC_CORNER_RECON: push_data = {corner_recon, 96'b0};
      default:          push_data = corner_q0;
    endcase
  end

  assign stage_push = rsp_valid[1] && rsp_last[1];
  assign push_tag   = rsp_tag[1];

  always_ff @(posedge clk) begin
    if (rsp_valid[1] && rsp_source[1] == SRC_EDGE && !rsp_half[1]) begin
      low_half <= edge_rd_data;
    end
    if (stage_push && rsp_source[1] == SRC_EDGE && rsp_capture[1]) begin
      corner_q0 <= push_data;
    end
    if (rsp_corner[1]) begin
      corner_recon <= recon_rd_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, issue && !block_open} - {1'b0, stage_push};
    end
  end

  // CU SEQUENCE
  // Block that follows the current one, or the CU's first block while the gate is checked
  always_comb begin
    if (at_gate) begin
      next_side  = cur_above_n == 6'd0;
      next_index = (cur_above_n == 6'd0) ? 6'd0 : {5'b0, cur_above_a0};
    end else if (remaining == 6'd1 && !side && cur_left_n != 6'd0) begin
      next_side  = 1'b1;
      next_index = 6'd0;
    end else begin
      next_side  = side;
      next_index = index + 6'd1;
    end
  end

  assign advance = issue && !(source == SRC_EDGE && !half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_gate <= 1'b0;
    end else begin
      at_gate <= (state == IDLE && cu_valid && !cu_pop) || (state == GATE && !gate_open);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      side          <= 1'b0;
      index         <= '0;
      remaining     <= '0;
      half          <= 1'b0;
      block_open    <= 1'b0;
      marker_tag    <= 2'd0;
      marker_col    <= 5'd0;
      cu_started    <= 1'b0;
      cu_pop        <= 1'b0;
      ctu_refs_done <= 1'b0;
    end else begin
      cu_pop        <= 1'b0;
      ctu_refs_done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (cu_valid && !cu_pop) begin
            state <= GATE;
          end
        end
        GATE: begin
          if (gate_open) begin
            cu_started <= 1'b1;
            side       <= cur_above_n == 6'd0;
            index      <= (cur_above_n == 6'd0) ? 6'd0 : {5'b0, cur_above_a0};
            remaining  <= (cur_above_n == 6'd0) ? cur_left_n : cur_above_n;
            half       <= 1'b0;
            block_open <= 1'b0;
            if (cur_corner_load) begin
              state <= CORNER;
            end else begin
              state <= BLOCKS;
              if (cur_ctu_first) begin
                marker_tag <= cur_tag;
                marker_col <= cur_ctu_x;
              end
            end
          end
        end
        CORNER: begin
          state      <= BLOCKS;
          marker_tag <= cur_tag;
          marker_col <= cur_ctu_x;
        end
        BLOCKS: begin
          if (issue) begin
            if (source == SRC_EDGE && !half) begin
              half       <= 1'b1;
              block_open <= 1'b1;
            end else begin
              half       <= 1'b0;
              block_open <= 1'b0;
              if (remaining == 6'd1 && !side && cur_left_n != 6'd0) begin
                side      <= 1'b1;
                index     <= 6'd0;
                remaining <= cur_left_n;
              end else begin
                index     <= index + 6'd1;
                remaining <= remaining - 6'd1;
              end
            end
          end else if (remaining == 6'd0) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!rsp_valid[0] && !rsp_valid[1] && in_flight == 2'd0) begin
            state         <= IDLE;
            cu_started    <= 1'b0;
            cu_pop        <= 1'b1;
            ctu_refs_done <= cur_ctu_last;
          end
        end
      endcase
    end
  end

endmodule
