// Window samples of a block: [1 2 1] smoothing, projected taps and the clamp at the line's end.
module ims_lane_smooth (
  input  logic              clk,

  input  logic              smooth,
  input  logic [10*8-1:0]   win_main,
  input  logic [23*8-1:0]   win_side,
  input  logic [6*24-1:0]   win_narrow,
  input  logic [8*5-1:0]    win_index,
  input  logic [7:0]        win_carry,
  input  logic [8*2-1:0]    win_source,
  input  logic [7:0]        win_clamp,
  input  logic [7:0]        win_end,

  output logic [8*8-1:0]    sample             // window positions 0 .. 7
);

  function automatic logic [7:0] filter(input logic [23:0] triple);
    filter = 8'((10'(triple[7:0]) + 10'(triple[23:16]) + {1'b0, triple[15:8], 1'b0} + 10'd2) >> 2);
  endfunction

  // Side window entries that a position can take, from planar and every wide
  // angle, size, line and block
  function automatic logic side_used(input int w, input int index);
    case (w)
      0: side_used = index >= 18 && index <= 22;
      1: side_used = index >= 15 && index <= 20;
      2: side_used = index >= 12 && index <= 19;
      3: side_used = index >= 8 && index <= 18;
      4: side_used = index >= 5 && index <= 19;
      5: side_used = index >= 2 && index <= 20;
      6: side_used = index >= 5 && index <= 21;
      default: side_used = index >= 10 && index <= 22;
    endcase
  endfunction

  // POSITIONS
  // Each position picks the raw triple of its source, so one filter serves it.
  // Entry t of the side window is side sample geo_side_shift - 21 + t; entries
  // 1 .. 23 are held. The carry picks between the triples at the index and one
  // below it, both gathered from the same index.
  logic [8*8-1:0] value;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [23:0] triple;
      logic [23:0] side_triple;
      logic [23:0] side_at;
      logic [23:0] side_below;
      logic [4:0]  index;
      index = win_index[5*w +: 5];
      side_at = '0;
      side_below = '0;
      for (int t = 2; t <= 22; t++) begin
        if (side_used(w, t) && index == 5'(t)) begin
          side_at = side_at | win_side[8*(t-2) +: 24];
        end
        if (side_used(w, t) && index == 5'(t + 1)) begin
          side_below = side_below | win_side[8*(t-2) +: 24];
        end
      end
      side_triple = win_carry[w] ? side_below : side_at;
      case (win_source[2*w +: 2])
        2'd1: triple = side_triple;
        2'd2: triple = (w < 6) ? win_narrow[24*w +: 24] : '0;
        default: triple = win_main[8*w +: 24];
      endcase
      if (win_source[2*w +: 2] == 2'd0 && win_clamp[w]) begin
        value[8*w +: 8] = win_end;
      end else begin
        value[8*w +: 8] = smooth ? filter(triple) : triple[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample <= value;
  end

endmodule
