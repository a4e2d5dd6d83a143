// Stand-in: settings set by the testbench through hierarchical references.
module ims_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame_in,
  input  logic        ring_in,
  output logic        ring_frame_out,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  output logic [12:0] cfg_width,
  output logic [15:0] cfg_height,
  output logic        cfg_enable,
  output logic        cfg_far,
  input  logic [15:0] stat_ctu_count,
  input  logic        stat_err_tuser,
  input  logic        stat_err_tlast,
  input  logic [11:0] stat_far_waits
);
  logic [12:0] set_width  /*verilator public_flat_rw*/ = 13'd1920;
  logic [15:0] set_height /*verilator public_flat_rw*/ = 16'd1080;
  logic        set_enable /*verilator public_flat_rw*/ = 1'b1;
  logic        set_far    /*verilator public_flat_rw*/ = 1'b1;
  always_ff @(posedge clk) begin
    cfg_width  <= set_width;
    cfg_height <= set_height;
    cfg_enable <= set_enable;
    cfg_far    <= set_far;
  end
  assign ring_frame_out = 1'b0;
  assign ring_out = 1'b0;
endmodule
