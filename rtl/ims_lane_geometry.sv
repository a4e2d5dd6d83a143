// Mode decode and block geometry of an issue, in the frame where the main array runs along x.
module ims_lane_geometry
  import ims_pkg::*;
(
  input  logic                    clk,

  input  logic [MODE_W-1:0]       issue_mode,
  input  logic [LINE_W-1:0]       issue_line,
  input  logic [1:0]              issue_size,
  input  logic [3:0]              issue_bx,
  input  logic [3:0]              issue_by,

  output logic                    geo_planar,
  output logic                    geo_dc,
  output logic [5:0]              geo_main_pick,     // one-hot: top and left of lines 0, 1, 2, for the main array
  output logic [5:0]              geo_side_pick,     // the same for the side array
  output logic                    geo_smooth,
  output logic                    geo_wide,          // negative angle, |A| >= 10
  output logic                    geo_narrow,        // negative angle, |A| <= 8
  output logic [2:0]              geo_narrow_code,   // 0 .. 5 for |A| of 8, 6, 4, 3, 2, 1
  output logic [10:0]             geo_inv,           // -invAngle of a wide mode
  output logic [LINE_W-1:0]       geo_line,
  output logic [1:0]              geo_size,
  output logic [3:0]              geo_bx,            // block in the main-along-x frame
  output logic [3:0]              geo_by,
  output logic signed [8:0]       geo_base,          // K, main index of window position 0
  output logic [6:0]              geo_main_shift,    // main window start K + d + 5, at least 0
  output logic [1:0]              geo_main_low,      // how far K + d + 5 lies below 0, at most 2
  output logic [6:0]              geo_nmax,          // -(K + d) of a negative angle
  output logic [5:0]              geo_side_shift,    // side window start, from 21 below side sample 0
  output logic [4*2-1:0]          geo_row_offset,    // i of each row minus the smallest
  output logic [4*5-1:0]          geo_row_frac       // f of each row
);

  // ISSUE DECODE
  // The issue ports come straight from the sequencer's flops, so the decode
  // shares the issue cycle.
  function automatic logic smoothing(input logic [MODE_W-1:0] mode, input logic [1:0] size,
                                     input logic [LINE_W-1:0] line);
    logic [6:0] from_ver;
    logic [6:0] from_hor;
    logic [6:0] distance;
    from_ver = (mode > MODE_VER) ? mode - MODE_VER : MODE_VER - mode;
    from_hor = (mode > MODE_HOR) ? mode - MODE_HOR : MODE_HOR - mode;
    distance = (from_ver < from_hor) ? from_ver : from_hor;
    if (line != 0 || mode == MODE_DC) begin
      smoothing = 1'b0;
    end else if (mode == MODE_PLANAR) begin
      smoothing = 1'b1;
    end else begin
      case (size)
        2'd0: smoothing = distance > 7'd14;
        2'd1: smoothing = distance > 7'd2;
        default: smoothing = distance > 7'd0;
      endcase
    end
  endfunction

  logic signed [6:0] angle;
  logic              vertical;
  logic              negative;
  logic [5:0]        magnitude;
  logic [2:0]        distance;
  logic [3:0]        bx;
  logic [3:0]        by;

  assign angle = pred_angle(issue_mode);
  assign vertical = issue_mode >= 7'd34 || issue_mode == MODE_PLANAR;
  assign negative = angle[6];
  assign magnitude = negative ? 6'(-angle) : 6'(angle);
  assign distance = (issue_line == 2'd0) ? 3'd1 : (issue_line == 2'd1) ? 3'd2 : 3'd4;
  assign bx = vertical ? issue_bx : issue_by;
  assign by = vertical ? issue_by : issue_bx;

  logic [10:0] inv;
  logic [2:0]  narrow_code;

  always_comb begin
    case (magnitude)
      6'd10: inv = 11'd1638;
      6'd12: inv = 11'd1365;
      6'd14: inv = 11'd1170;
      6'd16: inv = 11'd1024;
      6'd18: inv = 11'd910;
      6'd20: inv = 11'd819;
      6'd23: inv = 11'd712;
      6'd26: inv = 11'd630;
      6'd29: inv = 11'd565;
      default: inv = 11'd512;
    endcase
    case (magnitude)
      6'd8: narrow_code = 3'd0;
      6'd6: narrow_code = 3'd1;
      6'd4: narrow_code = 3'd2;
      6'd3: narrow_code = 3'd3;
      6'd2: narrow_code = 3'd4;
      default: narrow_code = 3'd5;
    endcase
  end

  logic              cap_planar;
  logic              cap_dc;
  logic              cap_vertical;
  logic              cap_smooth;
  logic              cap_negative;
  logic              cap_wide;
  logic              cap_narrow;
  logic [2:0]        cap_narrow_code;
  logic [5:0]        cap_magnitude;
  logic [6:0]        cap_magnitude3;
  logic [10:0]       cap_inv;
  logic [LINE_W-1:0] cap_line;
  logic [1:0]        cap_size;
  logic [2:0]        cap_distance;
  logic [3:0]        cap_bx;
  logic [3:0]        cap_by;
  logic [6:0]        cap_y;              // distance of the base row: 4by + d, plus 3 for negative angles
  logic [6:0]        cap_main_offset;    // 4bx + d + 5

  always_ff @(posedge clk) begin
    cap_planar <= issue_mode == MODE_PLANAR;
    cap_dc <= issue_mode == MODE_DC;
    cap_vertical <= vertical;
    cap_smooth <= smoothing(issue_mode, issue_size, issue_line);
    cap_negative <= negative;
    cap_wide <= negative && magnitude >= 6'd10;
    cap_narrow <= negative && magnitude <= 6'd8;
    cap_narrow_code <= narrow_code;
    cap_magnitude <= magnitude;
    cap_magnitude3 <= 7'(magnitude) + 7'({magnitude, 1'b0});
    cap_inv <= inv;
    cap_line <= issue_line;
    cap_size <= issue_size;
    cap_distance <= distance;
    cap_bx <= bx;
    cap_by <= by;
    cap_y <= {1'b0, by, 2'b00} + 7'(distance) + (negative ? 7'd3 : 7'd0);
    cap_main_offset <= {1'b0, bx, 2'b00} + 7'(distance) + 7'd5;
  end

  // BASE ROW
  // One product gives K and the base row's fraction, and the other rows add
  // multiples of |A|. For a negative angle i = ~((Y|A| - 1) >> 5).
  logic [12:0]       product;
  logic signed [13:0] along;
  logic signed [13:0] along_nmax;
  logic signed [8:0] base;
  logic [4:0]        base_frac;

  assign product = 13'(cap_y) * 13'(cap_magnitude);
  assign along = cap_negative ? $signed({1'b0, product}) - 14'sd1 - $signed({3'b000, cap_bx, 7'd0})
                              : $signed({1'b0, product}) + $signed({3'b000, cap_bx, 7'd0});
  assign along_nmax = $signed({1'b0, product}) - 14'sd1 - $signed({3'b000, cap_bx, 7'd0})
                    + 14'sd32 - $signed({6'd0, cap_distance, 5'd0});
  assign base = cap_negative ? ~9'(along >>> 5) : 9'(along >>> 5);
  assign base_frac = cap_negative ? ~along[4:0] : along[4:0];

  // MAIN WINDOW START
  // K + d + 5 comes from the same product, with 32 (d + 5) taken into the sum,
  // so the window's wide shifter starts from a register.
  logic signed [13:0] along_main;
  logic signed [9:0]  main_start;

  assign along_main = cap_negative ? $signed({1'b0, product}) - 14'sd1 - $signed({2'b00, cap_main_offset, 5'd0})
                                   : $signed({1'b0, product}) + $signed({2'b00, cap_main_offset, 5'd0});
  assign main_start = cap_negative ? ~10'(along_main >>> 5) : 10'(along_main >>> 5);

  logic [4*2-1:0] row_offset;
  logic [4*5-1:0] row_frac;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] steps;
      logic [6:0] stepped;
      steps = cap_negative ? 2'(3 - r) : 2'(r);
      case (steps)
        2'd0: stepped = 7'(base_frac);
        2'd1: stepped = 7'(base_frac) + 7'(cap_magnitude);
        2'd2: stepped = 7'(base_frac) + {cap_magnitude, 1'b0};
        default: stepped = 7'(base_frac) + cap_magnitude3;
      endcase
      row_offset[2*r +: 2] = stepped[6:5];
      row_frac[5*r +: 5] = stepped[4:0];
    end
  end

  // SIDE WINDOW START
  // A wide angle projects window position 0 close to Y - (4bx + d) invAngle / 512,
  // which needs no row product. The window is placed from that estimate, and the
  // exact projection, at most four samples above it, picks from the window later.
  logic signed [18:0] side_estimate;
  logic signed [9:0]  side_start;
  logic [5:0]         side_shift;
  logic [6:0]         planar_start;

  assign side_estimate = $signed({3'b000, cap_y + 7'd3, 9'd0})
                       - $signed(19'(7'({cap_bx, 2'b00}) + 7'(cap_distance)) * 19'(cap_inv));
  assign side_start = 10'(side_estimate >>> 9);
  assign planar_start = {1'b0, cap_by, 2'b00} + 7'd8;

  always_comb begin
    if (cap_planar) begin
      side_shift = (planar_start > 7'd63) ? 6'd63 : planar_start[5:0];
    end else if (side_start < 0) begin
      side_shift = 6'd0;
    end else if (side_start > 10'sd63) begin
      side_shift = 6'd63;
    end else begin
      side_shift = side_start[5:0];
    end
  end

  // The window's line and orientation selects drive every sample of the view, so
  // they leave here decoded, with separate flops for the main and the side array.
  function automatic logic line_match(input logic [LINE_W-1:0] line, input int index);
    return (index == 2) ? line[1] : line == LINE_W'(index);
  endfunction

  always_ff @(posedge clk) begin
    geo_planar <= cap_planar;
    geo_dc <= cap_dc;
    for (int line = 0; line < 3; line++) begin
      geo_main_pick[2*line] <= line_match(cap_line, line) && cap_vertical;
      geo_main_pick[2*line + 1] <= line_match(cap_line, line) && !cap_vertical;
      geo_side_pick[2*line] <= line_match(cap_line, line) && !cap_vertical;
      geo_side_pick[2*line + 1] <= line_match(cap_line, line) && cap_vertical;
    end
    geo_smooth <= cap_smooth;
    geo_wide <= cap_wide;
    geo_narrow <= cap_narrow;
    geo_narrow_code <= cap_narrow_code;
    geo_inv <= cap_inv;
    geo_line <= cap_line;
    geo_size <= cap_size;
    geo_bx <= cap_bx;
    geo_by <= cap_by;
    geo_base <= base;
    geo_main_shift <= main_start[9] ? 7'd0 : main_start[6:0];
    geo_main_low <= !main_start[9] ? 2'd0 : (main_start == -10'sd1) ? 2'd1 : 2'd2;
    geo_nmax <= (cap_negative && !along_nmax[13]) ? 7'(along_nmax >>> 5) : 7'd0;
    geo_side_shift <= side_shift;
    geo_row_offset <= row_offset;
    geo_row_frac <= row_frac;
  end

endmodule
