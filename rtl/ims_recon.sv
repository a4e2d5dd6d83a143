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
  input  logic        rd,
  input  logic [8:0]  rd_word,
  output logic [63:0] rd_data
);

  // PORT REGISTERS
  logic [63:0] in_data;
  logic        in_valid_raw;
  logic        in_ready;
  logic        in_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      in_data[8*i +: 8] <= recon_data[10*i + 2 +: 8];
    end
    if (!rst_n) begin
      in_valid_raw <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      in_valid_raw <= recon_valid;
      in_ready     <= recon_ready;
    end
  end

  assign in_valid = in_valid_raw && in_ready;

  // BEAT BUFFER
  logic [63:0] buffer [2];
  logic [1:0]  buf_count;
  logic        buf_rd;
  logic        buf_wr;
  logic        take;
  logic [1:0]  count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_count <= '0;
      buf_rd    <= 1'b0;
      buf_wr    <= 1'b0;
    end else begin
      if (in_valid) begin
        buffer[buf_wr] <= in_data;
        buf_wr         <= !buf_wr;
      end
      if (take) begin
        buf_rd <= !buf_rd;
      end
      buf_count <= count_next;
    end
  end

  assign count_next = buf_count + {1'b0, in_valid} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_ready <= 1'b0;
    end else begin
      recon_ready <= ({1'b0, count_next} + {2'b0, recon_ready}) < 3'd2;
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
  assign take        = (buf_count != 2'd0) && row_valid && (!corner_beat || corner_safe)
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
  logic [63:0] bank_rdata [2];
  logic        rd_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       sel_rd;
    logic       sel_wr;
    assign sel_rd = rd && (rd_word[0] == b[0]);
    assign sel_wr = write && (beat[0] == b[0]);

    ims_sram_256x64 u_sram (
      .clk    (clk),
      .enable (sel_rd || sel_wr),
      .write  (!sel_rd && sel_wr),
      .addr   (sel_rd ? rd_word[8:1] : beat[8:1]),
      .wdata  (buffer[buf_rd]),
      .rdata  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rd) begin
      rd_bank <= rd_word[0];
    end
  end

  assign rd_data = bank_rdata[rd_bank];

endmodule
