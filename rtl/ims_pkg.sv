// Sizes, slot tables and shared types of the intra mode search unit.
package ims_pkg;

  // SIZING
  localparam int LANES = 8;                   // prediction lanes a partition
  localparam int SLOTS = 2 * LANES;           // candidate slots a CU
  localparam int PART_SLOTS = SLOTS / 4;      // slots a partition
  localparam int FAR_SLOTS = SLOTS / 4;       // far-line slots a CU
  localparam int FIXED_SLOTS = SLOTS - FAR_SLOTS;
  localparam int PART_FIXED = FIXED_SLOTS / 4;
  localparam int PART_FAR = FAR_SLOTS / 4;
  localparam int FAR_MPMS = FAR_SLOTS / 2;    // non-planar MPMs served on far lines

  // PARTITION PIPELINE
  localparam int ISSUE_CYCLES = 16 / LANES;   // cycles a (candidate, block) pair
  localparam int REF_LAG = 2;                 // cycles from an issue to the reference view that serves it

  // SCAN
  localparam int PART_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 4 * PART_SCAN_CHAINS + 4;

  // FIELD WIDTHS
  localparam int SAMPLE_W = 8;
  localparam int MODE_W = 7;
  localparam int LINE_W = 2;
  localparam int COST_W = 21;
  localparam int DIFF_W = 7;
  localparam int SLOT_W = 3;
  localparam int LIST_W = 128;

  localparam logic [MODE_W-1:0] MODE_PLANAR = 7'd0;
  localparam logic [MODE_W-1:0] MODE_DC = 7'd1;
  localparam logic [MODE_W-1:0] MODE_HOR = 7'd18;
  localparam logic [MODE_W-1:0] MODE_VER = 7'd50;

  // FIXED SLOT TABLE
  // Slots 0 to 23 are line-0 modes. The last eight entries replace the
  // far-line slots on the CTU's top row, for 64x64 CUs and with far lines off.
  function automatic logic [MODE_W-1:0] fixed_mode(input int slot);
    case (slot)
      0: fixed_mode = 7'd0;
      1: fixed_mode = 7'd1;
      2: fixed_mode = 7'd50;
      3: fixed_mode = 7'd18;
      4: fixed_mode = 7'd66;
      5: fixed_mode = 7'd2;
      6: fixed_mode = 7'd54;
      7: fixed_mode = 7'd14;
      8: fixed_mode = 7'd48;
      9: fixed_mode = 7'd20;
      10: fixed_mode = 7'd60;
      11: fixed_mode = 7'd8;
      12: fixed_mode = 7'd45;
      13: fixed_mode = 7'd23;
      14: fixed_mode = 7'd57;
      15: fixed_mode = 7'd11;
      16: fixed_mode = 7'd52;
      17: fixed_mode = 7'd16;
      18: fixed_mode = 7'd41;
      19: fixed_mode = 7'd27;
      20: fixed_mode = 7'd63;
      21: fixed_mode = 7'd5;
      22: fixed_mode = 7'd37;
      23: fixed_mode = 7'd31;
      default: fixed_mode = 7'd0;
    endcase
  endfunction

  // Line-0 mode that takes far-line slot k when the CU has no far lines
  function automatic logic [MODE_W-1:0] spare_mode(input int k);
    case (k)
      0: spare_mode = 7'd34;
      1: spare_mode = 7'd42;
      2: spare_mode = 7'd26;
      3: spare_mode = 7'd58;
      4: spare_mode = 7'd10;
      5: spare_mode = 7'd46;
      6: spare_mode = 7'd22;
      7: spare_mode = 7'd62;
      default: spare_mode = 7'd34;
    endcase
  endfunction

  // VVC intraPredAngle for modes 2 to 66
  function automatic logic signed [6:0] pred_angle(input logic [MODE_W-1:0] mode);
    case (mode)
      7'd2, 7'd66: pred_angle = 7'sd32;
      7'd3, 7'd65: pred_angle = 7'sd29;
      7'd4, 7'd64: pred_angle = 7'sd26;
      7'd5, 7'd63: pred_angle = 7'sd23;
      7'd6, 7'd62: pred_angle = 7'sd20;
      7'd7, 7'd61: pred_angle = 7'sd18;
      7'd8, 7'd60: pred_angle = 7'sd16;
      7'd9, 7'd59: pred_angle = 7'sd14;
      7'd10, 7'd58: pred_angle = 7'sd12;
      7'd11, 7'd57: pred_angle = 7'sd10;
      7'd12, 7'd56: pred_angle = 7'sd8;
      7'd13, 7'd55: pred_angle = 7'sd6;
      7'd14, 7'd54: pred_angle = 7'sd4;
      7'd15, 7'd53: pred_angle = 7'sd3;
      7'd16, 7'd52: pred_angle = 7'sd2;
      7'd17, 7'd51: pred_angle = 7'sd1;
      7'd19, 7'd49: pred_angle = -7'sd1;
      7'd20, 7'd48: pred_angle = -7'sd2;
      7'd21, 7'd47: pred_angle = -7'sd3;
      7'd22, 7'd46: pred_angle = -7'sd4;
      7'd23, 7'd45: pred_angle = -7'sd6;
      7'd24, 7'd44: pred_angle = -7'sd8;
      7'd25, 7'd43: pred_angle = -7'sd10;
      7'd26, 7'd42: pred_angle = -7'sd12;
      7'd27, 7'd41: pred_angle = -7'sd14;
      7'd28, 7'd40: pred_angle = -7'sd16;
      7'd29, 7'd39: pred_angle = -7'sd18;
      7'd30, 7'd38: pred_angle = -7'sd20;
      7'd31, 7'd37: pred_angle = -7'sd23;
      7'd32, 7'd36: pred_angle = -7'sd26;
      7'd33, 7'd35: pred_angle = -7'sd29;
      7'd34: pred_angle = -7'sd32;
      default: pred_angle = 7'sd0;
    endcase
  endfunction

endpackage
