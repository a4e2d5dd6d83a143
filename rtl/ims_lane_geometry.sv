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
  output logic                    geo_vertical,      // main array is top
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
  output logic signed [8:0]       geo_nmax,          // -(K + d)
  output logic [7:0]              geo_shift,         // main window start in the padded array
  output logic [4*2-1:0]          geo_row_offset,    // i of each row minus the smallest
  output logic [4*5-1:0]          geo_row_frac       // f of each row
);

  // ISSUE CAPTURE
  logic                 cap_planar;
  logic                 cap_dc;
  logic                 cap_vertical;
  logic                 cap_smooth;
  logic signed [6:0]    cap_angle;
  logic [LINE_W-1:0]    cap_line;
  logic [1:0]           cap_size;
  logic [3:0]           cap_bx;
  logic [3:0]           cap_by;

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

  always_ff @(posedge clk) begin
    cap_planar <= issue_mode == MODE_PLANAR;
    cap_dc <= issue_mode == MODE_DC;
    cap_vertical <= issue_mode >= 7'd34 || issue_mode == MODE_PLANAR;
    cap_smooth <= smoothing(issue_mode, issue_size, issue_line);
    cap_angle <= pred_angle(issue_mode);
    cap_line <= issue_line;
    cap_size <= issue_size;
    cap_bx <= issue_bx;
    cap_by <= issue_by;
  end

  // ROW GEOMETRY
  // Horizontal modes swap bx and by, so rows always step away from the main array.
  logic [3:0]           bx;
  logic [3:0]           by;
  logic [2:0]           distance;
  logic signed [13:0]   row_t [4];
  logic signed [8:0]    row_i [4];
  logic signed [8:0]    min_i;
  logic signed [8:0]    base;
  logic [8:0]           main_x;
  logic signed [8:0]    shift_raw;
  logic [4*2-1:0]       row_offset;
  logic [4*5-1:0]       row_frac;

  assign bx = cap_vertical ? cap_bx : cap_by;
  assign by = cap_vertical ? cap_by : cap_bx;
  assign distance = (cap_line == 2'd0) ? 3'd1 : (cap_line == 2'd1) ? 3'd2 : 3'd4;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_t[r] = $signed({1'b0, 7'({by, 2'(r)}) + 7'(distance)}) * cap_angle;
      row_i[r] = 9'(row_t[r] >>> 5);
    end
  end

  assign min_i = cap_angle[6] ? row_i[3] : row_i[0];
  assign main_x = {3'b000, bx, 2'b00};
  assign base = $signed(main_x) + min_i;
  assign shift_raw = $signed(main_x) + min_i + $signed({6'd0, distance}) + 9'sd9;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_offset[2*r +: 2] = 2'(row_i[r] - min_i);
      row_frac[5*r +: 5] = row_t[r][4:0];
    end
  end

  // MODE CLASSES OF NEGATIVE ANGLES
  logic [5:0]  magnitude;
  logic        wide;
  logic        narrow;
  logic [2:0]  narrow_code;
  logic [10:0] inv;

  assign magnitude = 6'(-cap_angle);
  assign wide = cap_angle[6] && magnitude >= 6'd10;
  assign narrow = cap_angle[6] && magnitude <= 6'd8;

  always_comb begin
    case (magnitude)
      6'd8: narrow_code = 3'd0;
      6'd6: narrow_code = 3'd1;
      6'd4: narrow_code = 3'd2;
      6'd3: narrow_code = 3'd3;
      6'd2: narrow_code = 3'd4;
      default: narrow_code = 3'd5;
    endcase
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
  end

  always_ff @(posedge clk) begin
    geo_planar <= cap_planar;
    geo_dc <= cap_dc;
    geo_vertical <= cap_vertical;
    geo_smooth <= cap_smooth;
    geo_wide <= wide;
    geo_narrow <= narrow;
    geo_narrow_code <= narrow_code;
    geo_inv <= inv;
    geo_line <= cap_line;
    geo_size <= cap_size;
    geo_bx <= bx;
    geo_by <= by;
    geo_base <= base;
    geo_nmax <= -(base + $signed({6'd0, distance}));
    geo_shift <= shift_raw[8] ? 8'd0 : shift_raw[7:0];
    geo_row_offset <= row_offset;
    geo_row_frac <= row_frac;
  end

endmodule
