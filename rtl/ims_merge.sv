// Merge of the four partitions' rank lists into the six best of the CU.
module ims_merge
  import ims_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            rank_valid,
  input  logic [3:0]            rank_first,
  input  logic [4*COST_W-1:0]   rank_cost,
  input  logic [4*MODE_W-1:0]   rank_mode,
  input  logic [4*LINE_W-1:0]   rank_line,
  input  logic [4*SLOT_W-1:0]   rank_slot,
  output logic                  best_valid,
  output logic [MODE_W-1:0]     best_mode,
  output logic                  list_valid_o,
  output logic [53:0]           pairs,
  output logic [COST_W-1:0]     cost0,
  output logic [34:0]           diffs
);

  // Entry j of the merged list is taken in the cycle that brings entry j of every partition.
  // An entry that is not taken at once waits in its partition's queue. Three places are enough:
  // a fourth waiting entry would come after three of its own partition, with at most two picks
  // left, so it is dropped.
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic [SLOT_W-1:0] slot;
    logic [MODE_W-1:0] mode;
    logic [LINE_W-1:0] line;
  } entry_t;

  // QUEUE HEADS
  entry_t     incoming [4];
  entry_t     queue [4][QUEUE_DEPTH];
  logic [1:0] queue_count [4];
  logic [3:0] queue_empty;
  entry_t     head [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      incoming[p].cost = rank_cost[p*COST_W +: COST_W];
      incoming[p].slot = rank_slot[p*SLOT_W +: SLOT_W];
      incoming[p].mode = rank_mode[p*MODE_W +: MODE_W];
      incoming[p].line = rank_line[p*LINE_W +: LINE_W];
      queue_empty[p] = rank_first[p] || queue_count[p] == '0;
      head[p] = queue_empty[p] ? incoming[p] : queue[p][0];
    end
  end

  // PICK
  // Partitions have distinct global slots, so at equal cost and local slot the lower partition wins
  logic [3:0] ahead [4];
  logic [3:0] pick;
  logic       step;

  always_comb begin
    for (int p = 0; p < 4; p++) ahead[p] = '1;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        ahead[p][q] = {head[p].cost, head[p].slot} <= {head[q].cost, head[q].slot};
        ahead[q][p] = !ahead[p][q];
      end
    end
    for (int p = 0; p < 4; p++) pick[p] = &ahead[p];
  end

  assign step = rank_valid[0];

  entry_t picked;

  always_comb begin
    picked = '0;
    for (int p = 0; p < 4; p++) if (pick[p]) picked = picked | head[p];
  end

  // QUEUES
  entry_t     queue_next [4][QUEUE_DEPTH];
  logic [1:0] count_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_next[p] = queue[p];
      count_next[p] = queue_empty[p] ? 2'd0 : queue_count[p];

      if (step && pick[p] && !queue_empty[p]) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) queue_next[p][i] = queue[p][i+1];
        count_next[p] = count_next[p] - 2'd1;
      end

      if (rank_valid[p] && !(step && pick[p] && queue_empty[p]) && count_next[p] != 2'(QUEUE_DEPTH)) begin
        queue_next[p][count_next[p]] = incoming[p];
        count_next[p] = count_next[p] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) queue_count[p] <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  // PICKED ENTRY
  // rank_index is the rank of the next pick, 6 while no list is open
  logic              picked_valid;
  logic [2:0]        picked_rank;
  logic [2:0]        rank_index;
  logic              list_open;
  logic [COST_W-1:0] picked_cost;
  logic [LINE_W-1:0] picked_line;

  assign list_open = rank_first[0] || rank_index != 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      best_valid <= 1'b0;
      rank_index <= 3'd6;
    end else begin
      picked_valid <= step && list_open;
      best_valid <= step && rank_first[0];
      if (step && list_open) rank_index <= rank_first[0] ? 3'd1 : rank_index + 3'd1;
    end
    picked_rank <= rank_first[0] ? 3'd0 : rank_index;
    picked_cost <= picked.cost;
    best_mode <= picked.mode;
    picked_line <= picked.line;
  end

  // MERGED LIST
  logic [COST_W-1:0] distance;
  logic [DIFF_W-1:0] diff;

  assign distance = picked_cost - cost0;
  assign diff = (distance > COST_W'(2**DIFF_W - 1)) ? '1 : distance[DIFF_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) list_valid_o <= 1'b0;
    else list_valid_o <= picked_valid && picked_rank == 3'd5;

    if (picked_valid) begin
      for (int r = 0; r < 6; r++)
        if (picked_rank == 3'(r)) pairs[9*r +: 9] <= {picked_line, best_mode};
      for (int r = 1; r < 6; r++)
        if (picked_rank == 3'(r)) diffs[DIFF_W*(r-1) +: DIFF_W] <= diff;
      if (picked_rank == 3'd0) cost0 <= picked_cost;
    end
  end

endmodule
