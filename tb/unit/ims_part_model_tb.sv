// Partition testbench: drives ims_part with the model's stimulus of a test case and checks every rank return.
module ims_part_model_tb;
  import ims_pkg::*;

  // LIMITS
  localparam int MAX_QUADS = 1024;
  localparam int MAX_QUAD_WORDS = 65536;
  localparam int MAX_CUS = 8192;
  localparam int MAX_REF_WORDS = 131072;
  localparam int RANKS = 6;

  // CLOCK AND RESET
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9469;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // DUT
  logic [1:0]                  part_id;
  logic                        fill_valid = 1'b0;
  logic                        fill_ref = 1'b0;
  logic                        fill_bank = 1'b0;
  logic [7:0]                  fill_addr = '0;
  logic [127:0]                fill_data = '0;
  logic                        cu_valid = 1'b0;
  logic                        cu_ready;
  logic [3:0]                  cu_x = '0, cu_y = '0;
  logic [1:0]                  cu_size = '0;
  logic                        cu_bank = 1'b0, cu_far = 1'b0;
  logic                        cu_left_avail = 1'b0, cu_above_avail = 1'b0;
  logic [3:0]                  cu_ar_count = '0, cu_bl_count = '0;
  logic [6:0]                  cu_ref_count = '0;
  logic                        mpm_valid = 1'b0;
  logic [4*MODE_W-1:0]         mpm_modes = '0;
  logic                        rank_valid, rank_first;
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

  // VECTORS
  logic [147:0] counts [1];
  logic [103:0] quad_rec [MAX_QUADS];
  logic [139:0] quad_word [MAX_QUAD_WORDS];
  logic [159:0] cu_rec [MAX_CUS];
  logic [139:0] ref_word [MAX_REF_WORDS];
  logic [43:0]  expect_rec [RANKS * (MAX_CUS + 1)];
  logic [43:0]  slot_rec [PART_SLOTS * (MAX_CUS + 1)];  // the model's cost of every own slot

  int quad_total, quad_word_total, cu_total, ref_word_total;
  string folder;

  function automatic void fatal(string text);
    $display("TB ERROR: %s", text);
    $display("BENCH FAIL");
    $stop;
  endfunction

  // Entries are cleared before loading, so a line missing from a file leaves its tag 0.
  function automatic bit has_tag(logic [3:0] tag);
    return tag == 4'hA;
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < MAX_QUADS; i++) quad_rec[i] = '0;
    for (int i = 0; i < MAX_QUAD_WORDS; i++) quad_word[i] = '0;
    for (int i = 0; i < MAX_CUS; i++) cu_rec[i] = '0;
    for (int i = 0; i < MAX_REF_WORDS; i++) ref_word[i] = '0;
    for (int i = 0; i < RANKS * (MAX_CUS + 1); i++) expect_rec[i] = '0;
    for (int i = 0; i < PART_SLOTS * (MAX_CUS + 1); i++) slot_rec[i] = '0;
    counts[0] = '0;

    $readmemh({folder, "/counts.hex"}, counts);
    if (!has_tag(counts[0][147:144])) fatal({"cannot read ", folder, "/counts.hex"});
    if (int'(counts[0][143:136]) != LANES) begin
      fatal($sformatf("vectors were made for LANES %0d, the package has %0d", counts[0][143:136], LANES));
    end
    quad_total = int'(counts[0][135:112]);
    quad_word_total = int'(counts[0][111:80]);
    cu_total = int'(counts[0][79:48]);
    ref_word_total = int'(counts[0][47:16]);
    if (quad_total > MAX_QUADS || quad_word_total > MAX_QUAD_WORDS || cu_total > MAX_CUS
        || ref_word_total > MAX_REF_WORDS || cu_total == 0) begin
      fatal($sformatf("vector counts %0d %0d %0d %0d are zero or exceed the bench's arrays",
                      quad_total, quad_word_total, cu_total, ref_word_total));
    end

    $readmemh({folder, "/quads.hex"}, quad_rec);
    $readmemh({folder, "/quad_words.hex"}, quad_word);
    $readmemh({folder, "/cus.hex"}, cu_rec);
    if (ref_word_total != 0) $readmemh({folder, "/ref_words.hex"}, ref_word);
    $readmemh({folder, $sformatf("/expect_p%0d.hex", part_id)}, expect_rec);
    $readmemh({folder, $sformatf("/slots_p%0d.hex", part_id)}, slot_rec);

    for (int i = 0; i < quad_total; i++) begin
      if (!has_tag(quad_rec[i][103:100])) fatal($sformatf("quads.hex ends at line %0d", i + 1));
    end
    for (int i = 0; i < quad_word_total; i++) begin
      if (!has_tag(quad_word[i][139:136])) fatal($sformatf("quad_words.hex ends at line %0d", i + 1));
    end
    for (int i = 0; i < cu_total; i++) begin
      if (!has_tag(cu_rec[i][159:156])) fatal($sformatf("cus.hex ends at line %0d", i + 1));
    end
    for (int i = 0; i < ref_word_total; i++) begin
      if (!has_tag(ref_word[i][139:136])) fatal($sformatf("ref_words.hex ends at line %0d", i + 1));
    end
    for (int i = 0; i < RANKS * cu_total; i++) begin
      if (!has_tag(expect_rec[i][43:40])) fatal($sformatf("expect_p%0d.hex ends at line %0d", part_id, i + 1));
    end
    for (int i = 0; i < PART_SLOTS * cu_total; i++) begin
      if (!has_tag(slot_rec[i][43:40])) fatal($sformatf("slots_p%0d.hex ends at line %0d", part_id, i + 1));
    end
    if (quad_total < MAX_QUADS && has_tag(quad_rec[quad_total][103:100])
        || quad_word_total < MAX_QUAD_WORDS && has_tag(quad_word[quad_word_total][139:136])
        || cu_total < MAX_CUS && has_tag(cu_rec[cu_total][159:156])
        || ref_word_total < MAX_REF_WORDS && has_tag(ref_word[ref_word_total][139:136])
        || has_tag(expect_rec[RANKS * cu_total][43:40]) || has_tag(slot_rec[PART_SLOTS * cu_total][43:40])) begin
      fatal({"a vector file of ", folder, " is longer than counts.hex says"});
    end
  endtask

  // Fields of the records
  function automatic int q_bank(int q);       return int'(quad_rec[q][99:96]); endfunction
  function automatic int q_word_first(int q); return int'(quad_rec[q][95:64]); endfunction
  function automatic int q_word_count(int q); return int'(quad_rec[q][63:48]); endfunction
  function automatic int q_cu_first(int q);   return int'(quad_rec[q][47:16]); endfunction
  function automatic int q_cu_count(int q);   return int'(quad_rec[q][15:0]); endfunction

  function automatic int c_picture(int n);   return int'(cu_rec[n][155:152]); endfunction
  function automatic int c_x0(int n);        return int'(cu_rec[n][151:136]); endfunction
  function automatic int c_y0(int n);        return int'(cu_rec[n][135:120]); endfunction
  function automatic int c_size_code(int n); return int'(cu_rec[n][111:108]); endfunction
  function automatic int c_size(int n);      return 8 << c_size_code(n); endfunction
  function automatic int c_far(int n);       return int'(cu_rec[n][103:100]); endfunction
  function automatic int c_ref_count(int n); return int'(cu_rec[n][83:76]); endfunction
  function automatic int c_ref_first(int n); return int'(cu_rec[n][75:44]); endfunction
  function automatic int c_quadrant(int n);  return int'(cu_rec[n][15:0]); endfunction

  function automatic int budget(int n);
    int quarter;
    quarter = c_size(n) / 4;
    return 8 * quarter * quarter;
  endfunction

  // RUN SETTINGS
  int  mpm_lag;                               // cycles from rank_first of CU n-1 to the MPM list of CU n
  bit  hold_valid;                            // plain handshake: cu_valid held until cu_ready
  bit  mpm_early;                             // MPM lists without waiting for the CU before
  bit  trace;                                 // a line of cycles for every CU in the report
  int  watchdog;                              // cycles without a rank entry before the run is stopped
  int  word_gap;                              // fill cycles after each reference word that carry none

  // DRIVER STATE
  int cycle;
  int quad_written;                           // quadrants whose words have all been sent
  int quad_word_next;
  int cu_next;                                // next CU to dispatch
  int ref_next, ref_left;                     // reference words of the latest dispatched CU
  int gap_left;
  int mpm_next;                               // next CU to get its MPM list
  bit ready_seen;                             // cu_ready through the top's port register
  int blank;                                  // cycles in which cu_ready is still stale
  bit desc_pending;                           // cu_valid is held for CU cu_next

  int desc_cycle [MAX_CUS];
  int last_word_cycle [MAX_CUS];
  int mpm_cycle [MAX_CUS];
  int first_cycle [MAX_CUS];                  // rank_first at the port
  int last_issue_cycle [MAX_CUS];             // internal: last issue of the CU

  // RANK COLLECTION
  int ranked;                                 // CUs whose six entries have arrived
  int first_seen;                             // CUs whose rank_first has arrived
  int entry;                                  // entries of CU ranked seen so far, 0 when none
  int last_progress;
  int passed, failed;
  int first_fail;
  logic [43:0] got [RANKS];
  int protocol_errors;
  int overflow_cus;
  int far_wait_cycles, far_wait_runs;
  bit far_wait_last;
  int issues_done;

  function automatic string cu_text(int n);
    return $sformatf("CU %0d picture %0d (%0d, %0d) %0dx%0d far %0d", n, c_picture(n), c_x0(n), c_y0(n),
                     c_size(n), c_size(n), c_far(n));
  endfunction

  function automatic string entry_text(logic [43:0] value);
    if (value[3:0] == 4'hF) return "no candidate";
    return $sformatf("slot %0d (global %0d) mode %2d line %0d cost %0d", value[3:0],
                     4 * int'(value[3:0]) + int'(part_id), value[15:8], value[7:4], value[39:16]);
  endfunction

  // An expected entry with slot F has no candidate behind it (four slots with 8 lanes) and is not compared.
  function automatic bit entry_differs(int n, int r);
    return expect_rec[RANKS * n + r][3:0] != 4'hF && got[r][39:0] != expect_rec[RANKS * n + r][39:0];
  endfunction

  task automatic compare_cu(int n);
    bit same;
    same = 1'b1;
    for (int r = 0; r < RANKS; r++) begin
      if (entry_differs(n, r)) same = 1'b0;
    end
    if (same) begin
      passed++;
      return;
    end
    failed++;
    if (first_fail < 0) begin
      first_fail = n;
      $display("FIRST MISMATCH %s, cycle %0d", cu_text(n), cycle);
      $display("  left %0d above %0d ar_count %0d bl_count %0d, %0d reference words, MPMs %0d %0d %0d %0d",
               cu_rec[n][96], cu_rec[n][92], 8 * cu_rec[n][91:88], 8 * cu_rec[n][87:84], c_ref_count(n),
               cu_rec[n][22:16], cu_rec[n][29:23], cu_rec[n][36:30], cu_rec[n][43:37]);
      for (int r = 0; r < RANKS; r++) begin
        $display("  rank %0d expected %s", r, entry_text(expect_rec[RANKS * n + r]));
        $display("         got      %s%s", entry_text(got[r]), entry_differs(n, r) ? "   <<" : "");
      end
      $display("  model's cost of every own slot:");
      for (int j = 0; j < PART_SLOTS; j++) begin
        $display("    %s", entry_text(slot_rec[PART_SLOTS * n + j]));
      end
    end else if (failed <= 20) begin
      for (int r = 0; r < RANKS; r++) begin
        if (entry_differs(n, r)) begin
          $display("mismatch %s rank %0d: expected %s, got %s", cu_text(n), r,
                   entry_text(expect_rec[RANKS * n + r]), entry_text(got[r]));
          break;
        end
      end
    end
  endtask

  // DRIVER
  function automatic bit quadrant_free(int q);
    // The bank of quadrant q last held quadrant q-2, whose CUs must all be ranked.
    if (q < 2) return 1'b1;
    return ranked >= q_cu_first(q - 2) + q_cu_count(q - 2);
  endfunction

  task automatic drive_descriptor(int n);
    logic [159:0] value;
    value = cu_rec[n];
    cu_x <= value[119:116];
    cu_y <= value[115:112];
    cu_size <= value[109:108];
    cu_bank <= value[104];
    cu_far <= value[100];
    cu_left_avail <= value[96];
    cu_above_avail <= value[92];
    cu_ar_count <= value[91:88];
    cu_bl_count <= value[87:84];
    cu_ref_count <= value[82:76];
  endtask

  // One block samples the ports and drives them, so the rank count that gates
  // quadrant writes and MPM lists is always that of the cycle just ended.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      fill_valid <= 1'b0;
      cu_valid <= 1'b0;
      mpm_valid <= 1'b0;
    end else begin
      bit ref_sent, transferred;

      // RANK ENTRIES
      if (rank_valid) begin
        if (rank_first) begin
          if (entry != 0) begin
            $display("PROTOCOL rank_first after %0d entries of %s", entry, cu_text(ranked));
            protocol_errors++;
            if (ranked < cu_total) begin
              failed++;
              if (first_fail < 0) first_fail = ranked;
            end
            ranked++;
            entry = 0;
          end
          if (first_seen >= cu_total) begin
            $display("PROTOCOL rank return for no CU at cycle %0d", cycle);
            protocol_errors++;
          end else begin
            first_cycle[first_seen] = cycle;
          end
          first_seen++;
        end else if (entry == 0) begin
          $display("PROTOCOL rank_valid without rank_first at cycle %0d", cycle);
          protocol_errors++;
        end
        if (entry != 0 || rank_first) begin
          got[entry] = {4'hA, 3'd0, rank_cost, 1'b0, rank_mode, 2'd0, rank_line, 1'b0, rank_slot};
          entry++;
          last_progress = cycle;
          if (entry == RANKS) begin
            if (ranked < cu_total) compare_cu(ranked);
            ranked++;
            entry = 0;
          end
        end
      end else if (entry != 0) begin
        $display("PROTOCOL %0d rank entries of %s, then a gap", entry, cu_text(ranked));
        protocol_errors++;
        if (ranked < cu_total) begin
          failed++;
          if (first_fail < 0) first_fail = ranked;
        end
        ranked++;
        entry = 0;
      end

      // STATUS
      if (stat_far_wait) begin
        far_wait_cycles++;
        if (!far_wait_last) far_wait_runs++;
      end
      far_wait_last = stat_far_wait;

      // internal: the last issue of each CU, for the latency figure only
      if (dut.issue_valid && dut.issue_cu_last) begin
        if (issues_done < MAX_CUS) last_issue_cycle[issues_done] = cycle;
        issues_done++;
      end

      // DESCRIPTOR TRANSFER
      transferred = cu_valid && cu_ready;
      if (cu_valid && !cu_ready && !hold_valid) begin
        $display("PROTOCOL cu_ready low under a single-cycle cu_valid at cycle %0d", cycle);
        protocol_errors++;
      end
      if (transferred) begin
        desc_cycle[cu_next] = cycle;
        last_word_cycle[cu_next] = cycle;
        ref_next = c_ref_first(cu_next);
        ref_left = c_ref_count(cu_next);
        gap_left = 0;
        if (ref_left > 127) begin
          $display("PORT cu_ref_count is 7 bits: %s needs %0d reference words, driven as %0d",
                   cu_text(cu_next), ref_left, ref_left % 128);
          overflow_cus++;
        end
        cu_next++;
        desc_pending = 1'b0;
      end

      // FILL BUS
      // Reference words of the latest CU go first, quadrant words take the cycles left.
      fill_valid <= 1'b0;
      ref_sent = 1'b0;
      if (ref_left != 0 && gap_left == 0) begin
        fill_valid <= 1'b1;
        fill_ref <= 1'b1;
        fill_bank <= 1'b0;
        fill_addr <= ref_word[ref_next][135:128];
        fill_data <= ref_word[ref_next][127:0];
        last_word_cycle[cu_next - 1] = cycle + 1;
        ref_next++;
        ref_left--;
        ref_sent = 1'b1;
        gap_left = word_gap;
      end else if (quad_written < quad_total && quadrant_free(quad_written)) begin
        int w;
        if (gap_left != 0) gap_left--;
        w = q_word_first(quad_written) + quad_word_next;
        fill_valid <= 1'b1;
        fill_ref <= 1'b0;
        fill_bank <= 1'(q_bank(quad_written));
        fill_addr <= quad_word[w][135:128];
        fill_data <= quad_word[w][127:0];
        quad_word_next++;
        if (quad_word_next == q_word_count(quad_written)) begin
          quad_written++;
          quad_word_next = 0;
        end
      end else if (gap_left != 0) begin
        gap_left--;
      end

      // DISPATCH
      // The next descriptor follows the last reference word of the one before,
      // and the first CU of a quadrant follows the quadrant's last word. With
      // +hold_valid, cu_valid is held until a cycle with cu_ready high, as a
      // plain valid and ready handshake allows.
      if (hold_valid) begin
        if (!desc_pending && !ref_sent && ref_left == 0 && cu_next < cu_total
            && c_quadrant(cu_next) < quad_written) begin
          desc_pending = 1'b1;
          drive_descriptor(cu_next);
        end
        cu_valid <= desc_pending;
      end else if (!ref_sent && ref_left == 0 && cu_next < cu_total && c_quadrant(cu_next) < quad_written
                   && ready_seen && blank == 0) begin
        // The top takes cu_ready through its own port register, and cu_ready
        // shows a descriptor only from the second cycle after it, so cu_ready
        // is ignored for three cycles after each descriptor.
        drive_descriptor(cu_next);
        cu_valid <= 1'b1;
        blank = 3;
      end else begin
        cu_valid <= 1'b0;
        if (blank != 0) blank--;
      end
      ready_seen = cu_ready;

      // MPM LISTS
      // In dispatch order, after the descriptor, and mpm_lag cycles after the
      // rank return of the CU before, as the top's MPM loop allows. With
      // +mpm_early a list follows its descriptor at once.
      mpm_valid <= 1'b0;
      if (mpm_next < cu_next && (mpm_next == 0 || mpm_early
                                 || (first_seen >= mpm_next && first_cycle[mpm_next - 1] + mpm_lag <= cycle + 1))) begin
        mpm_valid <= 1'b1;
        mpm_modes <= cu_rec[mpm_next][43:16];
        mpm_cycle[mpm_next] = cycle + 1;
        mpm_next++;
      end
    end
  end

  // RUN
  initial begin
    int value;
    if (!$value$plusargs("dir=%s", folder)) begin
      fatal("+dir=<vector folder> is missing");
    end
    if (!$value$plusargs("part=%d", value)) value = 0;
    part_id = 2'(value);
    if (!$value$plusargs("mpm_lag=%d", mpm_lag)) mpm_lag = 10;
    hold_valid = $test$plusargs("hold_valid");
    mpm_early = $test$plusargs("mpm_early");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = 20000;
    if (!$value$plusargs("word_gap=%d", word_gap)) word_gap = 0;

    load_vectors();
    first_fail = -1;
    for (int n = 0; n < MAX_CUS; n++) begin
      desc_cycle[n] = 0;
      first_cycle[n] = 0;
      last_issue_cycle[n] = 0;
    end
    $display("partition %0d, %0d CUs, %0d quadrants, %0d reference words, MPM %s, word gap %0d, %s dispatch",
             part_id, cu_total, quad_total, ref_word_total,
             mpm_early ? "at once" : $sformatf("lag %0d", mpm_lag), word_gap, hold_valid ? "held-valid" : "single-cycle");

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    last_progress = cycle;
    while (ranked < cu_total && cycle - last_progress < watchdog) @(posedge clk);
    repeat (20) @(posedge clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int total_budget, spacing, over;
    int size_count [4], size_min [4], size_max [4], size_sum [4], size_budget [4], size_over [4], size_worst [4];
    int latency_min, latency_max, port_min, port_max;

    if (ranked < cu_total) begin
      $display("STALL no rank entry for %0d cycles: %0d of %0d CUs ranked, %0d dispatched, %0d MPM lists sent,",
               watchdog, ranked, cu_total, cu_next, mpm_next);
      $display("      %0d reference words left, %0d of %0d quadrants written, cu_ready %0d",
               ref_left, quad_written, quad_total, cu_ready);
      failed += cu_total - ranked;
      if (first_fail < 0) first_fail = ranked;
    end

    // cycles a CU, between the rank returns of consecutive CUs
    for (int s = 0; s < 4; s++) begin
      size_count[s] = 0;
      size_min[s] = 1 << 30;
      size_max[s] = 0;
      size_sum[s] = 0;
      size_budget[s] = 0;
      size_over[s] = 0;
    end
    total_budget = 0;
    over = 0;
    for (int n = 1; n < ranked && n < cu_total; n++) begin
      int s;
      s = c_size_code(n);
      spacing = first_cycle[n] - first_cycle[n - 1];
      size_count[s]++;
      size_sum[s] += spacing;
      size_budget[s] += budget(n);
      if (spacing < size_min[s]) size_min[s] = spacing;
      if (spacing > size_max[s]) begin
        size_max[s] = spacing;
        size_worst[s] = n;
      end
      if (spacing > budget(n)) size_over[s]++;
    end
    $display("cycles a CU (rank_first to rank_first) against 8 (S/4)^2:");
    for (int s = 0; s < 4; s++) begin
      if (size_count[s] == 0) continue;
      $display("  %2dx%-2d %5d CUs  budget %5d  min %5d  max %5d  mean %0.1f  over budget %0d%s",
               8 << s, 8 << s, size_count[s], budget_of(s), size_min[s], size_max[s],
               real'(size_sum[s]) / size_count[s], size_over[s],
               size_over[s] == 0 ? "" : {", worst ", cu_text(size_worst[s])});
      over += size_sum[s] - size_budget[s];
    end
    for (int n = 0; n < ranked && n < cu_total; n++) total_budget += budget(n);
    if (ranked > 1) begin
      $display("  CUs 1 to %0d: %0d cycles for a budget of %0d, %0d extra", ranked - 1,
               first_cycle[ranked - 1] - first_cycle[0], total_budget - budget(0), over);
    end

    // lead of the reference words: the last word of CU n against rank_first of CU n-1
    for (int s = 0; s < 4; s++) begin
      size_min[s] = 1 << 30;
      size_max[s] = -(1 << 30);
    end
    for (int n = 1; n < ranked && n < cu_total; n++) begin
      int s, lead;
      s = c_size_code(n);
      lead = first_cycle[n - 1] - last_word_cycle[n];
      if (lead < size_min[s]) size_min[s] = lead;
      if (first_cycle[n] - first_cycle[n - 1] > budget(n) && lead > size_max[s]) size_max[s] = lead;
    end
    $display("last reference word of CU n before rank_first of CU n-1 (cycles):");
    for (int s = 0; s < 4; s++) begin
      if (size_count[s] == 0) continue;
      if (size_over[s] == 0) begin
        $display("  %2dx%-2d least %0d", 8 << s, 8 << s, size_min[s]);
      end else begin
        $display("  %2dx%-2d least %0d, most among CUs over budget %0d", 8 << s, 8 << s, size_min[s], size_max[s]);
      end
    end

    // latency
    latency_min = 1 << 30;
    latency_max = -1;
    port_min = 1 << 30;
    port_max = -1;
    for (int n = 0; n < ranked && n < cu_total && n < issues_done; n++) begin
      int latency;
      latency = first_cycle[n] - last_issue_cycle[n];
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency = first_cycle[n] - desc_cycle[n];
      if (latency < port_min) port_min = latency;
      if (latency > port_max) port_max = latency;
    end
    if (ranked > 0) begin
      $display("first CU: descriptor taken at %0d, last reference word at %0d, MPM list at %0d, rank_first at %0d",
               desc_cycle[0], last_word_cycle[0], mpm_cycle[0], first_cycle[0]);
      $display("  descriptor to rank_first %0d cycles for a budget of %0d", first_cycle[0] - desc_cycle[0], budget(0));
      $display("descriptor to rank_first over all CUs: %0d to %0d cycles", port_min, port_max);
      $display("last issue to rank_first (internal issue_cu_last): %0d to %0d cycles, limit 12", latency_min, latency_max);
    end
    $display("far-line waits (stat_far_wait): %0d cycles in %0d runs", far_wait_cycles, far_wait_runs);
    if (trace) begin
      $display("CU trace: descriptor, last reference word, MPM list, rank_first, cycles since the CU before");
      for (int n = 0; n < ranked && n < cu_total; n++) begin
        $display("  %s  %0d %0d %0d %0d %0d", cu_text(n), desc_cycle[n], last_word_cycle[n], mpm_cycle[n],
                 first_cycle[n], n == 0 ? 0 : first_cycle[n] - first_cycle[n - 1]);
      end
    end
    if (overflow_cus != 0) begin
      $display("PORT %0d CUs needed more than 127 reference words, cu_ref_count carried the count modulo 128", overflow_cus);
    end
    if (protocol_errors != 0) $display("PROTOCOL %0d errors at the rank port", protocol_errors);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && protocol_errors == 0 && passed == cu_total) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $stop;
    end
  endtask

  function automatic int budget_of(int s);
    return 8 * (2 << s) * (2 << s);
  endfunction

endmodule
