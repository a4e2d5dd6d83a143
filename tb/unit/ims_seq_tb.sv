// Unit testbench of ims_seq: the issue stream of each CU and the cycle in which each CU starts.
`timescale 1ns/1ps

module ims_seq_tb;
  import ims_pkg::*;

  localparam int CUS = 600;
  localparam int RUN_LIMIT = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT
  logic [1:0]          part_id;
  logic                next_valid = 1'b0;
  logic                next_ready = 1'b0;
  logic [2:0]          next_x = '0;
  logic [2:0]          next_y = '0;
  logic [1:0]          next_size = '0;
  logic                next_bank = 1'b0;
  logic                next_far = 1'b0;
  logic                cu_start;
  logic                mpm_valid = 1'b0;
  logic [4*MODE_W-1:0] mpm_modes = '0;
  logic                orig_read;
  logic                orig_bank;
  logic [7:0]          orig_addr;
  logic [127:0]        orig_rdata = '0;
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
  logic                stat_far_wait;

  ims_seq dut (.*);

  // CU RECORDS
  typedef struct {
    int               x, y, size, bank;
    bit               far;
    logic [MODE_W-1:0] mpm [4];
    int               pending_at;      // first cycle with next_valid
    int               ready_at;        // first cycle with next_ready
  } cu_t;

  cu_t cus [CUS];

  function automatic logic [127:0] block_word(int bank, logic [7:0] address);
    return {16{bank[0], 7'(address)}} ^ {8{address, 8'h5a}};
  endfunction

  function automatic logic [7:0] first_address(cu_t c);
    return {4'(2 * c.y), 4'(2 * c.x)};
  endfunction

  function automatic void draw_cus();
    for (int n = 0; n < CUS; n++) begin
      int span;
      cus[n].size = $urandom_range(0, 99) < 2 ? 3 : $urandom_range(0, 99) < 8 ? 2 : $urandom_range(0, 99) < 30 ? 1 : 0;
      span = 1 << cus[n].size;
      do begin
        cus[n].x = span * $urandom_range(0, 8 / span - 1);
        cus[n].y = span * $urandom_range(0, 8 / span - 1);
        cus[n].bank = $urandom_range(0, 1);
      end while (n > 0 && cus[n].x == cus[n - 1].x && cus[n].y == cus[n - 1].y && cus[n].bank == cus[n - 1].bank);
      cus[n].far = cus[n].size != 3 && $urandom_range(0, 3) != 0;
      foreach (cus[n].mpm[e]) cus[n].mpm[e] = 7'($urandom_range(1, 66));
    end
  endfunction

  // Mode and line of local slot j for CU c
  function automatic void slot_mode(int j, cu_t c, output int mode, output int line);
    int global_slot = 4 * j + int'(part_id);
    int k = global_slot - FIXED_SLOTS;
    if (global_slot < FIXED_SLOTS) begin
      mode = int'(fixed_mode(global_slot));
      line = 0;
    end else if (c.far) begin
      mode = int'(c.mpm[k % FAR_MPMS]);
      line = k < FAR_MPMS ? 1 : 2;
    end else begin
      mode = int'(spare_mode(k));
      line = 0;
    end
  endfunction

  // VERDICT
  int cycle;
  int errors;

  function automatic void miss(string text);
    errors++;
    if (errors <= 10) $display("MISS cycle %0d: %s", cycle, text);
  endfunction

  // REFERENCE STORE AND MPM LISTS
  // The next CU shows up 1 to 40 cycles after the last start, and its lines are complete
  // 0 to 60 cycles after that. Lists follow their descriptors by 0 to 90 cycles.
  int pending = -1;                          // CU behind next_valid
  int described;                             // CUs shown so far
  int list_next;                             // next CU to get its list
  int list_due = 0;
  int show_at = 0;
  logic [7:0] read_address;
  logic       read_bank;
  logic       read_pending = 1'b0;

  task automatic drive();
    begin
      if (pending < 0 && described < CUS && cycle >= show_at) begin
        pending = described++;
        cus[pending].pending_at = cycle + 1;
        cus[pending].ready_at = cycle + 1 + ($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 60));
        next_valid <= 1'b1;
        next_x <= 3'(cus[pending].x);
        next_y <= 3'(cus[pending].y);
        next_size <= 2'(cus[pending].size);
        next_bank <= cus[pending].bank[0];
        next_far <= cus[pending].far;
        if (list_due < cycle + 1) list_due = cycle + 1;
        if (pending == list_next) list_due = list_due + $urandom_range(0, 90);
      end
      if (pending < 0) next_valid <= 1'b0;
      next_ready <= pending >= 0 && cycle + 1 >= cus[pending].ready_at;

      mpm_valid <= 1'b0;
      if (list_next < described && cycle + 1 >= list_due) begin
        mpm_valid <= 1'b1;
        mpm_modes <= {cus[list_next].mpm[3], cus[list_next].mpm[2], cus[list_next].mpm[1], cus[list_next].mpm[0]};
        list_next++;
        if (list_next < described) list_due = cycle + 2 + $urandom_range(0, 90);
      end

      read_pending <= orig_read;
      read_address <= orig_addr;
      read_bank <= orig_bank;
    end
  endtask

  assign orig_rdata = read_pending ? block_word(read_bank, read_address) : 'x;

  // MONITOR
  // Signals are sampled at the edge that ends their cycle.
  typedef struct {
    int slot, bx, by, mode, line;
    bit first, last, cu_last;
  } issue_t;

  issue_t expected [$];
  int     current = -1;
  int     started;
  int     last_issue_at;
  int     end_at = -1;                      // last cycle of the current CU's last span
  int     read_at = -1;                      // first read of the pending CU's first block
  int     start_checks;
  int     early_reads, idle_reads, ready_waits;

  function automatic void plan_issues(cu_t c);
    int blocks = 2 << c.size;
    expected.delete();
    for (int group = 0; group < 2; group++) begin
      for (int by = 0; by < blocks; by++) begin
        for (int bx = 0; bx < blocks; bx++) begin
          for (int j = (group == 0 ? 0 : PART_FIXED); j < (group == 0 ? PART_FIXED : PART_SLOTS); j++) begin
            issue_t entry;
            entry.slot = j;
            entry.bx = bx;
            entry.by = by;
            slot_mode(j, c, entry.mode, entry.line);
            entry.first = bx == 0 && by == 0;
            entry.last = bx == blocks - 1 && by == blocks - 1;
            entry.cu_last = entry.last && j == PART_SLOTS - 1;
            expected.push_back(entry);
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin : monitor
    cycle++;
    if (rst_n) begin
      if (issue_valid) begin
        if (expected.size() == 0) begin
          miss("issue without a CU");
        end else begin
          issue_t want;
          cu_t c;
          logic [7:0] address;
          want = expected.pop_front();
          c = cus[current];
          address = {4'(2 * c.y + want.by), 4'(2 * c.x + want.bx)};
          if (int'(issue_slot) != want.slot || int'(issue_mode) != want.mode || int'(issue_line) != want.line
              || int'(issue_bx) != want.bx || int'(issue_by) != want.by || int'(issue_size) != c.size
              || issue_cand_first != want.first || issue_cand_last != want.last || issue_cu_last != want.cu_last)
            miss($sformatf("CU %0d: issue slot %0d mode %0d line %0d block (%0d,%0d) flags %b%b%b, expected slot %0d mode %0d line %0d block (%0d,%0d) flags %b%b%b",
                           current, issue_slot, issue_mode, issue_line, issue_bx, issue_by,
                           issue_cand_first, issue_cand_last, issue_cu_last, want.slot, want.mode, want.line,
                           want.bx, want.by, want.first, want.last, want.cu_last));
          if (issue_orig !== block_word(c.bank, address))
            miss($sformatf("CU %0d: original block (%0d,%0d) slot %0d: %h, expected %h", current, want.bx, want.by, want.slot, issue_orig[15:0], block_word(c.bank, address) & 16'hffff));
          if (want.first && want.slot == 0 && cycle != started + 1)
            miss($sformatf("CU %0d: first issue %0d cycles after its start", current, cycle - started));
          if (!(want.first && (want.slot == 0 || want.slot == PART_FIXED)) && cycle != last_issue_at + ISSUE_CYCLES)
            miss($sformatf("CU %0d: issue %0d cycles after the one before inside a group", current, cycle - last_issue_at));
          last_issue_at = cycle;
          if (want.cu_last) end_at = cycle + ISSUE_CYCLES - 1;
        end
      end

      if (orig_read && pending >= 0 && read_at < 0 && orig_bank == cus[pending].bank[0]
          && orig_addr == first_address(cus[pending]) && expected.size() == 0) begin
        read_at = cycle;
      end

      if (cu_start) begin
        int due;
        if (pending < 0) begin
          miss("cu_start without a next CU");
        end else begin
          cu_t c;
          c = cus[pending];
          if (read_at < 0) miss($sformatf("CU %0d started before its first block was read", pending));
          // the first block is read two cycles before the last span ends, or once the sequencer is idle
          if (end_at >= 0 && c.pending_at <= end_at - 1) begin
            if (read_at != end_at - 1) miss($sformatf("CU %0d: first block read in cycle %0d, the last span of the CU before ends in %0d", pending, read_at, end_at));
            early_reads++;
          end else begin
            due = end_at >= 0 && end_at + 1 > c.pending_at ? end_at + 1 : c.pending_at;
            if (read_at != due) miss($sformatf("CU %0d: first block read in cycle %0d, expected %0d", pending, read_at, due));
            idle_reads++;
          end
          // the CU starts in the first cycle that has its lines, its first block and the CU before done
          due = c.ready_at;
          if (read_at + 1 > due) due = read_at + 1;
          if (end_at > due) due = end_at;
          if (c.ready_at > end_at && c.ready_at > read_at + 1) ready_waits++;
          if (cycle != due) miss($sformatf("CU %0d started in cycle %0d, expected %0d (lines %0d, first block %0d, CU before ends %0d)",
                                           pending, cycle, due, c.ready_at, read_at, end_at));
          start_checks++;
          if (expected.size() != 0) miss($sformatf("CU %0d started with %0d issues of CU %0d left", pending, expected.size(), current));
          current = pending;
          plan_issues(c);
          started = cycle;
          pending = -1;
          read_at = -1;
          end_at = -1;
          show_at = cycle + $urandom_range(1, 40);
        end
      end

      drive();
    end
  end

  // DIRECTOR
  initial begin
    int seed = 1;
    int part = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($urandom(seed));
    part_id = 2'(part);
    draw_cus();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (!(described == CUS && pending < 0 && expected.size() == 0 && list_next == CUS)) begin
      if (cycle > RUN_LIMIT) begin
        miss($sformatf("%0d of %0d CUs started", start_checks, CUS));
        break;
      end
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    $display("ims_seq_tb: partition %0d, seed %0d, %0d CUs in %0d cycles, starts checked %0d (first block read early %0d, when idle %0d; %0d waited for their lines)",
             part, seed, start_checks, cycle, start_checks, early_reads, idle_reads, ready_waits);
    if (errors != 0) $fatal(1, "ims_seq_tb: FAIL, %0d misses", errors);
    $display("ims_seq_tb: PASS");
    $finish;
  end

endmodule
