// 4x4 Hadamard SATD of one block: residual and row transform, column transform and magnitude, sum.
module ims_satd #(
  parameter int ROWS = 4
) (
  input  logic                clk,

  input  logic [ROWS*32-1:0]  orig,              // rows in the prediction's frame
  input  logic [ROWS*32-1:0]  pred,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                first_half,        // rows 0 and 1 of a block when ROWS is 2
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [13:0]         cost
);

  // RESIDUAL AND ROW TRANSFORM
  logic [ROWS*44-1:0] row_value;
  logic [ROWS*44-1:0] row_q;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic signed [8:0]  residual [4];
      logic signed [9:0]  sum_low;
      logic signed [9:0]  sum_high;
      logic signed [9:0]  diff_low;
      logic signed [9:0]  diff_high;
      for (int c = 0; c < 4; c++) begin
        residual[c] = $signed({1'b0, orig[32*r + 8*c +: 8]}) - $signed({1'b0, pred[32*r + 8*c +: 8]});
      end
      sum_low = 10'(residual[0]) + 10'(residual[1]);
      sum_high = 10'(residual[2]) + 10'(residual[3]);
      diff_low = 10'(residual[0]) - 10'(residual[1]);
      diff_high = 10'(residual[2]) - 10'(residual[3]);
      row_value[44*r +: 11] = 11'(sum_low) + 11'(sum_high);
      row_value[44*r + 11 +: 11] = 11'(sum_low) - 11'(sum_high);
      row_value[44*r + 22 +: 11] = 11'(diff_low) + 11'(diff_high);
      row_value[44*r + 33 +: 11] = 11'(diff_low) - 11'(diff_high);
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_value;
  end

  // Two rows a cycle: the first pair waits here for the second.
  logic [4*44-1:0] rows;

  generate
    if (ROWS == 4) begin : g_full
      assign rows = row_q;
    end else begin : g_half
      logic [2*44-1:0] held;
      logic            held_first;

      always_ff @(posedge clk) begin
        held_first <= first_half;
        if (held_first) begin
          held <= row_q;
        end
      end

      assign rows = {row_q, held};
    end
  endgenerate

  // COLUMN TRANSFORM AND MAGNITUDE
  logic [16*12-1:0] magnitude;
  logic [16*12-1:0] magnitude_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [10:0] value [4];
      logic signed [11:0] sum_low;
      logic signed [11:0] sum_high;
      logic signed [11:0] diff_low;
      logic signed [11:0] diff_high;
      logic signed [12:0] coeff [4];
      for (int r = 0; r < 4; r++) begin
        value[r] = $signed(rows[44*r + 11*c +: 11]);
      end
      sum_low = 12'(value[0]) + 12'(value[1]);
      sum_high = 12'(value[2]) + 12'(value[3]);
      diff_low = 12'(value[0]) - 12'(value[1]);
      diff_high = 12'(value[2]) - 12'(value[3]);
      coeff[0] = 13'(sum_low) + 13'(sum_high);
      coeff[1] = 13'(sum_low) - 13'(sum_high);
      coeff[2] = 13'(diff_low) + 13'(diff_high);
      coeff[3] = 13'(diff_low) - 13'(diff_high);
      for (int i = 0; i < 4; i++) begin
        magnitude[12*(4*i + c) +: 12] = coeff[i][12] ? 12'(-coeff[i]) : coeff[i][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
  end

  // SUM
  logic [15:0] total;

  always_comb begin
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 16'(magnitude_q[12*i +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    cost <= total[14:1];
  end

endmodule
