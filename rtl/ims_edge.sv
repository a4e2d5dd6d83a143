// Edge store: left-CTU columns and quadrant edges, eight samples a word, reads before writes.
module ims_edge (
  input  logic        clk,

  // REFERENCE READS
  input  logic        rd,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,

  // INGEST WRITES
  input  logic        wr_req,
  output logic        wr_grant,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  assign wr_grant = wr_req && !rd;

  ims_sram_256x64 u_sram (
    .clk    (clk),
    .enable (rd || wr_req),
    .write  (!rd),
    .addr   (rd ? rd_addr : wr_addr),
    .wdata  (wr_data),
    .rdata  (rd_data)
  );

endmodule
