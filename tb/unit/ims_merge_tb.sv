// Unit testbench of ims_merge against a brute-force sort of random rank lists with many ties.
`timescale 1ns / 1ps

module ims_merge_tb;
  import ims_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [3:0]            rank_valid;
  logic [3:0]            rank_first;
  logic [4*COST_W-1:0]   rank_cost;
  logic [4*MODE_W-1:0]   rank_mode;
  logic [4*LINE_W-1:0]   rank_line;
  logic [4*SLOT_W-1:0]   rank_slot;
  logic                  best_valid;
  logic [MODE_W-1:0]     best_mode;
  logic                  list_valid_o;
  logic [53:0]           pairs;
  logic [COST_W-1:0]     cost0;
  logic [34:0]           diffs;

  ims_merge dut (.*);

  always #0.4735 clk = ~clk;

  localparam int CU_COUNT = 4000;
  localparam int MAX_LATENCY = 16;

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // CU LISTS
  typedef struct {
    int cost;
    int slot;
    int mode;
    int line;
    int part;
  } entry_t;

  typedef struct {
    logic [MODE_W-1:0] best;
    logic [53:0]       pairs;
    logic [COST_W-1:0] cost0;
    logic [34:0]       diffs;
    int                start;
  } expect_t;

  entry_t  lists [4][6];
  expect_t best_queue[$];
  expect_t list_queue[$];
  int      edge_count = 0;
  int      errors = 0;
  int      cus_sent = 0;
  int      lists_checked = 0;
  int      bests_checked = 0;
  int      latency_low = 1000;
  int      latency_high = 0;
  int      from_one = 0;
  int      saturated = 0;
  int      at_limit = 0;
  int      past_limit = 0;
  bit      checking = 1'b1;

  function automatic bit earlier(entry_t a, entry_t b);
    if (a.cost != b.cost) return a.cost < b.cost;
    return 4 * a.slot + a.part < 4 * b.slot + b.part;
  endfunction

  function automatic int draw_cost(int style, int part, int favoured);
    case (style)
      0: return $urandom_range(0, 7);
      1: return $urandom_range(0, 300);
      2: return $urandom_range(0, 2 ** COST_W - 1);
      3: return (part == favoured) ? $urandom_range(0, 40) : $urandom_range(41, 200);
      4: return 1000;
      5: return $urandom_range(2 ** COST_W - 200, 2 ** COST_W - 1);
      default: return (part == favoured && $urandom_range(0, 5) == 0) ? 5000 : 5000 + $urandom_range(124, 132);
    endcase
  endfunction

  task automatic make_cu(output expect_t expect_value);
    entry_t all [24];
    int     slots [8];
    int     style;
    int     favoured;
    int     count;
    int     first_part;
    style = $urandom_range(0, 6);
    favoured = $urandom_range(0, 3);

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) slots[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int keep;
        j = $urandom_range(0, i);
        keep = slots[i];
        slots[i] = slots[j];
        slots[j] = keep;
      end
      for (int i = 0; i < 6; i++) begin
        lists[p][i].cost = draw_cost(style, p, favoured);
        lists[p][i].slot = slots[i];
        lists[p][i].mode = $urandom_range(0, 66);
        lists[p][i].line = $urandom_range(0, 2);
        lists[p][i].part = p;
      end
      // each partition returns its own six best first
      for (int i = 0; i < 6; i++)
        for (int j = i + 1; j < 6; j++)
          if (earlier(lists[p][j], lists[p][i])) begin
            entry_t keep;
            keep = lists[p][i];
            lists[p][i] = lists[p][j];
            lists[p][j] = keep;
          end
    end

    // brute force over all 24
    count = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 6; i++) all[count++] = lists[p][i];
    for (int i = 0; i < 6; i++)
      for (int j = i + 1; j < 24; j++)
        if (earlier(all[j], all[i])) begin
          entry_t keep;
          keep = all[i];
          all[i] = all[j];
          all[j] = keep;
        end

    expect_value.best = MODE_W'(all[0].mode);
    expect_value.cost0 = COST_W'(all[0].cost);
    expect_value.pairs = '0;
    expect_value.diffs = '0;
    for (int r = 0; r < 6; r++)
      expect_value.pairs[9*r +: 9] = {LINE_W'(all[r].line), MODE_W'(all[r].mode)};
    for (int r = 1; r < 6; r++) begin
      int gap;
      gap = all[r].cost - all[0].cost;
      if (gap == 127) at_limit++;
      if (gap == 128) past_limit++;
      if (gap > 127) begin
        gap = 127;
        saturated++;
      end
      expect_value.diffs[DIFF_W*(r-1) +: DIFF_W] = DIFF_W'(gap);
    end
    first_part = all[0].part;
    if (all[1].part == first_part && all[2].part == first_part && all[3].part == first_part &&
        all[4].part == first_part && all[5].part == first_part)
      from_one++;
  endtask

  task automatic idle();
    @(negedge clk);
    rank_valid = '0;
    rank_first = '0;
    rank_cost = {4 * COST_W{1'b1}};
    rank_mode = '1;
    rank_line = '1;
    rank_slot = '1;
  endtask

  // reset_at: the list's cycle that asserts rst_n for two cycles, -1 for none.
  // A headless list has no rank_first and must be ignored.
  task automatic send_cu(int reset_at = -1, bit headless = 1'b0);
    expect_t expect_value;
    make_cu(expect_value);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      rank_valid = '1;
      rank_first = (i == 0 && !headless) ? '1 : '0;
      for (int p = 0; p < 4; p++) begin
        rank_cost[p*COST_W +: COST_W] = COST_W'(lists[p][i].cost);
        rank_mode[p*MODE_W +: MODE_W] = MODE_W'(lists[p][i].mode);
        rank_line[p*LINE_W +: LINE_W] = LINE_W'(lists[p][i].line);
        rank_slot[p*SLOT_W +: SLOT_W] = SLOT_W'(lists[p][i].slot);
      end
      if (i == reset_at) rst_n = 1'b0;
      if (reset_at >= 0 && i == reset_at + 2) begin
        if (best_valid || list_valid_o) begin
          errors++;
          $display("BENCH FAIL valid output during reset");
        end
        rst_n = 1'b1;
      end
      if (i == 0 && !headless) begin
        expect_value.start = edge_count;
        best_queue.push_back(expect_value);
        list_queue.push_back(expect_value);
      end
    end
    cus_sent++;
  endtask

  // CHECKER
  // All outputs come from flops, so they are read at the falling edge
  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    if (checking && best_valid) begin
      expect_t due;
      if (best_queue.size() == 0) begin
        errors++;
        $display("BENCH FAIL best_valid without a list");
      end else begin
        due = best_queue.pop_front();
        bests_checked++;
        if (edge_count - due.start != 1) begin
          errors++;
          $display("BENCH FAIL best_valid %0d cycles after rank_first", edge_count - due.start);
        end
        if (best_mode !== due.best) begin
          errors++;
          $display("BENCH FAIL best_mode %0d, expected %0d", best_mode, due.best);
        end
      end
    end
    if (checking && list_valid_o) begin
      expect_t due;
      if (list_queue.size() == 0) begin
        errors++;
        $display("BENCH FAIL list_valid_o without a list");
      end else begin
        int latency;
        due = list_queue.pop_front();
        lists_checked++;
        latency = edge_count - due.start;
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        if (pairs !== due.pairs || cost0 !== due.cost0 || diffs !== due.diffs) begin
          errors++;
          if (errors < 20)
            $display("BENCH FAIL list %0d: pairs %h cost0 %0d diffs %h, expected %h %0d %h", lists_checked,
                     pairs, cost0, diffs, due.pairs, due.cost0, due.diffs);
        end
      end
    end
    if (checking && list_queue.size() != 0 && edge_count - list_queue[0].start > MAX_LATENCY) begin
      errors++;
      $display("BENCH FAIL no list_valid_o within %0d cycles", MAX_LATENCY);
      void'(list_queue.pop_front());
    end
  end

  // STIMULUS
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    idle();
    repeat (4) idle();
    rst_n = 1'b1;

    for (int n = 0; n < CU_COUNT; n++) begin
      // back to back, or a gap of up to twelve cycles
      if ($urandom_range(0, 9) >= 4) repeat ($urandom_range(1, 12)) idle();
      send_cu();
    end
    repeat (MAX_LATENCY + 2) idle();

    // reset in the middle of a list: nothing of it may come out
    checking = 1'b0;
    send_cu(3);
    best_queue.delete();
    list_queue.delete();
    send_cu(-1, 1'b1);
    repeat (MAX_LATENCY + 2) begin
      idle();
      if (list_valid_o || best_valid) begin
        errors++;
        $display("BENCH FAIL output from a list cut by reset");
      end
    end
    checking = 1'b1;
    for (int n = 0; n < 50; n++) send_cu();
    repeat (MAX_LATENCY + 2) idle();

    if (lists_checked != CU_COUNT + 50 || bests_checked != CU_COUNT + 50 || list_queue.size() != 0) begin
      errors++;
      $display("BENCH FAIL %0d of %0d lists checked", lists_checked, CU_COUNT + 50);
    end
    if (from_one == 0 || saturated == 0 || at_limit == 0 || past_limit == 0) begin
      errors++;
      $display("BENCH FAIL the draw missed a case: %0d lists from one partition, %0d saturated, %0d at 127, %0d at 128",
               from_one, saturated, at_limit, past_limit);
    end
    $display("lists %0d, from one partition %0d, saturated differences %0d (%0d of 127, %0d of 128), latency %0d to %0d cycles, errors %0d",
             lists_checked, from_one, saturated, at_limit, past_limit, latency_low, latency_high, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
