// Port testbench of the partition, which must rank one CU stream alike with its inputs on time, late and after resets in mid-stream.
`timescale 1ns/1ps

module ims_part_port_tb;
  import ims_pkg::*;
  import ims_part_tb_pkg::*;

  localparam int RUN_LIMIT = 400000;          // clk cycles a run
  localparam int DESC_GAP = 6;                // cycles without a descriptor after one
  localparam int LIST_LAG = 4;                // cycles from a sent MPM list to the end of its wait
  localparam int BEST_LAG = 12;               // cycles from a CU's last issue to its best entry, at most
  localparam int DESC_LEAD = 48;              // cycles a descriptor comes before its CU can start
  localparam int WORD_LEAD = 16;              // cycles the last reference word or MPM list comes before it

  // CLOCK AND RESET
  real  period_ns = 0.9469;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // DUT
  logic [1:0]                  part_id = '0;
  logic                        fill_valid = 1'b0;
  logic                        fill_ref = 1'b0;
  logic                        fill_bank = 1'b0;
  logic [7:0]                  fill_addr = '0;
  logic [127:0]                fill_data = '0;
  logic                        cu_valid = 1'b0;
  logic                        cu_ready;
  logic [3:0]                  cu_x = '0;
  logic [3:0]                  cu_y = '0;
  logic [1:0]                  cu_size = '0;
  logic                        cu_bank = 1'b0;
  logic                        cu_far = 1'b0;
  logic                        cu_left_avail = 1'b0;
  logic                        cu_above_avail = 1'b0;
  logic [3:0]                  cu_ar_count = '0;
  logic [3:0]                  cu_bl_count = '0;
  logic [6:0]                  cu_ref_count = '0;
  logic                        mpm_valid = 1'b0;
  logic [4*MODE_W-1:0]         mpm_modes = '0;
  logic                        rank_valid;
  logic                        rank_first;
  logic [COST_W-1:0]           rank_cost;
  logic [MODE_W-1:0]           rank_mode;
  logic [LINE_W-1:0]           rank_line;
  logic [SLOT_W-1:0]           rank_slot;
  logic                        stat_far_wait;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  ims_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (part_id),
    .fill_valid     (fill_valid),
    .fill_ref       (fill_ref),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_x           (cu_x),
    .cu_y           (cu_y),
    .cu_size        (cu_size),
    .cu_bank        (cu_bank),
    .cu_far         (cu_far),
    .cu_left_avail  (cu_left_avail),
    .cu_above_avail (cu_above_avail),
    .cu_ar_count    (cu_ar_count),
    .cu_bl_count    (cu_bl_count),
    .cu_ref_count   (cu_ref_count),
    .mpm_valid      (mpm_valid),
    .mpm_modes      (mpm_modes),
    .rank_valid     (rank_valid),
    .rank_first     (rank_first),
    .rank_cost      (rank_cost),
    .rank_mode      (rank_mode),
    .rank_line      (rank_line),
    .rank_slot      (rank_slot),
    .stat_far_wait  (stat_far_wait),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // VERDICT
  int  cycle = 0;
  bit  failed = 1'b0;

  function automatic void bench_fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (clk cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // SLOT TABLE
  // Candidate slots of the specification, with the global slot 4j + p of local slot j
  localparam int CU_SLOTS = 2 * LANES;
  localparam int FAR_COUNT = LANES / 2;
  localparam int FIXED_COUNT = CU_SLOTS - FAR_COUNT;
  localparam int LIST_MPMS = LANES == 16 ? 4 : 2;
  localparam int EMPTY_ENTRIES = 6 - CU_SLOTS / 4 > 0 ? 6 - CU_SLOTS / 4 : 0;

  localparam int TABLE [24] = '{0, 1, 50, 18, 66, 2, 54, 14, 48, 20, 60, 8,
                                45, 23, 57, 11, 52, 16, 41, 27, 63, 5, 37, 31};
  localparam int SPARE [8] = '{34, 42, 26, 58, 10, 46, 22, 62};

  function automatic void expected_slot(input int local_slot, input bit far, input int mpm [4],
                                        output int mode, output int line);
    int global_slot = 4 * local_slot + int'(part_id);
    int k = global_slot - FIXED_COUNT;
    if (global_slot < FIXED_COUNT) begin
      mode = TABLE[global_slot];
      line = 0;
    end else if (far) begin
      mode = mpm[k % LIST_MPMS];
      line = k < LIST_MPMS ? 1 : 2;
    end else begin
      mode = SPARE[k];
      line = 0;
    end
  endfunction

  // SCENARIO
  // Late inputs: MPM lists up to list_delay_max cycles after their descriptor,
  // idle fill-bus cycles, and descriptors held back for up to hold_max cycles.
  int late = 0;
  int list_delay_max = 1;
  int gap_percent = 0;
  int hold_percent = 0;
  int hold_max = 0;

  class quadrant_rec;
    int    cx, cy, q;
    cu_rec cus [$];
    int    ranked;
  endclass

  quadrant_rec quadrants [$];
  int ctus [$];

  function automatic void visit(quadrant_rec record, int x, int y, int size);
    if (size > 8)
      for (int i = 0; i < 4; i++) visit(record, x + (i % 2) * size / 2, y + (i / 2) * size / 2, size / 2);
    if (x + size <= width && y + size <= height) begin
      cu_rec c = new;
      c.cx = record.cx;
      c.cy = record.cy;
      c.x0 = x;
      c.y0 = y;
      c.size = size;
      record.cus.push_back(c);
    end
  endfunction

  function automatic void make_schedule();
    int columns = (width + 127) / 128;
    quadrants.delete();
    foreach (ctus[n]) begin
      for (int q = 0; q < 4; q++) begin
        quadrant_rec record = new;
        record.cx = (ctus[n] % columns) * 128;
        record.cy = (ctus[n] / columns) * 128;
        record.q = q;
        visit(record, record.cx + (q % 2) * 64, record.cy + (q / 2) * 64, 64);
        if (record.cus.size() != 0) begin
          foreach (record.cus[i]) record.cus[i].quadrant = quadrants.size();
          quadrants.push_back(record);
        end
      end
    end
  endfunction

  function automatic int cu_total();
    int total = 0;
    foreach (quadrants[i]) total += quadrants[i].cus.size();
    return total;
  endfunction

  // Far lines and MPM lists are drawn once, so both passes send the same CUs.
  function automatic void draw_cus();
    foreach (quadrants[i]) begin
      foreach (quadrants[i].cus[j]) begin
        cu_rec c = quadrants[i].cus[j];
        c.far = c.y0 != c.cy && c.size != 64 && $urandom_range(0, 3) != 0;
        for (int e = 0; e < 4; e++) c.mpm[e] = 7'($urandom_range(2, 66));
        figures(c);
      end
    end
  endfunction

  // DRIVER STATE
  int           quad_written;
  int           word_next;
  int           quad_dispatch;
  int           cu_next;
  int           dispatched_count;
  int           desc_quiet;
  int           hold;
  logic [7:0]   ref_addr [$];
  logic [127:0] ref_data [$];
  cu_rec        list_queue [$];
  int           list_due [$];
  int           last_list_due;
  int           lists_sent;
  int           lists_sent_at [$];           // lists sent by each of the last LIST_LAG + 1 cycles
  int           far_sent;                    // far-line CUs whose descriptor was sent
  int           far_wait_cycles;

  // RANK STATE
  typedef struct packed {
    logic [COST_W-1:0] cost;
    logic [MODE_W-1:0] mode;
    logic [LINE_W-1:0] line;
    logic [SLOT_W-1:0] slot;
  } entry_t;

  localparam entry_t EMPTY = '{cost: '1, mode: '0, line: '0, slot: '0};

  cu_rec  ranked_cus [$];
  entry_t entries [6];
  int     entry_count;
  int     cus_ranked;

  // Cycles of each CU's inputs and best entry, by CU number
  int     desc_at [$];
  int     word_at [$];
  int     list_at [$];
  int     best_at [$];
  int     spacing [4];                       // best entry to best entry with every input on time, by size code
  int     spacing_checked;
  entry_t reference [$];                     // on-time pass, six entries a CU

  task automatic restart();
    quad_written = 0;
    word_next = 0;
    quad_dispatch = 0;
    cu_next = 0;
    dispatched_count = 0;
    desc_quiet = 0;
    hold = 0;
    ref_addr.delete();
    ref_data.delete();
    list_queue.delete();
    list_due.delete();
    last_list_due = 0;
    lists_sent = 0;
    lists_sent_at.delete();
    far_sent = 0;
    far_wait_cycles = 0;
    ranked_cus.delete();
    desc_at.delete();
    word_at.delete();
    list_at.delete();
    best_at.delete();
    spacing_checked = 0;
    entry_count = 0;
    cus_ranked = 0;
    foreach (quadrants[i]) quadrants[i].ranked = 0;
  endtask

  function automatic bit quad_block(quadrant_rec record, int n, output int x, output int y);
    x = record.cx + (record.q % 2) * 64 + (n % 16) * 4;
    y = record.cy + (record.q / 2) * 64 + (n / 16) * 4;
    return x < width && y < height;
  endfunction

  // Reference words that the top sends, those outside the CU's quadrant, in a shuffled order
  function automatic void queue_references(cu_rec c);
    logic [7:0]   addresses [$];
    logic [127:0] words [$];
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < c.size / 2 + (side ? 0 : 1); index++) begin
        int x, y;
        if (!block_available(c, side[0], index)) continue;
        block_origin(c, side[0], index, x, y);
        if (block_in_quadrant(c, x, y)) continue;
        addresses.push_back({1'b0, side[0], 6'(index)});
        words.push_back(block_word(x, y, c.cy));
      end
    end
    c.ref_count = addresses.size();
    for (int i = addresses.size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      logic [7:0] address = addresses[i];
      logic [127:0] word = words[i];
      addresses[i] = addresses[j];
      words[i] = words[j];
      addresses[j] = address;
      words[j] = word;
    end
    foreach (addresses[i]) begin
      ref_addr.push_back(addresses[i]);
      ref_data.push_back(words[i]);
    end
  endfunction

  // DRIVER
  bit reset_sampled = 1'b0;                  // the last edge sampled rst_n low
  int reset_cycles_checked = 0;

  always @(posedge clk) begin : driver
    bit bus_busy;
    int sent_before;
    cycle++;
    fill_valid <= 1'b0;
    cu_valid <= 1'b0;
    mpm_valid <= 1'b0;

    // Outputs are in their reset state from the first edge that samples rst_n low.
    if (reset_sampled) begin
      if (rank_valid || rank_first || stat_far_wait)
        bench_fail($sformatf("partition in reset: rank_valid %b rank_first %b stat_far_wait %b",
                             rank_valid, rank_first, stat_far_wait));
      reset_cycles_checked++;
    end
    reset_sampled = !rst_n;

    if (rst_n) begin
      // far-line slots wait only for a list that has not been sent
      lists_sent_at.push_back(lists_sent);
      sent_before = lists_sent_at[0];
      if (lists_sent_at.size() > LIST_LAG) void'(lists_sent_at.pop_front());
      if (stat_far_wait) begin
        far_wait_cycles++;
        if (sent_before >= dispatched_count)
          bench_fail("stat_far_wait high with every MPM list sent");
      end

      // fill bus: reference words first, quadrant words in the cycles left
      bus_busy = 1'b0;
      if ($urandom_range(0, 99) < gap_percent) begin
        bus_busy = 1'b1;
      end else if (ref_addr.size() != 0) begin
        fill_valid <= 1'b1;
        fill_ref <= 1'b1;
        fill_addr <= ref_addr.pop_front();
        word_at[dispatched_count - 1] = cycle;
        fill_data <= ref_data.pop_front();
        bus_busy = 1'b1;
      end
      if (!bus_busy && quad_written < quadrants.size() &&
          (quad_written < 2 || quadrants[quad_written - 2].ranked == quadrants[quad_written - 2].cus.size())) begin
        int x, y;
        while (word_next < 256 && !quad_block(quadrants[quad_written], word_next, x, y)) word_next++;
        if (word_next < 256) begin
          fill_valid <= 1'b1;
          fill_ref <= 1'b0;
          fill_bank <= quad_written[0];
          fill_addr <= 8'(word_next);
          fill_data <= block_word(x, y, quadrants[quad_written].cy);
          word_next++;
        end
        if (word_next == 256) begin
          quad_written++;
          word_next = 0;
        end
      end

      // descriptors
      if (desc_quiet > 0) begin
        desc_quiet--;
      end else if (hold > 0) begin
        hold--;
      end else if (cu_ready && ref_addr.size() == 0 && quad_dispatch < quadrants.size() &&
                   quad_dispatch < quad_written) begin
        cu_rec c;
        c = quadrants[quad_dispatch].cus[cu_next];
        c.index = dispatched_count++;
        queue_references(c);
        cu_valid <= 1'b1;
        cu_x <= 4'((c.x0 - c.cx) / 8);
        cu_y <= 4'((c.y0 - c.cy) / 8);
        cu_size <= 2'($clog2(c.size) - 3);
        cu_bank <= quad_dispatch[0];
        cu_far <= c.far;
        cu_left_avail <= c.left;
        cu_above_avail <= c.above;
        cu_ar_count <= 4'(c.ar / 8);
        cu_bl_count <= 4'(c.bl / 8);
        cu_ref_count <= 7'(c.ref_count);
        desc_at.push_back(cycle);
        word_at.push_back(cycle);
        list_at.push_back(0);
        if (c.far) far_sent++;
        desc_quiet = DESC_GAP;
        if ($urandom_range(0, 99) < hold_percent) hold = $urandom_range(1, hold_max);
        ranked_cus.push_back(c);
        list_queue.push_back(c);
        last_list_due = (last_list_due > cycle ? last_list_due : cycle) + $urandom_range(1, list_delay_max);
        list_due.push_back(last_list_due);
        cu_next++;
        if (cu_next == quadrants[quad_dispatch].cus.size()) begin
          cu_next = 0;
          quad_dispatch++;
        end
      end

      // MPM lists in dispatch order, each after its descriptor
      if (list_queue.size() != 0 && list_due[0] <= cycle) begin
        cu_rec c;
        c = list_queue.pop_front();
        void'(list_due.pop_front());
        mpm_valid <= 1'b1;
        mpm_modes <= {c.mpm[3], c.mpm[2], c.mpm[1], c.mpm[0]};
        list_at[c.index] = cycle;
        lists_sent++;
      end

      take_rank();
    end
  end

  // RANK RETURN
  task automatic take_rank();
    if (late == 0 && rank_first) best_offset.push_back(cycle - pass_start);
    if (!rank_valid) begin
      if (rank_first) bench_fail("rank_first without rank_valid");
      if (entry_count != 0) bench_fail($sformatf("rank entries of a CU broken off after %0d", entry_count));
      return;
    end
    if (rank_first) begin
      best_at.push_back(cycle);
      check_spacing();
    end
    if (rank_first != (entry_count == 0))
      bench_fail($sformatf("rank_first %b on entry %0d of a CU", rank_first, entry_count));
    if ($isunknown({rank_cost, rank_mode, rank_line, rank_slot})) bench_fail("X on a rank entry");
    entries[entry_count++] = '{rank_cost, rank_mode, rank_line, rank_slot};
    if (entry_count == 6) begin
      check_cu();
      entry_count = 0;
    end
  endtask

  // A CU starts at the last issue of the one before when it is ready by then, so its
  // best entry follows the one before by its own issue time, which the on-time pass
  // measures for each size. A late pass holds a CU to that only when every input of it
  // came well before the CU before it could have ended.
  task automatic check_spacing();
    int number = best_at.size() - 1;
    int size_code, gap, ready_at;
    if (number == 0) return;
    if (number >= ranked_cus.size()) bench_fail("best entry for a CU that was never dispatched");
    size_code = $clog2(ranked_cus[number].size) - 3;
    gap = best_at[number] - best_at[number - 1];
    if (late == 0) begin
      if (spacing[size_code] == 0) spacing[size_code] = gap;
      if (gap != spacing[size_code])
        bench_fail($sformatf("bubble before CU %0d with every input on time: best entries %0d cycles apart, %0d before",
                             number, gap, spacing[size_code]));
      return;
    end
    ready_at = desc_at[number] + DESC_LEAD;
    if (word_at[number] + WORD_LEAD > ready_at) ready_at = word_at[number] + WORD_LEAD;
    if (ranked_cus[number].far && list_at[number] + WORD_LEAD > ready_at) ready_at = list_at[number] + WORD_LEAD;
    if (ready_at > best_at[number - 1] - BEST_LAG) return;
    spacing_checked++;
    if (gap != spacing[size_code])
      bench_fail($sformatf("bubble before CU %0d, whose inputs came in time: best entries %0d cycles apart, %0d on time",
                           number, gap, spacing[size_code]));
  endtask

  function automatic string entry_text(entry_t entry);
    return $sformatf("%0d:%0d/%0d slot %0d", entry.mode, entry.line, entry.cost, entry.slot);
  endfunction

  task automatic check_cu();
    cu_rec c;
    bit same = 1'b1;
    bit seen [8];
    int mpm [4];
    if (cus_ranked >= ranked_cus.size()) bench_fail("rank entries for a CU that was never dispatched");
    c = ranked_cus[cus_ranked];
    foreach (mpm[e]) mpm[e] = int'(c.mpm[e]);
    for (int i = 0; i < 6; i++) begin
      int mode, line;
      entry_t entry = entries[i];
      if (i >= 6 - EMPTY_ENTRIES) begin
        if (entry != EMPTY) bench_fail($sformatf("entry %0d of CU %0d is not empty: %s", i, c.index, entry_text(entry)));
        continue;
      end
      if (entry.slot >= CU_SLOTS / 4 || seen[entry.slot])
        bench_fail($sformatf("CU %0d returns local slot %0d twice or out of range", c.index, entry.slot));
      seen[entry.slot] = 1'b1;
      expected_slot(int'(entry.slot), c.far, mpm, mode, line);
      if (int'(entry.mode) != mode || int'(entry.line) != line)
        bench_fail($sformatf("CU %0d (%0dx%0d at %0d, %0d, far %0b): entry %0d is %s, its slot holds mode %0d line %0d",
                             c.index, c.size, c.size, c.x0, c.y0, c.far, i, entry_text(entry), mode, line));
      if (i > 0 && (entries[i - 1].cost > entry.cost ||
                    (entries[i - 1].cost == entry.cost && entries[i - 1].slot > entry.slot)))
        bench_fail($sformatf("CU %0d: entry %0d (%s) ranked after %s", c.index, i, entry_text(entry),
                             entry_text(entries[i - 1])));
    end
    for (int i = 0; i < 6; i++) begin
      if (late == 0) reference.push_back(entries[i]);
      else if (entries[i] != reference[6 * cus_ranked + i]) same = 1'b0;
    end
    if (!same) begin
      for (int i = 0; i < 6; i++)
        $display("  entry %0d on time %s, late %s", i, entry_text(reference[6 * cus_ranked + i]), entry_text(entries[i]));
      bench_fail($sformatf("CU %0d (%0dx%0d at %0d, %0d) ranks differently with late inputs",
                           c.index, c.size, c.size, c.x0, c.y0));
    end
    quadrants[c.quadrant].ranked++;
    cus_ranked++;
  endtask

  // PASSES
  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    restart();
    rst_n = 1'b1;
  endtask

  int pass_start;                            // cycle at the release of the pass's reset
  int best_offset [$];                       // best entries of the on-time pass, from its release

  task automatic run_pass(string name);
    int start = cycle;
    reset_block();
    pass_start = cycle;
    while (cus_ranked < cu_total() || entry_count != 0) begin
      if (cycle - start > RUN_LIMIT) bench_fail($sformatf("%s pass ranked %0d of %0d CUs", name, cus_ranked, cu_total()));
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (list_queue.size() != 0) bench_fail($sformatf("%s pass ended with MPM lists unsent", name));
    $display("%s pass: %0d CUs (%0d with far lines) in %0d clk cycles, stat_far_wait high %0d cycles, %0d CUs held to their issue time",
             name, cus_ranked, far_sent, cycle - start, far_wait_cycles, late ? spacing_checked : cus_ranked - 1);
  endtask

  // RESET IN MID-STREAM
  // Each pass sends the on-time stream again and pulls rst_n so that its first edge
  // falls a few cycles around the one that loads the best entry of CU victim. After
  // the reset the stream starts over, and the first CUs must rank as on time.
  task automatic reset_sweep(int victim);
    if (victim >= best_offset.size()) bench_fail($sformatf("the on-time pass has no CU %0d", victim));
    for (int offset = -3; offset <= 3; offset++) begin
      int due;
      reset_block();
      pass_start = cycle;
      due = pass_start + best_offset[victim] - 2 + offset;
      while (cycle < due) begin
        if (cycle - pass_start > RUN_LIMIT) bench_fail("reset pass never reached its reset");
        @(negedge clk);
      end
      if (cus_ranked < victim - 1 || cus_ranked > victim + 1)
        bench_fail($sformatf("reset pass reached CU %0d at the cycle of CU %0d's best entry", cus_ranked, victim));
      reset_block();
      pass_start = cycle;
      while (cus_ranked < 3) begin
        if (cycle - pass_start > RUN_LIMIT) bench_fail("no CU ranked after a reset in mid-stream");
        @(negedge clk);
      end
    end
    $display("reset sweep: rst_n at 7 cycles around CU %0d's best entry, outputs checked in %0d cycles of reset",
             victim, reset_cycles_checked);
  endtask

  // DIRECTOR
  initial begin : director
    string test = "late";
    int seed = 1;
    int part = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($urandom(seed));
    part_id = 2'(part);
    $display("test %s, seed %0d, partition %0d, clk period %0.4f ns", test, seed, part, period_ns);

    // an inner CTU of a 256x256 picture
    width = 256;
    height = 256;
    orig = new[width * height];
    recon = new[2 * width];
    foreach (orig[i]) orig[i] = 8'($urandom());
    foreach (recon[i]) recon[i] = 8'($urandom());
    ctus = '{3};
    make_schedule();
    draw_cus();

    run_pass("on-time");
    if (far_wait_cycles != 0) bench_fail("far-line slots waited with every MPM list on time");

    late = 1;
    case (test)
      "late": begin
        list_delay_max = 120;
        gap_percent = 30;
        hold_percent = 20;
        hold_max = 200;
        run_pass("late");
        if (far_wait_cycles == 0) bench_fail("no far-line slot waited for its MPM list");
        if (spacing_checked == 0) bench_fail("no CU of the late pass had its inputs in time");
      end
      "reset": begin
        reset_sweep(4);
        run_pass("after-reset");
        if (spacing_checked == 0) bench_fail("no CU of the pass after the resets had its spacing checked");
      end
      default: bench_fail({"unknown test ", test});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
