// Planar terms of one block at 64 times the prediction, so every size rounds at bit 7.
module ims_lane_planar #(
  parameter int ROWS = 4
) (
  input  logic              clk,

  // VIEW STAGE
  input  logic [1:0]        size,
  input  logic [3:0]        bx,
  input  logic [3:0]        by,
  input  logic [7:0]        top_corner,        // smoothed top S
  input  logic [7:0]        left_corner,       // smoothed left S

  // WINDOW STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              load,              // block in the window registers, when ROWS < 4
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*8-1:0]    sample,            // top 4bx .. 4bx+3, then left 4by .. 4by+3

  // PREDICTION STAGE, for the rows predicted in the cycle
  output logic [4*15-1:0]    column_base,      // 64 pred sum at the cycle's first row of each column, plus 64
  output logic [ROWS*15-1:0] row_base,         // the row part at column 4bx
  output logic [4*12-1:0]    column_step,      // added for each row further down
  output logic [ROWS*12-1:0] row_step          // added for each column further right
);

  // CORNER PRODUCTS
  // Weights are scaled by 64 / S: (S - 1 - y) top x + (y + 1) left S, and the same across.
  logic [1:0]  scale;
  logic [6:0]  down_weight;
  logic [6:0]  across_weight;
  logic [1:0]  corner_scale;
  logic [6:0]  column_weight;        // 64 / S (S - 1 - 4by)
  logic [6:0]  row_weight;           // 64 / S (S - 1 - 4bx)
  logic [14:0] left_term;            // 64 / S (4by + 1) left S + 64
  logic [14:0] top_term;             // 64 / S (4bx + 1) top S
  logic [7:0]  top_held;
  logic [7:0]  left_held;

  assign scale = 2'd3 - size;
  assign down_weight = 7'({by, 2'b01}) << scale;
  assign across_weight = 7'({bx, 2'b01}) << scale;

  always_ff @(posedge clk) begin
    corner_scale <= scale;
    column_weight <= 7'd64 - down_weight;
    row_weight <= 7'd64 - across_weight;
    left_term <= 15'(down_weight) * 15'(left_corner) + 15'd64;
    top_term <= 15'(across_weight) * 15'(top_corner);
    top_held <= top_corner;
    left_held <= left_corner;
  end

  // COLUMN AND ROW TERMS
  logic [4*15-1:0] column_value;
  logic [4*15-1:0] row_value;
  logic [4*12-1:0] column_diff;
  logic [4*12-1:0] row_diff;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] top;
      logic [7:0] left;
      top = sample[8*j +: 8];
      left = sample[8*(4+j) +: 8];
      column_value[15*j +: 15] = 15'(column_weight) * 15'(top) + left_term;
      row_value[15*j +: 15] = 15'(row_weight) * 15'(left) + top_term;
      column_diff[12*j +: 12] = 12'({4'd0, left_held} - {4'd0, top}) << corner_scale;
      row_diff[12*j +: 12] = 12'({4'd0, top_held} - {4'd0, left}) << corner_scale;
    end
  end

  // With two rows a cycle the second pair's row terms wait a cycle, and the column
  // bases move two rows down.
  if (ROWS == 4) begin : g_rows_all
    always_ff @(posedge clk) begin
      column_base <= column_value;
      row_base <= row_value;
      column_step <= column_diff;
      row_step <= row_diff;
    end
  end else begin : g_rows_half
    logic [2*15-1:0] later_base;
    logic [2*12-1:0] later_step;

    always_ff @(posedge clk) begin
      if (load) begin
        column_base <= column_value;
        column_step <= column_diff;
        row_base <= row_value[2*15-1:0];
        row_step <= row_diff[2*12-1:0];
        later_base <= row_value[4*15-1:2*15];
        later_step <= row_diff[4*12-1:2*12];
      end else begin
        for (int j = 0; j < 4; j++) begin
          column_base[15*j +: 15] <= column_base[15*j +: 15] + 15'($signed({column_step[12*j +: 12], 1'b0}));
        end
        row_base <= later_base;
        row_step <= later_step;
      end
    end
  end

endmodule
