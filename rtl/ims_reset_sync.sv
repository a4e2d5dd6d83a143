// Reset synchronizer: the pin reset is sampled by two flops and then acts synchronously.
module ims_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so assertion also waits two edges.
  always_ff @(posedge clk) begin
    stage1 <= pin_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
