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

  // STAGE 1: CASE SELECTION
  logic [MODE_W-1:0] low;
  logic [MODE_W-1:0] high;
  logic [MODE_W-1:0] gap;
  entry_t            select [4];
  entry_t            select_q [4];

  always_comb begin
    if (mode_left < mode_above) begin
      low = mode_left;
      high = mode_above;
    end else begin
      low = mode_above;
      high = mode_left;
    end
    gap = high - low;

    if (high <= MODE_DC) begin
      select[0] = '{base: MODE_DC, step: KEEP};
      select[1] = '{base: MODE_VER, step: KEEP};
      select[2] = '{base: MODE_HOR, step: KEEP};
      select[3] = '{base: 7'd46, step: KEEP};
    end else if (low <= MODE_DC || gap == '0) begin
      select[0] = '{base: high, step: KEEP};
      select[1] = '{base: high, step: MINUS_ONE};
      select[2] = '{base: high, step: PLUS_ONE};
      select[3] = '{base: high, step: MINUS_TWO};
    end else begin
      select[0] = '{base: mode_left, step: KEEP};
      select[1] = '{base: mode_above, step: KEEP};
      if (gap == 7'd1) begin
        select[2] = '{base: low, step: MINUS_ONE};
        select[3] = '{base: high, step: PLUS_ONE};
      end else if (gap >= 7'd62) begin
        select[2] = '{base: low, step: PLUS_ONE};
        select[3] = '{base: high, step: MINUS_ONE};
      end else if (gap == 7'd2) begin
        select[2] = '{base: low, step: PLUS_ONE};
        select[3] = '{base: low, step: MINUS_ONE};
      end else begin
        select[2] = '{base: low, step: MINUS_ONE};
        select[3] = '{base: low, step: PLUS_ONE};
      end
    end
  end

  always_ff @(posedge clk) select_q <= select;

  // STAGE 2: WRAPPED NEIGHBOURS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) mpm[i*MODE_W +: MODE_W] <= adjacent(select_q[i]);
  end

endmodule
