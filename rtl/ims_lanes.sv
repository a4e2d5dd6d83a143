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

endmodule
