// Edge store: left-CTU columns and quadrant edges, eight samples a word, reads before writes.
module ims_edge (
  input  logic        clk,

  // REFERENCE READS, DATA TWO CYCLES AFTER THE REQUEST
  input  logic        rd,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,

  // INGEST WRITES
  input  logic        wr_req,
  output logic        wr_grant,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // The macro's pins are driven from flops.
  logic        mem_en;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;

  assign wr_grant = wr_req && !rd;

  always_ff @(posedge clk) begin
    mem_en    <= rd || wr_req;
    mem_write <= !rd;
    mem_addr  <= rd ? rd_addr : wr_addr;
    mem_wdata <= wr_data;
  end

  ims_sram_256x64 u_sram (
    .clk    (clk),
    .enable (mem_en),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (rd_data)
  );

endmodule
