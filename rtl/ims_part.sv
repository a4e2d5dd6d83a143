// Search partition: evaluates its share of each CU's candidate slots and returns its six best.
module ims_part
  import ims_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,            // synchronous, from the top's synchronizer
  input  logic [1:0]                  part_id,          // tied at the instance

  // FILL BUS
  input  logic                        fill_valid,
  input  logic                        fill_ref,         // 0 quadrant word, 1 reference word
  input  logic                        fill_bank,        // quadrant memory written by a quadrant word
  input  logic [7:0]                  fill_addr,
  input  logic [127:0]                fill_data,

  // CU DISPATCH
  input  logic                        cu_valid,
  output logic                        cu_ready,
  input  logic [3:0]                  cu_x,             // 8-sample units inside the CTU
  input  logic [3:0]                  cu_y,
  input  logic [1:0]                  cu_size,          // 0 8x8, 1 16x16, 2 32x32, 3 64x64
  input  logic                        cu_bank,          // quadrant memory that holds the CU
  input  logic                        cu_far,           // far-line slots take MPMs
  input  logic                        cu_left_avail,
  input  logic                        cu_above_avail,
  input  logic [3:0]                  cu_ar_count,      // available above-right samples / 8
  input  logic [3:0]                  cu_bl_count,      // available below-left samples / 8
  input  logic [5:0]                  cu_ref_count,     // reference words the top will send

  // MPM LIST
  input  logic                        mpm_valid,
  input  logic [4*MODE_W-1:0]         mpm_modes,        // first four non-planar MPMs, entry 0 in the low bits

  // RANK RETURN
  output logic                        rank_valid,
  output logic                        rank_first,
  output logic [COST_W-1:0]           rank_cost,
  output logic [MODE_W-1:0]           rank_mode,
  output logic [LINE_W-1:0]           rank_line,
  output logic [SLOT_W-1:0]           rank_slot,

  // STATUS
  output logic                        stat_far_wait,    // far-line slots waiting for their MPM list

  // SCAN
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

endmodule
