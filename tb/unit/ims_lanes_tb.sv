// Unit testbench of ims_lanes: replays generated issues and reference views, checks every block cost and rank entry.
module ims_lanes_tb;
  import ims_pkg::*;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_CUS = 4096;
  localparam int MAX_BLOCKS = 1 << 19;
  localparam int MAX_LATENCY = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                issue_valid;
  logic                issue_cand_first;
  logic                issue_cand_last;
  logic                issue_cu_last;
  logic [SLOT_W-1:0]   issue_slot;
  logic [MODE_W-1:0]   issue_mode;
  logic [LINE_W-1:0]   issue_line;
  logic [1:0]          issue_size;
  logic [3:0]          issue_bx;
  logic [3:0]          issue_by;
  logic [127:0]        issue_orig;
  logic [129*8-1:0]    ref_top0;
  logic [129*8-1:0]    ref_left0;
  logic [66*8-1:0]     ref_top1;
  logic [66*8-1:0]     ref_left1;
  logic [68*8-1:0]     ref_top2;
  logic [68*8-1:0]     ref_left2;
  logic [3*8-1:0]      ref_dc;
  logic                rank_valid;
  logic                rank_first;
  logic [COST_W-1:0]   rank_cost;
  logic [MODE_W-1:0]   rank_mode;
  logic [LINE_W-1:0]   rank_line;
  logic [SLOT_W-1:0]   rank_slot;

  ims_lanes dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [175:0]  stim [MAX_CYCLES];
  logic [1031:0] view [MAX_CUS * 7];
  logic [15:0]   expected_cost [MAX_BLOCKS];
  logic [35:0]   expected_rank [MAX_CUS * 6];
  logic [31:0]   meta [5];

  int cycles;
  int cu_count;
  int block_count;
  int rank_count;
  string dir;

  function automatic void load(string name, output int ok);
    int handle;
    handle = $fopen({dir, "/", name}, "r");
    ok = handle != 0;
    if (ok) begin
      $fclose(handle);
    end
  endfunction

  initial begin
    int ok;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "ims_lanes_tb: +dir=<vector folder> missing");
    end
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    foreach (stim[i]) begin
      stim[i] = '0;
    end
    foreach (expected_cost[i]) begin
      expected_cost[i] = 'x;
    end
    foreach (expected_rank[i]) begin
      expected_rank[i] = 'x;
    end
    load("lanes_meta.hex", ok);
    if (!ok) $fatal(1, "ims_lanes_tb: cannot open %s/lanes_meta.hex", dir);
    load("lanes_stim.hex", ok);
    if (!ok) $fatal(1, "ims_lanes_tb: cannot open %s/lanes_stim.hex", dir);
    load("lanes_view.hex", ok);
    if (!ok) $fatal(1, "ims_lanes_tb: cannot open %s/lanes_view.hex", dir);
    load("lanes_cost.hex", ok);
    if (!ok) $fatal(1, "ims_lanes_tb: cannot open %s/lanes_cost.hex", dir);
    load("lanes_rank.hex", ok);
    if (!ok) $fatal(1, "ims_lanes_tb: cannot open %s/lanes_rank.hex", dir);
    $readmemh({dir, "/lanes_meta.hex"}, meta);
    cycles = meta[0];
    cu_count = meta[1];
    block_count = meta[2];
    rank_count = meta[3];
    if (meta[4] != LANES) begin
      $fatal(1, "ims_lanes_tb: vectors are for LANES %0d, the design has %0d", meta[4], LANES);
    end
    if (cycles <= 0 || cycles > MAX_CYCLES || cu_count <= 0 || cu_count > MAX_CUS
        || block_count <= 0 || block_count > MAX_BLOCKS || rank_count != 6 * cu_count) begin
      $fatal(1, "ims_lanes_tb: bad counts in lanes_meta.hex");
    end
    $readmemh({dir, "/lanes_stim.hex"}, stim, 0, cycles - 1);
    $readmemh({dir, "/lanes_view.hex"}, view, 0, 7 * cu_count - 1);
    $readmemh({dir, "/lanes_cost.hex"}, expected_cost, 0, block_count - 1);
    $readmemh({dir, "/lanes_rank.hex"}, expected_rank, 0, rank_count - 1);
  end

  // STIMULUS
  // The view serves the issue REF_LAG cycles back and holds random samples in
  // every other cycle, so a read at any other offset shows up as a miss.
  int cycle;
  int history [REF_LAG + 1];
  int issue_total;

  task automatic drive_view(input int cu);
    if (cu < 0) begin
      ref_top0 = {33{$urandom()}};
      ref_left0 = {33{$urandom()}};
      ref_top1 = {17{$urandom()}};
      ref_left1 = {17{$urandom()}};
      ref_top2 = {17{$urandom()}};
      ref_left2 = {17{$urandom()}};
      ref_dc = 24'($urandom());
    end else begin
      ref_top0 = view[7*cu][129*8-1:0];
      ref_left0 = view[7*cu+1][129*8-1:0];
      ref_top1 = view[7*cu+2][66*8-1:0];
      ref_left1 = view[7*cu+3][66*8-1:0];
      ref_top2 = view[7*cu+4][68*8-1:0];
      ref_left2 = view[7*cu+5][68*8-1:0];
      ref_dc = view[7*cu+6][23:0];
    end
  endtask

  initial begin
    logic [175:0] word;
    issue_valid = 1'b0;
    issue_cand_first = 1'b0;
    issue_cand_last = 1'b0;
    issue_cu_last = 1'b0;
    issue_slot = '0;
    issue_mode = '0;
    issue_line = '0;
    issue_size = '0;
    issue_bx = '0;
    issue_by = '0;
    issue_orig = '0;
    drive_view(-1);
    foreach (history[i]) begin
      history[i] = -1;
    end
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      word = stim[cycle];
      issue_valid = word[153];
      issue_cand_first = word[152];
      issue_cand_last = word[151];
      issue_cu_last = word[150];
      issue_slot = word[149:147];
      issue_mode = word[146:140];
      issue_line = word[139:138];
      issue_size = word[137:136];
      issue_bx = word[135:132];
      issue_by = word[131:128];
      issue_orig = word[127:0];
      for (int i = REF_LAG; i > 0; i--) begin
        history[i] = history[i-1];
      end
      history[0] = word[153] ? int'(word[175:154]) : -1;
      drive_view(history[REF_LAG]);
      if (word[153]) begin
        issue_total++;
      end
      @(posedge clk);
    end
    #1 issue_valid = 1'b0;
    drive_view(-1);
    repeat (30) @(posedge clk);
    finish_run();
  end

  // CHECKS
  int cost_index;
  int rank_index;
  int errors;
  int run_length;
  int worst_latency;
  int tick;
  int last_issue_tick [$];

  // Signals are sampled at the edge that ends their cycle.
  always @(posedge clk) begin
    tick++;
    if (rst_n && issue_valid && issue_cu_last) begin
      last_issue_tick.push_back(tick);
    end
    if (rst_n && dut.u_best6.block_valid) begin
      if (cost_index >= block_count) begin
        errors++;
        $display("MISS block %0d: more block costs than issues", cost_index);
      end else if (32'(dut.u_best6.block_cost) != 32'(expected_cost[cost_index])) begin
        errors++;
        if (errors < 20) begin
          $display("MISS block %0d: cost %0d, expected %0d", cost_index,
                   dut.u_best6.block_cost, expected_cost[cost_index]);
        end
      end
      cost_index++;
    end
    if (rst_n && rank_valid) begin
      run_length++;
      if (rank_first != (run_length == 1)) begin
        errors++;
        $display("MISS rank %0d: rank_first %0b in entry %0d of a return", rank_index, rank_first, run_length);
      end
      if (run_length == 1) begin
        int latency;
        if (last_issue_tick.size() == 0) begin
          errors++;
          $display("MISS rank %0d: return without a CU", rank_index);
        end else begin
          latency = tick - last_issue_tick.pop_front();
          if (latency > worst_latency) worst_latency = latency;
          if (latency > MAX_LATENCY) begin
            errors++;
            $display("MISS rank %0d: %0d cycles from the last issue", rank_index, latency);
          end
        end
      end
      if (rank_index >= rank_count) begin
        errors++;
        $display("MISS rank %0d: more entries than expected", rank_index);
      end else if ({rank_slot, rank_line, rank_mode, rank_cost} != expected_rank[rank_index][32:0]) begin
        errors++;
        if (errors < 40) begin
          $display("MISS rank %0d: cost %0d mode %0d line %0d slot %0d, expected cost %0d mode %0d line %0d slot %0d",
                   rank_index, rank_cost, rank_mode, rank_line, rank_slot,
                   expected_rank[rank_index][20:0], expected_rank[rank_index][27:21],
                   expected_rank[rank_index][29:28], expected_rank[rank_index][32:30]);
        end
      end
      rank_index++;
    end else begin
      if (run_length != 0 && run_length != 6) begin
        errors++;
        $display("MISS rank %0d: return of %0d entries", rank_index, run_length);
      end
      run_length = 0;
    end
  end

  task automatic finish_run();
    if (cost_index != block_count) begin
      errors++;
      $display("MISS %0d block costs seen, %0d expected", cost_index, block_count);
    end
    if (rank_index != rank_count) begin
      errors++;
      $display("MISS %0d rank entries seen, %0d expected", rank_index, rank_count);
    end
    $display("ims_lanes_tb: LANES %0d, %0d cycles, %0d issues, %0d CUs, %0d block costs, %0d rank entries, worst latency %0d",
             LANES, cycles, issue_total, cu_count, cost_index, rank_index, worst_latency);
    if (errors != 0) begin
      $fatal(1, "ims_lanes_tb: FAIL, %0d misses", errors);
    end
    $display("ims_lanes_tb: PASS");
    $finish;
  endtask

endmodule
