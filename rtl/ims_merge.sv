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

  localparam int KEY_W = COST_W + SLOT_W;

  // The key is the cost and the local slot. The global slot 4j + p breaks a tie between
  // partitions, so the lower partition goes first at an equal key.
  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [MODE_W-1:0] mode;
    logic [LINE_W-1:0] line;
  } entry_t;

  function automatic logic key_less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    logic [KEY_W-1:0] less;
    logic [KEY_W-1:0] equal;
    less = ~x & y;
    equal = ~(x ^ y);
    // balanced tree, so that area-driven mapping does not leave a ripple chain
    for (int width = 1; width < KEY_W; width *= 2) begin
      for (int i = 0; i + width < KEY_W; i += 2 * width) begin
        less[i] = less[i+width] | (equal[i+width] & less[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return less[0];
  endfunction

  // True when the entry of the lower partition goes first
  function automatic logic goes_first(input logic [KEY_W-1:0] lower, input logic [KEY_W-1:0] upper);
    return !key_less(upper, lower);
  endfunction

  entry_t incoming [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      incoming[p].key = {rank_cost[p*COST_W +: COST_W], rank_slot[p*SLOT_W +: SLOT_W]};
      incoming[p].mode = rank_mode[p*MODE_W +: MODE_W];
      incoming[p].line = rank_line[p*LINE_W +: LINE_W];
    end
  end

  // BEST OF FOUR
  // On the MPM loop, so taken straight from the first entries
  logic [3:0]        first_order [4];    // [p][q] for p < q: p goes before q
  logic [3:0]        first_pick;
  logic [MODE_W-1:0] first_mode;

  always_comb begin
    for (int p = 0; p < 4; p++) first_order[p] = '0;
    for (int p = 0; p < 4; p++)
      for (int q = p + 1; q < 4; q++) first_order[p][q] = goes_first(incoming[p].key, incoming[q].key);
    for (int p = 0; p < 4; p++) begin
      first_pick[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q < p) first_pick[p] &= !first_order[q][p];
        if (q > p) first_pick[p] &= first_order[p][q];
      end
    end
    first_mode = '0;
    for (int p = 0; p < 4; p++) if (first_pick[p]) first_mode = first_mode | incoming[p].mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) best_valid <= 1'b0;
    else best_valid <= rank_valid[0] && rank_first[0];
    best_mode <= first_mode;
  end

  // LIST CONTROL
  // rank_index is the rank of the next input entry, 6 while no list is open.
  // Pick r is made in the cycle after entry r of every partition arrives.
  logic       list_open;
  logic [2:0] rank_index;
  logic       picking;
  logic [2:0] pick_rank;

  assign list_open = rank_first[0] || rank_index != 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_index <= 3'd6;
      picking <= 1'b0;
    end else begin
      if (rank_valid[0] && list_open) rank_index <= rank_first[0] ? 3'd1 : rank_index + 3'd1;
      picking <= rank_valid[0] && list_open;
    end
    pick_rank <= rank_first[0] ? 3'd0 : rank_index;
  end

  // QUEUES
  // Each entry waits in its partition's queue until it is picked, and the heads are flops.
  // Three places are enough: a fourth waiting entry would come after three of its own
  // partition with at most three picks left, so it is dropped.
  localparam int QUEUE_DEPTH = 3;

  entry_t     queue [4][QUEUE_DEPTH];
  logic [1:0] queue_count [4];
  logic [3:0] has_second;           // queue_count above 1, a copy of its own for the successor mux
  entry_t     head [4];
  entry_t     successor [4];
  logic [3:0] pick;
  entry_t     queue_next [4][QUEUE_DEPTH];
  logic [1:0] count_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head[p] = queue[p][0];
      successor[p] = has_second[p] ? queue[p][1] : incoming[p];
    end

    // Both outcomes of the pick are formed first, so that the pick only drives the last mux
    for (int p = 0; p < 4; p++) begin
      entry_t     kept [QUEUE_DEPTH];
      entry_t     shifted [QUEUE_DEPTH];
      logic [1:0] kept_count;
      logic [1:0] shifted_count;

      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        kept[i] = (rank_valid[p] && queue_count[p] == 2'(i)) ? incoming[p] : queue[p][i];
        if (i == QUEUE_DEPTH - 1) shifted[i] = incoming[p];
        else shifted[i] = (rank_valid[p] && queue_count[p] == 2'(i + 1)) ? incoming[p] : queue[p][i+1];
      end
      kept_count = queue_count[p] + 2'((rank_valid[p] && queue_count[p] != 2'(QUEUE_DEPTH)) ? 1 : 0);
      shifted_count = queue_count[p] - 2'((rank_valid[p]) ? 0 : 1);

      if (rank_first[p]) begin
        queue_next[p] = queue[p];
        queue_next[p][0] = incoming[p];
        count_next[p] = 2'(rank_valid[p] ? 1 : 0);
      end else if (picking && pick[p]) begin
        queue_next[p] = shifted;
        count_next[p] = shifted_count;
      end else begin
        queue_next[p] = kept;
        count_next[p] = kept_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) queue_count[p] <= '0;
      has_second <= '0;
    end else begin
      queue_count <= count_next;
      for (int p = 0; p < 4; p++) has_second[p] <= count_next[p] > 2'd1;
    end
  end

  // ORDER OF THE HEADS
  // The comparisons of the heads are kept in flops, so a pick is a few gates. In each pick
  // cycle every head is also compared with every other partition's successor, and the pairs
  // of the picked partition take those results. This keeps the comparators out of the loop
  // from one pick to the next.
  logic [3:0] order [4];            // [p][q] for p < q: head p goes before head q
  logic [3:0] order_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q < p) pick[p] &= !order[q][p];
        if (q > p) pick[p] &= order[p][q];
      end
    end

    order_next = order;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (pick[p]) order_next[p][q] = goes_first(successor[p].key, head[q].key);
        if (pick[q]) order_next[p][q] = goes_first(head[p].key, successor[q].key);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_first[0]) order <= first_order;
    else if (picking) order <= order_next;
  end

  // PICKED ENTRY
  entry_t            picked;
  logic              picked_valid;
  logic [2:0]        picked_rank;
  logic [COST_W-1:0] picked_cost;
  logic [MODE_W-1:0] picked_mode;
  logic [LINE_W-1:0] picked_line;

  always_comb begin
    picked = '0;
    for (int p = 0; p < 4; p++) if (pick[p]) picked = picked | head[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) picked_valid <= 1'b0;
    else picked_valid <= picking;
    picked_rank <= pick_rank;
    picked_cost <= picked.key[KEY_W-1 -: COST_W];
    picked_mode <= picked.mode;
    picked_line <= picked.line;
  end

  // MERGED LIST
  // far_cost is where a difference saturates. Comparing against it leaves only a 7-bit
  // subtraction, where a full-width one would not fit the cycle.
  logic [COST_W:0]   far_cost;
  logic              saturate;
  logic [DIFF_W-1:0] diff;

  assign saturate = !key_less(KEY_W'(picked_cost), KEY_W'(far_cost));
  assign diff = saturate ? '1 : picked_cost[DIFF_W-1:0] - cost0[DIFF_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) list_valid_o <= 1'b0;
    else list_valid_o <= picked_valid && picked_rank == 3'd5;

    if (picked_valid) begin
      for (int r = 0; r < 6; r++)
        if (picked_rank == 3'(r)) pairs[9*r +: 9] <= {picked_line, picked_mode};
      for (int r = 1; r < 6; r++)
        if (picked_rank == 3'(r)) diffs[DIFF_W*(r-1) +: DIFF_W] <= diff;
      if (picked_rank == 3'd0) begin
        cost0 <= picked_cost;
        far_cost <= {1'b0, picked_cost} + (COST_W + 1)'(2**DIFF_W);
      end
    end
  end

endmodule
