// Two-tap interpolation of the angular modes, planar and DC: predicted samples of one block, ROWS rows a cycle.
module ims_lane_interp #(
  parameter int ROWS = 4
) (
  input  logic                clk,

  // WINDOW STAGE
  input  logic                load,              // block in the window registers, when ROWS < 4
  input  logic [8*8-1:0]      sample,
  input  logic [7:0]          planar_top,
  input  logic [7:0]          planar_left,
  input  logic                planar,
  input  logic                dc,
  input  logic [7:0]          dc_value,
  input  logic [1:0]          size,
  input  logic [3:0]          bx,
  input  logic [3:0]          by,
  input  logic [4*2-1:0]      row_offset,
  input  logic [4*5-1:0]      row_frac,

  // PREDICTION STAGE
  input  logic                half,              // rows 2 and 3 when ROWS is 2
  output logic [ROWS*32-1:0]  pred
);

  // DIFFERENCES AND PLANAR BASES
  logic [8*8-1:0]        prep_sample;
  logic [7*9-1:0]        prep_diff;
  logic [4*15-1:0]       prep_vertical;      // column bases at row 4by
  logic [4*15-1:0]       prep_horizontal;    // row bases at column 4bx
  logic [4*9-1:0]        prep_column_step;   // left S - top x
  logic [4*9-1:0]        prep_row_step;      // top S - left y
  logic                  prep_planar;
  logic                  prep_dc;
  logic [7:0]            prep_dc_value;
  logic [1:0]            prep_size;
  logic [4*2-1:0]        prep_row_offset;
  logic [4*5-1:0]        prep_row_frac;

  logic [7*9-1:0]        diff;
  logic [4*15-1:0]       vertical;
  logic [4*15-1:0]       horizontal;
  logic [4*9-1:0]        column_step;
  logic [4*9-1:0]        row_step;

  always_comb begin
    for (int w = 0; w < 7; w++) begin
      diff[9*w +: 9] = {1'b0, sample[8*(w+1) +: 8]} - {1'b0, sample[8*w +: 8]};
    end
    for (int j = 0; j < 4; j++) begin
      logic signed [8:0]  down;
      logic signed [8:0]  across;
      logic [14:0]        along_x;
      logic [14:0]        along_y;
      down = $signed({1'b0, planar_left} - {1'b0, sample[8*j +: 8]});
      across = $signed({1'b0, planar_top} - {1'b0, sample[8*(4+j) +: 8]});
      along_x = 15'($signed({8'd0, sample[8*j +: 8]} << (3'(size) + 3'd3))
                    + $signed({10'd0, by, 2'b01}) * down + $signed(16'(16'd8 << size)));
      along_y = 15'($signed({8'd0, sample[8*(4+j) +: 8]} << (3'(size) + 3'd3))
                    + $signed({10'd0, bx, 2'b01}) * across);
      column_step[9*j +: 9] = down;
      row_step[9*j +: 9] = across;
      vertical[15*j +: 15] = along_x;
      horizontal[15*j +: 15] = along_y;
    end
  end

  always_ff @(posedge clk) begin
    if (ROWS == 4 || load) begin
      prep_sample <= sample;
      prep_diff <= diff;
      prep_vertical <= vertical;
      prep_horizontal <= horizontal;
      prep_column_step <= column_step;
      prep_row_step <= row_step;
      prep_planar <= planar;
      prep_dc <= dc;
      prep_dc_value <= dc_value;
      prep_size <= size;
      prep_row_offset <= row_offset;
      prep_row_frac <= row_frac;
    end
  end

  // PREDICTION
  logic [ROWS*32-1:0] value;

  always_comb begin
    for (int rr = 0; rr < ROWS; rr++) begin
      logic [1:0] r;
      logic [1:0] offset;
      logic [4:0] frac;
      r = (ROWS == 4) ? 2'(rr) : {half, 1'(rr)};
      offset = prep_row_offset[2*r +: 2];
      frac = prep_row_frac[5*r +: 5];
      for (int c = 0; c < 4; c++) begin
        logic [7:0]         near;
        logic signed [8:0]  step;
        logic [7:0]         angular;
        logic [16:0]        planar_sum;
        logic [7:0]         planar_value;
        near = prep_sample[8*(32'(offset) + c) +: 8];
        step = $signed(prep_diff[9*(32'(offset) + c) +: 9]);
        angular = 8'(15'($signed({2'b00, near, 5'b10000}) + $signed({1'b0, frac}) * step) >> 5);
        planar_sum = 17'(prep_vertical[15*c +: 15]) + 17'(prep_horizontal[15*r +: 15])
                   + 17'($signed({1'b0, r}) * $signed(prep_column_step[9*c +: 9]))
                   + 17'($signed(3'(c)) * $signed(prep_row_step[9*r +: 9]));
        planar_value = 8'(planar_sum >> (3'(prep_size) + 3'd4));
        if (prep_dc) begin
          value[32*rr + 8*c +: 8] = prep_dc_value;
        end else if (prep_planar) begin
          value[32*rr + 8*c +: 8] = planar_value;
        end else begin
          value[32*rr + 8*c +: 8] = angular;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pred <= value;
  end

endmodule
