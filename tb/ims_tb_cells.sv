// Kit cells that the RTL instantiates, for local Verilator builds of the testbench.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  // The latch is open while CLK is low, which a flop on the falling edge matches without delays.
  always_ff @(negedge CLK) enabled <= ENA || SE;

  assign GCLK = CLK && enabled;

endmodule
