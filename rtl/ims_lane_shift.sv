// Logarithmic entry shifter: out[j] = data[j + shift], built level by level for only the entries still needed.
module ims_lane_shift #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 8,
  parameter int OUTS = 4,
  parameter int SHIFT_W = 4
) (
  input  logic [ENTRIES*WIDTH-1:0] data,
  input  logic [SHIFT_W-1:0]       shift,
  output logic [OUTS*WIDTH-1:0]    out
);

  logic [WIDTH-1:0] level [SHIFT_W+1][ENTRIES];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      level[SHIFT_W][j] = data[WIDTH*j +: WIDTH];
    end
    for (int k = SHIFT_W - 1; k >= 0; k--) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j >= OUTS + (1 << k) - 1) begin
          level[k][j] = '0;
        end else if (shift[k]) begin
          level[k][j] = (j + (1 << k) < ENTRIES) ? level[k+1][j + (1 << k)] : '0;
        end else begin
          level[k][j] = level[k+1][j];
        end
      end
    end
    for (int j = 0; j < OUTS; j++) begin
      out[WIDTH*j +: WIDTH] = level[0][j];
    end
  end

endmodule
