// First four non-planar MPMs of a CU from its left and above modes, two cycles after the modes.
module ims_mpm_derive
  import ims_pkg::*;
(
  input  logic                clk,
  input  logic [MODE_W-1:0]   mode_left,
  input  logic [MODE_W-1:0]   mode_above,
  output logic [4*MODE_W-1:0] mpm
);

  // Each entry is a base mode, either kept or moved to 2 + ((base + offset) mod 64)
  typedef enum logic [1:0] {
    KEEP,
    MINUS_ONE,      // offset 61
    PLUS_ONE,       // offset 63
    MINUS_TWO       // offset 60
  } step_e;

  typedef struct packed {
    logic [MODE_W-1:0] base;
    step_e             step;
  } entry_t;

  function automatic logic [MODE_W-1:0] adjacent(input entry_t entry);
    logic [5:0] offset;
    logic [5:0] wrapped;
    case (entry.step)
      MINUS_ONE: offset = 6'd61;
      PLUS_ONE:  offset = 6'd63;
      MINUS_TWO: offset = 6'd60;
      default:   offset = 6'd0;
    endcase
    wrapped = entry.base[5:0] + offset;
    if (entry.step == KEEP) adjacent = entry.base;
    else adjacent = {1'b0, wrapped} + 7'd2;
  endfunction

  // STAGE 1: COMPARISONS
  // Both differences are formed at once so that no comparison waits for the min and max
  logic [MODE_W-1:0] left_q;
  logic [MODE_W-1:0] above_q;
  logic              left_lower_q;
  logic              same_q;
  logic              left_angular_q;
  logic              above_angular_q;
  logic              gap_one_q;
  logic              gap_two_q;
  logic              gap_wide_q;
  logic [MODE_W-1:0] rise;
  logic [MODE_W-1:0] fall;
  logic              left_lower;

  assign rise = mode_above - mode_left;
  assign fall = mode_left - mode_above;
  assign left_lower = mode_left < mode_above;

  always_ff @(posedge clk) begin
    left_q <= mode_left;
    above_q <= mode_above;
    left_lower_q <= left_lower;
    same_q <= mode_left == mode_above;
    left_angular_q <= mode_left > MODE_DC;
    above_angular_q <= mode_above > MODE_DC;
    gap_one_q <= left_lower ? rise == 7'd1 : fall == 7'd1;
    gap_two_q <= left_lower ? rise == 7'd2 : fall == 7'd2;
    gap_wide_q <= left_lower ? rise >= 7'd62 : fall >= 7'd62;
  end

  // STAGE 2: CASE SELECTION AND WRAPPED NEIGHBOURS
  logic [MODE_W-1:0] low;
  logic [MODE_W-1:0] high;
  entry_t            select [4];

  always_comb begin
    low = left_lower_q ? left_q : above_q;
    high = left_lower_q ? above_q : left_q;

    if (!left_angular_q && !above_angular_q) begin
      select[0] = '{base: MODE_DC, step: KEEP};
      select[1] = '{base: MODE_VER, step: KEEP};
      select[2] = '{base: MODE_HOR, step: KEEP};
      select[3] = '{base: 7'd46, step: KEEP};
    end else if (!left_angular_q || !above_angular_q || same_q) begin
      select[0] = '{base: high, step: KEEP};
      select[1] = '{base: high, step: MINUS_ONE};
      select[2] = '{base: high, step: PLUS_ONE};
      select[3] = '{base: high, step: MINUS_TWO};
    end else begin
      select[0] = '{base: left_q, step: KEEP};
      select[1] = '{base: above_q, step: KEEP};
      if (gap_one_q) begin
        select[2] = '{base: low, step: MINUS_ONE};
        select[3] = '{base: high, step: PLUS_ONE};
      end else if (gap_wide_q) begin
        select[2] = '{base: low, step: PLUS_ONE};
        select[3] = '{base: high, step: MINUS_ONE};
      end else if (gap_two_q) begin
        select[2] = '{base: low, step: PLUS_ONE};
        select[3] = '{base: low, step: MINUS_ONE};
      end else begin
        select[2] = '{base: low, step: MINUS_ONE};
        select[3] = '{base: low, step: PLUS_ONE};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) mpm[i*MODE_W +: MODE_W] <= adjacent(select[i]);
  end

endmodule
