// Prediction lanes, SATD accumulation and the running best six of one partition.
module ims_lanes
  import ims_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ISSUE
  input  logic                issue_valid,
  input  logic                issue_cand_first,  // first block of this candidate
  input  logic                issue_cand_last,   // last block of this candidate
  input  logic                issue_cu_last,     // last issue of the CU
  input  logic [SLOT_W-1:0]   issue_slot,        // local slot j
  input  logic [MODE_W-1:0]   issue_mode,
  input  logic [LINE_W-1:0]   issue_line,        // 0, 1, 2 for distance 1, 2, 4
  input  logic [1:0]          issue_size,
  input  logic [3:0]          issue_bx,          // 4x4 block inside the CU
  input  logic [3:0]          issue_by,
  input  logic [127:0]        issue_orig,        // original block, 8-bit samples

  // REFERENCE VIEW, REF_LAG cycles after the issue it serves
  input  logic [129*8-1:0]    ref_top0,          // distance 1, k = -1 .. 127 at index k + 1
  input  logic [129*8-1:0]    ref_left0,
  input  logic [66*8-1:0]     ref_top1,          // distance 2, k = -2 .. 63 at index k + 2
  input  logic [66*8-1:0]     ref_left1,
  input  logic [68*8-1:0]     ref_top2,          // distance 4, k = -4 .. 63 at index k + 4
  input  logic [68*8-1:0]     ref_left2,
  input  logic [3*8-1:0]      ref_dc,            // DC mean of each line

  // RANK RETURN
  output logic                rank_valid,
  output logic                rank_first,
  output logic [COST_W-1:0]   rank_cost,
  output logic [MODE_W-1:0]   rank_mode,
  output logic [LINE_W-1:0]   rank_line,
  output logic [SLOT_W-1:0]   rank_slot
);

  localparam int ROWS = 4 / ISSUE_CYCLES;

  // Stage registers from the issue capture to the block cost. Every stage holds
  // one block, except that with two rows a cycle the prediction and row transform
  // take two cycles, which adds one stage.
  localparam int STAGES = (ROWS == 4) ? 9 : 10;
  localparam int VIEW_STAGE = 1;                 // geometry registers
  localparam int SMOOTH_STAGE = 3;
  localparam int PRED_STAGE = 5;
  localparam int ORIG_STAGES = (ROWS == 4) ? PRED_STAGE + 1 : PRED_STAGE + 2;

  if (REF_LAG != VIEW_STAGE + 1) begin : g_ref_lag_check
    $error("ims_lanes selects the reference view %0d cycles after the issue", VIEW_STAGE + 1);
  end

  // CONTROL PIPELINE
  typedef struct packed {
    logic                valid;
    logic                first;
    logic                last;
    logic                cu_last;
    logic                transpose;
    logic [SLOT_W-1:0]   slot;
    logic [MODE_W-1:0]   mode;
    logic [LINE_W-1:0]   line;
  } control_t;

  control_t control [STAGES];
  logic [127:0] orig [ORIG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        control[s].valid <= 1'b0;
      end
    end else begin
      control[0].valid <= issue_valid;
      for (int s = 1; s < STAGES; s++) begin
        control[s].valid <= control[s-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    control[0].first <= issue_cand_first;
    control[0].last <= issue_cand_last;
    control[0].cu_last <= issue_cu_last;
    control[0].transpose <= issue_mode >= 7'd2 && issue_mode < 7'd34;
    control[0].slot <= issue_slot;
    control[0].mode <= issue_mode;
    control[0].line <= issue_line;
    for (int s = 1; s < STAGES; s++) begin
      control[s].first <= control[s-1].first;
      control[s].last <= control[s-1].last;
      control[s].cu_last <= control[s-1].cu_last;
      control[s].transpose <= control[s-1].transpose;
      control[s].slot <= control[s-1].slot;
      control[s].mode <= control[s-1].mode;
      control[s].line <= control[s-1].line;
    end
    orig[0] <= issue_orig;
    for (int s = 1; s < ORIG_STAGES; s++) begin
      orig[s] <= orig[s-1];
    end
  end

  // GEOMETRY
  logic                geo_planar;
  logic                geo_dc;
  logic [5:0]          geo_main_pick;
  logic [5:0]          geo_side_pick;
  logic                geo_smooth;
  logic                geo_wide;
  logic                geo_narrow;
  logic [2:0]          geo_narrow_code;
  logic [10:0]         geo_inv;
  logic [LINE_W-1:0]   geo_line;
  logic [1:0]          geo_size;
  logic [3:0]          geo_bx;
  logic [3:0]          geo_by;
  logic signed [8:0]   geo_base;
  logic [6:0]          geo_main_shift;
  logic [1:0]          geo_main_low;
  logic [6:0]          geo_nmax;
  logic [5:0]          geo_side_shift;
  logic [4*2-1:0]      geo_row_offset;
  logic [4*5-1:0]      geo_row_frac;

  ims_lane_geometry u_geometry (
    .clk             (clk),
    .issue_mode      (issue_mode),
    .issue_line      (issue_line),
    .issue_size      (issue_size),
    .issue_bx        (issue_bx),
    .issue_by        (issue_by),
    .geo_planar      (geo_planar),
    .geo_dc          (geo_dc),
    .geo_main_pick   (geo_main_pick),
    .geo_side_pick   (geo_side_pick),
    .geo_smooth      (geo_smooth),
    .geo_wide        (geo_wide),
    .geo_narrow      (geo_narrow),
    .geo_narrow_code (geo_narrow_code),
    .geo_inv         (geo_inv),
    .geo_line        (geo_line),
    .geo_size        (geo_size),
    .geo_bx          (geo_bx),
    .geo_by          (geo_by),
    .geo_base        (geo_base),
    .geo_main_shift  (geo_main_shift),
    .geo_main_low    (geo_main_low),
    .geo_nmax        (geo_nmax),
    .geo_side_shift  (geo_side_shift),
    .geo_row_offset  (geo_row_offset),
    .geo_row_frac    (geo_row_frac)
  );

  // REFERENCE VIEW
  logic [10*8-1:0]   win_main;
  logic [23*8-1:0]   win_side;
  logic [6*24-1:0]   win_narrow;
  logic [8*5-1:0]    win_index;
  logic [7:0]        win_carry;
  logic [8*2-1:0]    win_source;
  logic [7:0]        win_clamp;
  logic [7:0]        win_end;
  logic [7:0]        win_planar_top;
  logic [7:0]        win_planar_left;
  logic [7:0]        win_dc;

  ims_lane_window u_window (
    .clk             (clk),
    .geo_planar      (geo_planar),
    .geo_main_pick   (geo_main_pick),
    .geo_side_pick   (geo_side_pick),
    .geo_wide        (geo_wide),
    .geo_narrow      (geo_narrow),
    .geo_narrow_code (geo_narrow_code),
    .geo_inv         (geo_inv),
    .geo_line        (geo_line),
    .geo_size        (geo_size),
    .geo_by          (geo_by),
    .geo_base        (geo_base),
    .geo_main_shift  (geo_main_shift),
    .geo_main_low    (geo_main_low),
    .geo_nmax        (geo_nmax),
    .geo_side_shift  (geo_side_shift),
    .ref_top0        (ref_top0),
    .ref_left0       (ref_left0),
    .ref_top1        (ref_top1),
    .ref_left1       (ref_left1),
    .ref_top2        (ref_top2),
    .ref_left2       (ref_left2),
    .ref_dc          (ref_dc),
    .win_main        (win_main),
    .win_side        (win_side),
    .win_narrow      (win_narrow),
    .win_index       (win_index),
    .win_carry       (win_carry),
    .win_source      (win_source),
    .win_clamp       (win_clamp),
    .win_end         (win_end),
    .win_planar_top  (win_planar_top),
    .win_planar_left (win_planar_left),
    .win_dc          (win_dc)
  );

  // Geometry that the later stages still need
  typedef struct packed {
    logic              planar;
    logic              dc;
    logic [4*2-1:0]    row_offset;
    logic [4*5-1:0]    row_frac;
  } shape_t;

  shape_t     shape_window;
  shape_t     shape_smooth;
  logic       smooth_window;
  logic [1:0] size_window;
  logic [3:0] bx_window;
  logic [3:0] by_window;
  logic [7:0] dc_smooth;

  always_ff @(posedge clk) begin
    shape_window <= '{geo_planar, geo_dc, geo_row_offset, geo_row_frac};
    smooth_window <= geo_smooth;
    size_window <= geo_size;
    bx_window <= geo_bx;
    by_window <= geo_by;
    shape_smooth <= shape_window;
    dc_smooth <= win_dc;
  end

  // SMOOTHING
  logic [8*8-1:0] sample;

  ims_lane_smooth u_smooth (
    .clk        (clk),
    .smooth     (smooth_window),
    .win_main   (win_main),
    .win_side   (win_side),
    .win_narrow (win_narrow),
    .win_index  (win_index),
    .win_carry  (win_carry),
    .win_source (win_source),
    .win_clamp  (win_clamp),
    .win_end    (win_end),
    .sample     (sample)
  );

  // PLANAR TERMS
  logic [4*15-1:0]    column_base;
  logic [ROWS*15-1:0] row_base;
  logic [4*12-1:0]    column_step;
  logic [ROWS*12-1:0] row_step;

  ims_lane_planar #(
    .ROWS (ROWS)
  ) u_planar (
    .clk         (clk),
    .size        (size_window),
    .bx          (bx_window),
    .by          (by_window),
    .top_corner  (win_planar_top),
    .left_corner (win_planar_left),
    .load        (control[SMOOTH_STAGE].valid),
    .sample      (sample),
    .column_base (column_base),
    .row_base    (row_base),
    .column_step (column_step),
    .row_step    (row_step)
  );

  // PREDICTION
  logic [ROWS*32-1:0] pred;

  ims_lane_interp #(
    .ROWS (ROWS)
  ) u_interp (
    .clk         (clk),
    .load        (control[SMOOTH_STAGE].valid),
    .sample      (sample),
    .planar      (shape_smooth.planar),
    .dc          (shape_smooth.dc),
    .dc_value    (dc_smooth),
    .row_offset  (shape_smooth.row_offset),
    .row_frac    (shape_smooth.row_frac),
    .column_base (column_base),
    .row_base    (row_base),
    .column_step (column_step),
    .row_step    (row_step),
    .pred        (pred)
  );

  // SATD
  // Original rows in the prediction's frame: horizontal modes predict the
  // transposed block, whose SATD is the same.
  logic [ROWS*32-1:0] orig_rows;
  logic [127:0]       orig_block;
  logic               orig_transpose;
  logic               first_half;
  logic [13:0]        cost;

  assign orig_block = (ROWS == 4 || control[PRED_STAGE].valid) ? orig[PRED_STAGE] : orig[ORIG_STAGES-1];
  assign orig_transpose = (ROWS == 4 || control[PRED_STAGE].valid) ? control[PRED_STAGE].transpose
                                                                  : control[ORIG_STAGES-1].transpose;
  assign first_half = (ROWS == 4) ? 1'b0 : control[PRED_STAGE].valid;

  always_comb begin
    for (int rr = 0; rr < ROWS; rr++) begin
      for (int c = 0; c < 4; c++) begin
        int r;
        r = (ROWS == 4 || first_half) ? rr : rr + 2;
        orig_rows[32*rr + 8*c +: 8] = orig_transpose ? orig_block[8*(4*c + r) +: 8]
                                                     : orig_block[8*(4*r + c) +: 8];
      end
    end
  end

  ims_satd #(
    .ROWS (ROWS)
  ) u_satd (
    .clk        (clk),
    .orig       (orig_rows),
    .pred       (pred),
    .first_half (first_half),
    .cost       (cost)
  );

  // RANKING
  ims_best6 u_best6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .sum_slot      (control[STAGES-2].slot),
    .block_valid   (control[STAGES-1].valid),
    .block_first   (control[STAGES-1].first),
    .block_last    (control[STAGES-1].last),
    .block_cu_last (control[STAGES-1].cu_last),
    .block_slot    (control[STAGES-1].slot),
    .block_mode    (control[STAGES-1].mode),
    .block_line    (control[STAGES-1].line),
    .block_cost    (cost),
    .rank_valid    (rank_valid),
    .rank_first    (rank_first),
    .rank_cost     (rank_cost),
    .rank_mode     (rank_mode),
    .rank_line     (rank_line),
    .rank_slot     (rank_slot)
  );

endmodule
