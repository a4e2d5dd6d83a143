// Simulation model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  // The cell's latch is transparent while CLK is low, so the enable is taken at the falling edge.
  always_ff @(negedge CLK) begin
    open_q <= ENA || SE;
  end

  assign GCLK = CLK && open_q;

endmodule
