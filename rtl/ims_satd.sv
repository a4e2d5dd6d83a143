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

  // COLUMN TRANSFORM AND MAGNITUDE
  // The last butterfly of a column gives s + h and s - h, and |s + h| + |s - h| is
  // 2 max(|s|, |h|). Each column adds two maxima, one for the sums and one for the
  // differences of rows 0, 1 (s) and rows 2, 3 (h), so the block sum has eight
  // terms and needs no halving.
  function automatic logic [10:0] magnitude(input logic signed [11:0] value);
    return value[11] ? 11'(-value) : value[10:0];
  endfunction

  // max(|s|, |a + b|) from |s| and the two parts of h. The comparisons are formed
  // from a and b directly, beside h itself, to keep one adder on the path.
  function automatic logic [10:0] larger(input logic [10:0] known, input logic signed [10:0] a,
                                         input logic signed [10:0] b);
    logic signed [11:0] high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [12:0] below;                     // |s| - h, only its sign is read
    logic signed [12:0] above;                     // |s| + h
    /* verilator lint_on UNUSEDSIGNAL */
    high = 12'(a) + 12'(b);
    below = $signed({2'b00, known}) - 13'(a) - 13'(b);
    above = $signed({2'b00, known}) + 13'(a) + 13'(b);
    if (!high[11]) begin
      return below[12] ? high[10:0] : known;
    end else begin
      return above[12] ? 11'(-high) : known;
    end
  endfunction

  // Magnitudes of the row 0 and 1 terms of each column: sums in bits 0 to 43, differences above
  logic [8*11-1:0] lead;
  logic [2*44-1:0] high_rows;                      // rows 2 and 3

  generate
    if (ROWS == 4) begin : g_full
      always_comb begin
        for (int c = 0; c < 4; c++) begin
          logic signed [10:0] v0, v1;
          v0 = $signed(row_q[11*c +: 11]);
          v1 = $signed(row_q[44 + 11*c +: 11]);
          lead[11*c +: 11] = magnitude(12'(v0) + 12'(v1));
          lead[44 + 11*c +: 11] = magnitude(12'(v0) - 12'(v1));
        end
      end
      assign high_rows = row_q[4*44-1:2*44];
    end else begin : g_half
      // Two rows a cycle: the first pair is reduced to its magnitudes while it waits for the second.
      logic held_first;

      always_ff @(posedge clk) begin
        held_first <= first_half;
        if (held_first) begin
          for (int c = 0; c < 4; c++) begin
            logic signed [10:0] v0, v1;
            v0 = $signed(row_q[11*c +: 11]);
            v1 = $signed(row_q[44 + 11*c +: 11]);
            lead[11*c +: 11] <= magnitude(12'(v0) + 12'(v1));
            lead[44 + 11*c +: 11] <= magnitude(12'(v0) - 12'(v1));
          end
        end
      end

      assign high_rows = row_q;
    end
  endgenerate

  logic [8*11-1:0] peak;
  logic [8*11-1:0] peak_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [10:0] v2, v3;
      v2 = $signed(high_rows[11*c +: 11]);
      v3 = $signed(high_rows[44 + 11*c +: 11]);
      peak[11*c +: 11] = larger(lead[11*c +: 11], v2, v3);
      peak[44 + 11*c +: 11] = larger(lead[44 + 11*c +: 11], v2, -v3);
    end
  end

  always_ff @(posedge clk) begin
    peak_q <= peak;
  end

  // SUM
  logic [13:0] total;

  always_comb begin
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 14'(peak_q[11*i +: 11]);
    end
  end

  always_ff @(posedge clk) begin
    cost <= total;
  end

endmodule
