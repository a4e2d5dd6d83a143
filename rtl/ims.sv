// Intra mode search unit: luma ingest, CU scheduling, MPM derivation, reference distribution and ranking merge.
module ims
  import ims_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LUMA IN
  input  logic [159:0]           luma_tdata,
  input  logic                   luma_tvalid,
  output logic                   luma_tready,
  input  logic                   luma_tlast,
  input  logic                   luma_tuser,

  // RECONSTRUCTED ROW IN
  input  logic [79:0]            recon_data,
  input  logic                   recon_valid,
  output logic                   recon_ready,

  // CU LIST OUT
  output logic [LIST_W-1:0]      list_data,
  output logic                   list_valid,
  input  logic                   list_ready,

  // REGISTER RING
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_frame_in,
  input  logic                   ring_in,
  output logic                   ring_frame_out,
  output logic                   ring_out,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
