// Simulation model of the kit's integrated clock gate for the top's unit runs.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA || SE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
