// Window samples of a block: [1 2 1] smoothing, projected taps and the clamp at the line's end.
module ims_lane_smooth (
  input  logic              clk,

  input  logic              smooth,
  input  logic [10*8-1:0]   win_main,
  input  logic [19*8-1:0]   win_side,
  input  logic [6*24-1:0]   win_narrow,
  input  logic [8*5-1:0]    win_offset,
  input  logic [8*2-1:0]    win_source,
  input  logic [7:0]        win_clamp,
  input  logic [7:0]        win_end,
  input  logic [23:0]       win_planar_top,
  input  logic [23:0]       win_planar_left,

  output logic [8*8-1:0]    sample,            // window positions 0 .. 7
  output logic [7:0]        planar_top,        // smoothed top S
  output logic [7:0]        planar_left        // smoothed left S
);

  function automatic logic [7:0] filter(input logic [23:0] triple);
    filter = 8'((10'(triple[7:0]) + 10'(triple[23:16]) + {1'b0, triple[15:8], 1'b0} + 10'd2) >> 2);
  endfunction

  // Offsets that a side window position can take: projections of wide angles,
  // and 20 - w for planar's left samples.
  function automatic logic offset_used(input int w, input int offset);
    int low;
    int high;
    case (w)
      0: begin low = 0; high = 0; end
      1: begin low = 1; high = 4; end
      2: begin low = 2; high = 7; end
      3: begin low = 3; high = 10; end
      4: begin low = 4; high = 13; end
      5: begin low = 5; high = 16; end
      6: begin low = 6; high = 16; end
      default: begin low = 7; high = 10; end
    endcase
    offset_used = (offset >= low && offset <= high) || (w >= 4 && offset == 20 - w);
  endfunction

  // SIDE WINDOW
  logic [7:0] side_value [1:17];

  always_comb begin
    for (int t = 1; t <= 17; t++) begin
      side_value[t] = smooth ? filter(win_side[8*(t-1) +: 24]) : win_side[8*t +: 8];
    end
  end

  // POSITIONS
  logic [8*8-1:0] value;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [7:0] main_value;
      logic [7:0] narrow_value;
      logic [7:0] side_pick;
      main_value = smooth ? filter(win_main[8*w +: 24]) : win_main[8*(w+1) +: 8];
      if (win_clamp[w]) begin
        main_value = win_end;
      end
      if (w < 6) begin
        narrow_value = smooth ? filter(win_narrow[24*w +: 24]) : win_narrow[24*w+8 +: 8];
      end else begin
        narrow_value = '0;
      end
      side_pick = '0;
      for (int offset = 0; offset <= 16; offset++) begin
        if (offset_used(w, offset) && win_offset[5*w +: 5] == 5'(offset)) begin
          side_pick = side_pick | side_value[17 - offset];
        end
      end
      case (win_source[2*w +: 2])
        2'd1: value[8*w +: 8] = side_pick;
        2'd2: value[8*w +: 8] = narrow_value;
        default: value[8*w +: 8] = main_value;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sample <= value;
    planar_top <= filter(win_planar_top);
    planar_left <= filter(win_planar_left);
  end

endmodule
