// Miter of the planar load of the interpolation stage against its copy with the load always on.
module ims_interp_load_miter #(
  parameter bit PLANAR_HELD = 1'b1
) (
  input  logic              clk,
  input  logic              load,
  input  logic [8*8-1:0]    sample,
  input  logic              planar,
  input  logic              dc,
  input  logic [7:0]        dc_value,
  input  logic [4*2-1:0]    row_offset,
  input  logic [4*5-1:0]    row_frac,
  input  logic [4*15-1:0]   column_base,
  input  logic [2*15-1:0]   row_base,
  input  logic [4*12-1:0]   column_step,
  input  logic [2*12-1:0]   row_step,
  output logic              bad
);

  logic [2*32-1:0] pred_design, pred_fault;

  ims_lane_interp #(.ROWS (2)) u_design (.pred (pred_design), .*);
  ims_lane_interp_fault #(.ROWS (2)) u_fault (.pred (pred_fault), .*);

  // ENVIRONMENT
  // The issue registers hold the mode for both cycles of an issue, so planar
  // changes only in a cycle with load.
  logic planar_before;
  logic kept;
  logic broken = 1'b0;

  assign kept = !PLANAR_HELD || load || planar == planar_before;

  always_ff @(posedge clk) begin
    planar_before <= planar;
    broken <= broken || !kept;
  end

  assign bad = kept && !broken && pred_design != pred_fault;

endmodule
