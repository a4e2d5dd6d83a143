// Reconstructed row buffer: bottom line of the CTU row above, in even and odd word banks.
module ims_recon (
  input  logic        clk,
  input  logic        rst_n,

  // RECONSTRUCTED ROW IN
  input  logic [79:0] recon_data,
  input  logic        recon_valid,
  output logic        recon_ready,

  // ROWS FROM INGEST
  input  logic        row_push,
  input  logic [9:0]  row_width8,
  input  logic        row_first,
  input  logic        row_last,
  output logic        row_full,
  output logic [1:0]  row_tag,         // tag given to a row pushed now

  // PROGRESS
  output logic [1:0]  recon_tag,       // row being received
  output logic [9:0]  recon_beats,     // beats of that row written so far
  input  logic [1:0]  marker_tag,      // latest CTU whose references have started
  input  logic [4:0]  marker_col,

  // READS
  input  logic        rd,              // data two cycles after the request
  input  logic [8:0]  rd_word,
  output logic [63:0] rd_data
);

  // BEAT REGISTER
  // A single beat register, loaded whenever ready was high. Ready stays low for a cycle
  // after it was high, so a beat never meets an occupied register.
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        take;

  always_ff @(posedge clk) begin
    if (recon_ready) begin
      for (int i = 0; i < 8; i++) begin
        beat_data[8*i +: 8] <= recon_data[10*i + 2 +: 8];
      end
    end
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      recon_ready <= 1'b0;
    end else begin
      if (recon_ready) begin
        beat_valid <= recon_valid;
      end else if (take) begin
        beat_valid <= 1'b0;
      end
      recon_ready <= !recon_ready && (!beat_valid || take);
    end
  end

  // ROW QUEUE
  logic [9:0] rows_width8 [4];
  logic [3:0] rows_first;
  logic [3:0] rows_last;
  logic [2:0] row_wr;
  logic [2:0] row_rd;
  logic       row_valid;
  logic       row_done;

  assign row_full  = (row_wr - row_rd) == 3'd4;
  assign row_valid = row_wr != row_rd;
  assign row_tag   = row_wr[1:0];
  assign recon_tag = row_rd[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr <= '0;
      row_rd <= '0;
    end else begin
      if (row_push && !row_full) begin
        rows_width8[row_wr[1:0]] <= row_width8;
        rows_first[row_wr[1:0]]  <= row_first;
        rows_last[row_wr[1:0]]   <= row_last;
        row_wr                   <= row_wr + 3'd1;
      end
      if (row_done) begin
        row_rd <= row_rd + 3'd1;
      end
    end
  end

  // WRITES
  // The beat that ends CTU k of a row overwrites the corner samples that CTU k+1 reads from
  // the row above, so it waits until CTU k+1 has loaded them. A picture's last row is counted
  // and dropped.
  logic [9:0] width8;
  logic       first_row;
  logic       last_row;
  logic [9:0] beat;
  logic       corner_beat;
  logic       corner_safe;
  logic       write;
  logic       bank_busy;

  assign width8      = rows_width8[row_rd[1:0]];
  assign first_row   = rows_first[row_rd[1:0]];
  assign last_row    = rows_last[row_rd[1:0]];
  assign beat        = recon_beats;
  assign corner_beat = (beat[3:0] == 4'hf) && (beat + 10'd1 < width8) && !first_row && !last_row;
  assign corner_safe = ((marker_tag == recon_tag) && (marker_col > beat[8:4]))
                       || (marker_tag == recon_tag + 2'd1);
  assign bank_busy   = rd && (rd_word[0] == beat[0]);
  assign take        = beat_valid && row_valid && (!corner_beat || corner_safe)
                       && (last_row || !bank_busy);
  assign write       = take && !last_row;
  assign row_done    = take && (beat == width8 - 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_beats <= '0;
    end else if (take) begin
      recon_beats <= row_done ? 10'd0 : beat + 10'd1;
    end
  end

  // BANKS
  // The macros' pins are driven from flops, so a read returns two cycles after the request.
  logic [63:0] bank_rdata [2];
  logic [63:0] beat_data_q;
  logic        rd_bank_q;
  logic        rd_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       sel_rd;
    logic       sel_wr;
    logic       mem_en;
    logic       mem_write;
    logic [7:0] mem_addr;

    assign sel_rd = rd && (rd_word[0] == b[0]);
    assign sel_wr = write && (beat[0] == b[0]);

    always_ff @(posedge clk) begin
      mem_en    <= sel_rd || sel_wr;
      mem_write <= !sel_rd;
      mem_addr  <= sel_rd ? rd_word[8:1] : beat[8:1];
    end

    ims_sram_256x64 u_sram (
      .clk    (clk),
      .enable (mem_en),
      .write  (mem_write),
      .addr   (mem_addr),
      .wdata  (beat_data_q),
      .rdata  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    beat_data_q <= beat_data;
    if (rd) begin
      rd_bank_q <= rd_word[0];
    end
    rd_bank <= rd_bank_q;
  end

  assign rd_data = bank_rdata[rd_bank];

endmodule
