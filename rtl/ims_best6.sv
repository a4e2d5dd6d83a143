// Candidate cost accumulation per local slot and the running best six, returned best first after the CU's last issue.
module ims_best6
  import ims_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // SUM STAGE, one cycle ahead
  input  logic [SLOT_W-1:0]   sum_slot,

  // RANKING STAGE
  input  logic                block_valid,
  input  logic                block_first,
  input  logic                block_last,
  input  logic                block_cu_last,
  input  logic [SLOT_W-1:0]   block_slot,
  input  logic [MODE_W-1:0]   block_mode,
  input  logic [LINE_W-1:0]   block_line,
  input  logic [13:0]         block_cost,

  output logic                rank_valid,
  output logic                rank_first,
  output logic [COST_W-1:0]   rank_cost,
  output logic [MODE_W-1:0]   rank_mode,
  output logic [LINE_W-1:0]   rank_line,
  output logic [SLOT_W-1:0]   rank_slot
);

  localparam int ENTRY_W = COST_W + MODE_W + LINE_W + SLOT_W;
  localparam logic [ENTRY_W-1:0] EMPTY = {{COST_W{1'b1}}, {(ENTRY_W-COST_W){1'b0}}};
  localparam int INDEX_W = $clog2(PART_SLOTS);

  // SLOT SUMS
  // The sum of the next block's slot is read a cycle early, taking the total of
  // this cycle when both blocks are of the same slot.
  logic [COST_W-1:0] sum [PART_SLOTS];
  logic [COST_W-1:0] held;
  logic [COST_W-1:0] prior;
  logic [COST_W-1:0] total;

  assign prior = block_first ? '0 : held;
  assign total = prior + COST_W'(block_cost);

  always_ff @(posedge clk) begin
    if (block_valid && !block_last) begin
      sum[block_slot[INDEX_W-1:0]] <= total;
    end
    if (block_valid && !block_last && block_slot == sum_slot) begin
      held <= total;
    end else begin
      held <= sum[sum_slot[INDEX_W-1:0]];
    end
  end

  // BEST SIX
  // An empty entry costs all ones, above any candidate. A candidate goes ahead of
  // an entry only at a strictly lower cost: candidates finish in slot order.
  logic [ENTRY_W-1:0] entry [6];
  logic [ENTRY_W-1:0] entry_next [6];
  logic [ENTRY_W-1:0] candidate;
  logic [5:0]         ahead;
  logic [2:0]         remaining;
  logic               insert;

  assign candidate = {total, block_mode, block_line, block_slot};
  assign insert = block_valid && block_last;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic [COST_W+1:0] margin;
      margin = (COST_W+2)'(prior) + (COST_W+2)'(block_cost) - (COST_W+2)'(entry[i][ENTRY_W-1 -: COST_W]);
      ahead[i] = margin[COST_W+1];
    end
    for (int i = 0; i < 6; i++) begin
      if (remaining != 0) begin
        entry_next[i] = (i == 5) ? EMPTY : entry[i+1];
      end else if (insert && ahead[i]) begin
        entry_next[i] = (i == 0 || !ahead[i-1]) ? candidate : entry[i-1];
      end else begin
        entry_next[i] = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        entry[i] <= EMPTY;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        entry[i] <= entry_next[i];
      end
    end
  end

  // RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      rank_valid <= 1'b0;
      rank_first <= 1'b0;
    end else begin
      if (insert && block_cu_last) begin
        remaining <= 3'd6;
      end else if (remaining != 0) begin
        remaining <= remaining - 3'd1;
      end
      rank_valid <= (insert && block_cu_last) || remaining > 3'd1;
      rank_first <= insert && block_cu_last;
    end
  end

  assign {rank_cost, rank_mode, rank_line, rank_slot} = entry[0];

endmodule
