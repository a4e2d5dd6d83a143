// Reference view selection: the raw samples that one block needs, taken in the single cycle the view serves it.
module ims_lane_window
  import ims_pkg::*;
(
  input  logic                    clk,

  input  logic                    geo_planar,
  input  logic [5:0]              geo_main_pick,
  input  logic [5:0]              geo_side_pick,
  input  logic                    geo_wide,
  input  logic                    geo_narrow,
  input  logic [2:0]              geo_narrow_code,
  input  logic [10:0]             geo_inv,
  input  logic [LINE_W-1:0]       geo_line,
  input  logic [1:0]              geo_size,
  input  logic [3:0]              geo_by,
  input  logic signed [8:0]       geo_base,
  input  logic [6:0]              geo_main_shift,
  input  logic [1:0]              geo_main_low,
  input  logic [6:0]              geo_nmax,
  input  logic [5:0]              geo_side_shift,

  input  logic [129*8-1:0]        ref_top0,
  input  logic [129*8-1:0]        ref_left0,
  input  logic [66*8-1:0]         ref_top1,
  input  logic [66*8-1:0]         ref_left1,
  input  logic [68*8-1:0]         ref_top2,
  input  logic [68*8-1:0]         ref_left2,
  input  logic [3*8-1:0]          ref_dc,

  output logic [10*8-1:0]         win_main,          // main samples K-1 .. K+8
  output logic [23*8-1:0]         win_side,          // side samples from geo_side_shift - 20
  output logic [6*24-1:0]         win_narrow,        // projected triples of narrow angles
  output logic [8*5-1:0]          win_index,         // side window entry of position w, before the carry
  output logic [7:0]              win_carry,         // one entry lower for position w
  output logic [8*2-1:0]          win_source,        // 0 main, 1 side window, 2 narrow
  output logic [7:0]              win_clamp,         // position lies at or past 2S-1
  output logic [7:0]              win_end,           // main sample 2S-1
  output logic [7:0]              win_planar_top,    // smoothed top S
  output logic [7:0]              win_planar_left,   // smoothed left S
  output logic [7:0]              win_dc
);

  localparam int MAIN_LEN = 129;
  localparam int SIDE_LEN = 67;
  localparam int MAIN_PAD = 6;
  localparam int SIDE_PAD = 20;

  function automatic logic [7:0] filter(input logic [23:0] triple);
    filter = 8'((10'(triple[7:0]) + 10'(triple[23:16]) + {1'b0, triple[15:8], 1'b0} + 10'd2) >> 2);
  endfunction

  // LINE AND ORIENTATION
  // Main and side arrays are each one AND-OR of the six view arrays.
  logic [MAIN_LEN*8-1:0] main_line;
  logic [SIDE_LEN*8-1:0] side_line;

  function automatic logic [MAIN_LEN*8-1:0] pick(input logic [5:0] select);
    logic [MAIN_LEN*8-1:0] line;
    line = {MAIN_LEN*8{select[0]}} & ref_top0;
    line |= {MAIN_LEN*8{select[1]}} & ref_left0;
    line[66*8-1:0] |= {66*8{select[2]}} & ref_top1;
    line[66*8-1:0] |= {66*8{select[3]}} & ref_left1;
    line[68*8-1:0] |= {68*8{select[4]}} & ref_top2;
    line[68*8-1:0] |= {68*8{select[5]}} & ref_left2;
    return line;
  endfunction

  assign main_line = pick(geo_main_pick);
  assign side_line = (SIDE_LEN*8)'(pick(geo_side_pick));

  // MAIN WINDOW
  // Entry MAIN_PAD - 1 holds side sample 1 (left 0 of line 0) for the corner's
  // smoothing. A window that starts below the pad still has main positions when
  // it is at most two entries low; those read the unshifted window moved up.
  localparam int MAIN_ENTRIES = MAIN_PAD + MAIN_LEN + 2;

  logic [MAIN_ENTRIES*8-1:0] main_padded;
  logic [10*8-1:0]           main_window;

  assign main_padded = {16'd0, main_line, side_line[15:8], 40'd0};

  ims_lane_shift #(
    .ENTRIES (MAIN_ENTRIES),
    .WIDTH   (8),
    .OUTS    (10),
    .SHIFT_W (7)
  ) u_main_shift (
    .data  (main_padded),
    .shift (geo_main_shift),
    .out   (main_window)
  );

  logic [10*8-1:0] main_value;

  always_comb begin
    main_value = main_window;
    for (int j = 2; j < 10; j++) begin
      if (geo_main_low == 2'd1) begin
        main_value[8*j +: 8] = main_window[8*(j-1) +: 8];
      end else if (geo_main_low == 2'd2) begin
        main_value[8*j +: 8] = main_window[8*(j-2) +: 8];
      end
    end
  end

  // SIDE WINDOW
  localparam int SIDE_ENTRIES = SIDE_PAD + SIDE_LEN;

  logic [SIDE_ENTRIES*8-1:0] side_padded;
  logic [23*8-1:0]           side_window;

  assign side_padded = {side_line, 160'd0};

  ims_lane_shift #(
    .ENTRIES (SIDE_ENTRIES),
    .WIDTH   (8),
    .OUTS    (23),
    .SHIFT_W (6)
  ) u_side_shift (
    .data  (side_padded),
    .shift (geo_side_shift),
    .out   (side_window)
  );

  // PROJECTION OF A WIDE ANGLE
  // Position w projects to q(n - w) = q(n) - floor(w invAngle / 512) - carry, with
  // q(n) = (n invAngle + 256) >> 9 for n = -(K + d). Entry 18 + fine - step of the
  // side window holds it, fine taken modulo 8. The product also adds 3 minus the
  // window shift at bit 9, so fine needs no adder of its own.
  logic [2:0]  fine_lead;
  logic [11:0] product;
  logic [8:0]  fraction;
  logic [2:0]  planar_start;
  logic [2:0]  fine;

  assign planar_start = 3'({geo_by, 2'b00} + 6'd8);
  assign fine_lead = 3'd3 - geo_side_shift[2:0];
  assign product = 12'(12'(geo_nmax) * 12'(geo_inv)) + {fine_lead, 9'd256};
  assign fraction = product[8:0];
  assign fine = geo_planar ? planar_start - geo_side_shift[2:0] : product[11:9];

  logic [8*5-1:0] index;
  logic [7:0]     carry;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [13:0] span;
      logic [4:0]  step;
      span = 14'(w) * 14'(geo_inv);
      if (geo_planar) begin
        step = (w >= 4) ? 5'(8 - w) : 5'd0;
        carry[w] = 1'b0;
      end else begin
        step = span[13:9];
        carry[w] = fraction < span[8:0];
      end
      index[5*w +: 5] = (5'd18 - step) + {2'b00, fine};
    end
  end

  // NARROW ANGLES
  // Projections of |A| <= 8 fall on a few fixed side positions, so the triples are
  // gathered by n first and then shifted into place.
  function automatic logic [6:0] narrow_position(input int code, input int n);
    int inv;
    case (code)
      0: inv = 2048;
      1: inv = 2731;
      2: inv = 4096;
      3: inv = 5461;
      4: inv = 8192;
      default: inv = 16384;
    endcase
    narrow_position = 7'((n * inv + 256) >>> 9);
  endfunction

  function automatic int narrow_count(input int code);
    case (code)
      0: narrow_count = 15;
      1: narrow_count = 11;
      2: narrow_count = 7;
      3: narrow_count = 5;
      4: narrow_count = 3;
      default: narrow_count = 1;
    endcase
  endfunction

  localparam int NARROW_N = 15;
  localparam int NARROW_TAPS = 6;

  logic [16*24-1:0]          narrow_reversed;
  logic [NARROW_TAPS*24-1:0] narrow_taps;
  logic [3:0]                narrow_shift;

  always_comb begin
    narrow_reversed = '0;
    for (int n = 1; n <= NARROW_N; n++) begin
      for (int code = 0; code < 6; code++) begin
        if (geo_narrow_code == 3'(code) && n <= narrow_count(code)) begin
          narrow_reversed[24*(15-n) +: 24] = side_line[8*(narrow_position(code, n) - 1) +: 24];
        end
      end
    end
  end

  assign narrow_shift = 4'(4'd15 - geo_nmax[3:0]);

  ims_lane_shift #(
    .ENTRIES (16),
    .WIDTH   (24),
    .OUTS    (NARROW_TAPS),
    .SHIFT_W (4)
  ) u_narrow_shift (
    .data  (narrow_reversed),
    .shift (narrow_shift),
    .out   (narrow_taps)
  );

  // WINDOW POSITIONS
  logic [8*2-1:0] source;
  logic [7:0]     clamp;
  logic [8:0]     last_index;

  assign last_index = (9'd16 << geo_size) - 9'd1;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic projected;
      projected = (geo_wide || geo_narrow) && geo_nmax > 7'(w);
      if (geo_planar) begin
        source[2*w +: 2] = (w >= 4) ? 2'd1 : 2'd0;
      end else if (projected) begin
        source[2*w +: 2] = geo_wide ? 2'd1 : 2'd2;
      end else begin
        source[2*w +: 2] = 2'd0;
      end
      clamp[w] = $signed({geo_base[8], geo_base}) + $signed(10'(w)) >= $signed({1'b0, last_index});
    end
  end

  // LINE ENDS, PLANAR CORNERS AND DC
  logic [7:0]  end_sample;
  logic [23:0] planar_top;
  logic [23:0] planar_left;
  logic [7:0]  dc;

  always_comb begin
    case (geo_line)
      2'd0: dc = ref_dc[7:0];
      2'd1: dc = ref_dc[15:8];
      default: dc = ref_dc[23:16];
    endcase
    case ({geo_line, geo_size})
      {2'd0, 2'd0}: end_sample = main_line[8*16 +: 8];
      {2'd0, 2'd1}: end_sample = main_line[8*32 +: 8];
      {2'd0, 2'd2}: end_sample = main_line[8*64 +: 8];
      {2'd0, 2'd3}: end_sample = main_line[8*128 +: 8];
      {2'd1, 2'd0}: end_sample = main_line[8*17 +: 8];
      {2'd1, 2'd1}: end_sample = main_line[8*33 +: 8];
      {2'd1, 2'd2}: end_sample = main_line[8*65 +: 8];
      {2'd2, 2'd0}: end_sample = main_line[8*19 +: 8];
      {2'd2, 2'd1}: end_sample = main_line[8*35 +: 8];
      {2'd2, 2'd2}: end_sample = main_line[8*67 +: 8];
      default: end_sample = '0;
    endcase
    case (geo_size)
      2'd0: begin
        planar_top = ref_top0[8*8 +: 24];
        planar_left = ref_left0[8*8 +: 24];
      end
      2'd1: begin
        planar_top = ref_top0[8*16 +: 24];
        planar_left = ref_left0[8*16 +: 24];
      end
      2'd2: begin
        planar_top = ref_top0[8*32 +: 24];
        planar_left = ref_left0[8*32 +: 24];
      end
      default: begin
        planar_top = ref_top0[8*64 +: 24];
        planar_left = ref_left0[8*64 +: 24];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    win_main <= main_value;
    win_side <= side_window;
    win_narrow <= narrow_taps;
    win_index <= index;
    win_carry <= carry;
    win_source <= source;
    win_clamp <= clamp;
    win_end <= end_sample;
    win_planar_top <= filter(planar_top);
    win_planar_left <= filter(planar_left);
    win_dc <= dc;
  end

endmodule
