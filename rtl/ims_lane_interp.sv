// Two-tap interpolation of the angular modes, planar sums and DC: predicted samples of one block, ROWS rows a cycle.
module ims_lane_interp #(
  parameter int ROWS = 4
) (
  input  logic                clk,

  // WINDOW STAGE
  input  logic                load,              // block in the window registers, when ROWS < 4
  input  logic [8*8-1:0]      sample,
  input  logic                planar,
  input  logic                dc,
  input  logic [7:0]          dc_value,
  input  logic [4*2-1:0]      row_offset,
  input  logic [4*5-1:0]      row_frac,

  // PREDICTION STAGE, planar terms of the rows predicted in the cycle
  input  logic [4*15-1:0]     column_base,
  input  logic [ROWS*15-1:0]  row_base,
  input  logic [4*12-1:0]     column_step,
  input  logic [ROWS*12-1:0]  row_step,
  output logic [ROWS*32-1:0]  pred
);

  // DIFFERENCES
  logic [8*8-1:0]  prep_sample;
  logic [7*9-1:0]  prep_diff;
  logic            prep_planar;
  logic            prep_dc;
  logic [7:0]      prep_dc_value;

  logic [7*9-1:0]  diff;

  always_comb begin
    for (int w = 0; w < 7; w++) begin
      diff[9*w +: 9] = {1'b0, sample[8*(w+1) +: 8]} - {1'b0, sample[8*w +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (ROWS == 4 || load) begin
      prep_sample <= sample;
      prep_diff <= diff;
      prep_planar <= planar;
      prep_dc <= dc;
      prep_dc_value <= dc_value;
    end
  end

  // Offsets and fractions of the rows predicted in each cycle come from flops, so
  // the row shifters need no select of the half.
  logic [ROWS*2-1:0] row_shift;
  logic [ROWS*5-1:0] row_fraction;

  if (ROWS == 4) begin : g_rows_all
    always_ff @(posedge clk) begin
      row_shift <= row_offset;
      row_fraction <= row_frac;
    end
  end else begin : g_rows_half
    logic [2*2-1:0] later_offset;
    logic [2*5-1:0] later_frac;

    always_ff @(posedge clk) begin
      if (load) begin
        row_shift <= row_offset[2*2-1:0];
        row_fraction <= row_frac[2*5-1:0];
        later_offset <= row_offset[4*2-1:2*2];
        later_frac <= row_frac[4*5-1:2*5];
      end else begin
        row_shift <= later_offset;
        row_fraction <= later_frac;
      end
    end
  end

  // PREDICTION
  // Each row takes four samples and differences from its offset in the window.
  logic [ROWS*32-1:0] near_row;
  logic [ROWS*36-1:0] step_row;
  logic [ROWS*32-1:0] value;

  for (genvar rr = 0; rr < ROWS; rr++) begin : g_row
    ims_lane_shift #(
      .ENTRIES (8),
      .WIDTH   (8),
      .OUTS    (4),
      .SHIFT_W (2)
    ) u_near (
      .data  (prep_sample),
      .shift (row_shift[2*rr +: 2]),
      .out   (near_row[32*rr +: 32])
    );

    ims_lane_shift #(
      .ENTRIES (7),
      .WIDTH   (9),
      .OUTS    (4),
      .SHIFT_W (2)
    ) u_step (
      .data  (prep_diff),
      .shift (row_shift[2*rr +: 2]),
      .out   (step_row[36*rr +: 36])
    );

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        logic [7:0]         near;
        logic signed [8:0]  step;
        logic [4:0]         frac;
        logic [7:0]         angular;
        logic [15:0]        planar_sum;
        near = near_row[32*rr + 8*c +: 8];
        step = $signed(step_row[36*rr + 9*c +: 9]);
        frac = row_fraction[5*rr +: 5];
        angular = 8'(15'($signed({2'b00, near, 5'b10000}) + $signed({1'b0, frac}) * step) >> 5);
        planar_sum = 16'(column_base[15*c +: 15]) + 16'(row_base[15*rr +: 15])
                   + 16'($signed(3'(rr)) * $signed(column_step[12*c +: 12]))
                   + 16'($signed(3'(c)) * $signed(row_step[12*rr +: 12]));
        if (prep_dc) begin
          value[32*rr + 8*c +: 8] = prep_dc_value;
        end else if (prep_planar) begin
          value[32*rr + 8*c +: 8] = 8'(planar_sum >> 7);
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
