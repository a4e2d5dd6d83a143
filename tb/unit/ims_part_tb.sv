// Partition testbench: drives ims_part as the top does and checks the schedule and the rank return.
module ims_part_tb;
  import ims_pkg::*;
  import ims_part_tb_pkg::*;

  // CLOCK AND RESET
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9469;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // DUT
  logic [1:0]          part_id;
  logic                fill_valid, fill_ref, fill_bank;
  logic [7:0]          fill_addr;
  logic [127:0]        fill_data;
  logic                cu_valid, cu_ready;
  logic [3:0]          cu_x, cu_y;
  logic [1:0]          cu_size;
  logic                cu_bank, cu_far, cu_left_avail, cu_above_avail;
  logic [3:0]          cu_ar_count, cu_bl_count;
  logic [6:0]          cu_ref_count;
  logic                mpm_valid;
  logic [4*MODE_W-1:0] mpm_modes;
  logic                rank_valid, rank_first;
  logic [COST_W-1:0]   rank_cost;
  logic [MODE_W-1:0]   rank_mode;
  logic [LINE_W-1:0]   rank_line;
  logic [SLOT_W-1:0]   rank_slot;
  logic                stat_far_wait;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  // Inputs pass through top_stages more registers, as the spine adds them in the top.
  typedef struct packed {
    logic                fill_valid, fill_ref, fill_bank;
    logic [7:0]          fill_addr;
    logic [127:0]        fill_data;
    logic                cu_valid;
    logic [3:0]          cu_x, cu_y;
    logic [1:0]          cu_size;
    logic                cu_bank, cu_far, cu_left_avail, cu_above_avail;
    logic [3:0]          cu_ar_count, cu_bl_count;
    logic [6:0]          cu_ref_count;
    logic                mpm_valid;
    logic [4*MODE_W-1:0] mpm_modes;
  } inputs_t;

  int      top_stages;
  inputs_t early, late;
  inputs_t delay [4];

  assign early = '{fill_valid, fill_ref, fill_bank, fill_addr, fill_data, cu_valid, cu_x, cu_y, cu_size,
                   cu_bank, cu_far, cu_left_avail, cu_above_avail, cu_ar_count, cu_bl_count, cu_ref_count,
                   mpm_valid, mpm_modes};
  assign late = (top_stages == 0) ? early : delay[top_stages - 1];

  always @(posedge clk) begin
    delay[0] <= early;
    for (int i = 1; i < 4; i++) delay[i] <= delay[i - 1];
  end

  ims_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (part_id),
    .fill_valid     (late.fill_valid),
    .fill_ref       (late.fill_ref),
    .fill_bank      (late.fill_bank),
    .fill_addr      (late.fill_addr),
    .fill_data      (late.fill_data),
    .cu_valid       (late.cu_valid),
    .cu_ready       (cu_ready),
    .cu_x           (late.cu_x),
    .cu_y           (late.cu_y),
    .cu_size        (late.cu_size),
    .cu_bank        (late.cu_bank),
    .cu_far         (late.cu_far),
    .cu_left_avail  (late.cu_left_avail),
    .cu_above_avail (late.cu_above_avail),
    .cu_ar_count    (late.cu_ar_count),
    .cu_bl_count    (late.cu_bl_count),
    .cu_ref_count   (late.cu_ref_count),
    .mpm_valid      (late.mpm_valid),
    .mpm_modes      (late.mpm_modes),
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

  // SCENARIO
  string test;
  int    seed;
  bit    far_on;
  bit    far_mixed;                           // far lines on for a random half of the CUs
  int    mpm_delay_max;                       // cycles from a descriptor to its MPM list
  int    bus_gap_percent;                     // idle fill-bus cycles
  int    ctu_list [$];                        // CTU indices in raster order
  int    reset_at;                            // edge of a reset in the middle, 0 for none
  bit    expect_no_bubble;

  class quad_rec;
    int    cx, cy, q;
    cu_rec cus [$];
    int    ranked;
  endclass

  quad_rec quads [$];

  function automatic void visit(quad_rec qr, int x, int y, int size);
    if (size > 8) begin
      for (int i = 0; i < 4; i++) begin
        visit(qr, x + (i % 2) * size / 2, y + (i / 2) * size / 2, size / 2);
      end
    end
    if (x + size <= width && y + size <= height) begin
      cu_rec c;
      c = new;
      c.cx = qr.cx;
      c.cy = qr.cy;
      c.x0 = x;
      c.y0 = y;
      c.size = size;
      qr.cus.push_back(c);
    end
  endfunction

  function automatic void build_schedule();
    int columns;
    columns = (width + 127) / 128;
    quads.delete();
    foreach (ctu_list[n]) begin
      for (int q = 0; q < 4; q++) begin
        quad_rec qr;
        qr = new;
        qr.cx = (ctu_list[n] % columns) * 128;
        qr.cy = (ctu_list[n] / columns) * 128;
        qr.q = q;
        visit(qr, qr.cx + (q % 2) * 64, qr.cy + (q / 2) * 64, 64);
        if (qr.cus.size() != 0) begin
          foreach (qr.cus[i]) qr.cus[i].quadrant = quads.size();
          quads.push_back(qr);
        end
      end
    end
  endfunction

  // DRIVER STATE
  int           edge_count;
  int           quad_written;                 // quadrants fully written
  int           word_next;                    // next block of quadrant quad_written
  int           quad_dispatch;                // quadrant of the next descriptor
  int           cu_next;                      // its next CU
  int           dispatched_count;
  int           blackout;
  logic         ready_seen;
  logic [7:0]   ref_addr [$];
  logic [127:0] ref_data [$];
  cu_rec        mpm_queue [$];
  int           mpm_due [$];
  int           far_wait_cycles;
  int           ranks_seen;
  int           rank_run;
  int           rank_cu;                      // CU whose entries arrive
  int           last_mpm_due;
  int           latency_max;                  // cycles from a CU's last issue to its best entry

  // cases reached
  int           seen_class [4];               // neither, left only, above only, both
  int           seen_ar_part, seen_bl_part, seen_ar_top, seen_words65, seen_far, seen_size [4];

  task automatic restart();
    quad_written = 0;
    word_next = 0;
    quad_dispatch = 0;
    cu_next = 0;
    dispatched_count = 0;
    blackout = 0;
    ready_seen = 1'b0;
    ref_addr.delete();
    ref_data.delete();
    mpm_queue.delete();
    mpm_due.delete();
    dispatched.delete();
    rank_expected.delete();
    rank_run = 0;
    rank_cu = 0;
    last_mpm_due = 0;
    build_schedule();
    foreach (quads[i]) quads[i].ranked = 0;
  endtask

  // Quadrant word for block number n of quadrant qr, or -1 when the block is outside the picture
  function automatic bit quad_block(quad_rec qr, int n, output int x, output int y);
    x = qr.cx + (qr.q % 2) * 64 + (n % 16) * 4;
    y = qr.cy + (qr.q / 2) * 64 + (n / 16) * 4;
    return x < width && y < height;
  endfunction

  function automatic void prepare(cu_rec c);
    int words;
    logic [7:0]   addr [$];
    logic [127:0] data [$];
    c.index = dispatched_count;
    c.far = far_on && c.y0 != c.cy && c.size != 64 && (!far_mixed || $urandom_range(0, 1) == 1);
    figures(c);
    for (int e = 0; e < 4; e++) begin
      c.mpm[e] = 7'(2 + $urandom_range(0, 64));
    end
    words = 0;
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < c.size / 2 + (side ? 0 : 1); index++) begin
        int x, y;
        if (!block_available(c, side[0], index)) continue;
        block_origin(c, side[0], index, x, y);
        if (block_in_quadrant(c, x, y)) continue;
        addr.push_back({1'b0, side[0], 6'(index)});
        data.push_back(block_word(x, y, c.cy));
        words++;
      end
    end
    c.ref_count = words;
    // in any order
    for (int i = addr.size() - 1; i > 0; i--) begin
      int j;
      logic [7:0] a;
      logic [127:0] d;
      j = $urandom_range(0, i);
      a = addr[i]; addr[i] = addr[j]; addr[j] = a;
      d = data[i]; data[i] = data[j]; data[j] = d;
    end
    foreach (addr[i]) begin
      ref_addr.push_back(addr[i]);
      ref_data.push_back(data[i]);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // defaults for this cycle
    fill_valid <= 1'b0;
    cu_valid <= 1'b0;
    mpm_valid <= 1'b0;

    if (!rst_n) begin
      restart();
    end else begin
      logic  ready_now;
      logic  bus_busy;
      ready_now = ready_seen;
      ready_seen = cu_ready;
      if (stat_far_wait) far_wait_cycles++;
      bus_busy = 1'b0;

      // Fill bus: reference words first, quadrant words in the cycles left
      if ($urandom_range(0, 99) < bus_gap_percent) begin
        bus_busy = 1'b1;
      end else if (ref_addr.size() != 0) begin
        fill_valid <= 1'b1;
        fill_ref <= 1'b1;
        fill_addr <= ref_addr.pop_front();
        fill_data <= ref_data.pop_front();
        bus_busy = 1'b1;
      end
      if (!bus_busy && quad_written < quads.size()
          && (quad_written < 2 || quads[quad_written - 2].ranked == quads[quad_written - 2].cus.size())) begin
        int x, y;
        while (word_next < 256 && !quad_block(quads[quad_written], word_next, x, y)) word_next++;
        if (word_next < 256) begin
          fill_valid <= 1'b1;
          fill_ref <= 1'b0;
          fill_bank <= quad_written[0];
          fill_addr <= 8'(word_next);
          fill_data <= block_word(x, y, quads[quad_written].cy);
          word_next++;
        end
        if (word_next == 256) begin
          quad_written++;
          word_next = 0;
        end
      end

      // Dispatch: the registered cu_ready is stale for three cycles after a descriptor, more with more stages.
      if (blackout != 0) begin
        blackout--;
      end else if (ready_now && ref_addr.size() == 0 && quad_dispatch < quads.size()
                   && quad_dispatch < quad_written) begin
        cu_rec c;
        c = quads[quad_dispatch].cus[cu_next];
        prepare(c);
        seen_class[{c.above, c.left}]++;
        if (c.ar != 0 && c.ar != c.size) seen_ar_part++;
        if (c.bl != 0 && c.bl != c.size) seen_bl_part++;
        if (c.ar != 0 && c.y0 == c.cy) seen_ar_top++;
        if (c.ref_count == 65) seen_words65++;
        if (c.far) seen_far++;
        seen_size[$clog2(c.size) - 3]++;
        dispatched.push_back(c);
        dispatched_count++;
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
        blackout = 3 + top_stages;
        c.dispatch_cycle = edge_count;
        mpm_queue.push_back(c);
        last_mpm_due = (last_mpm_due > edge_count ? last_mpm_due : edge_count) + $urandom_range(0, mpm_delay_max);
        mpm_due.push_back(last_mpm_due);
        cu_next++;
        if (cu_next == quads[quad_dispatch].cus.size()) begin
          cu_next = 0;
          quad_dispatch++;
        end
      end

      // MPM lists in dispatch order, never before the descriptor
      if (mpm_queue.size() != 0 && mpm_due[0] <= edge_count) begin
        cu_rec c;
        c = mpm_queue.pop_front();
        void'(mpm_due.pop_front());
        mpm_valid <= 1'b1;
        mpm_modes <= {c.mpm[3], c.mpm[2], c.mpm[1], c.mpm[0]};
      end

      // Rank return
      if (rank_valid) begin
        rank_t want;
        ranks_seen++;
        if (rank_first) begin
          // the best entry leaves at most 12 cycles after the CU's last issue
          if (cu_last_edge.size() == 0) begin
            fail($sformatf("best entry at edge %0d before the CU's last issue", edge_count));
          end else begin
            int latency;
            latency = edge_count - cu_last_edge.pop_front();
            if (latency > 12) fail($sformatf("best entry %0d cycles after the CU's last issue", latency));
            if (latency > latency_max) latency_max = latency;
          end
        end
        // With the real lane datapath the entries themselves are not modelled here.
        if (lanes_standin) begin
          if (rank_expected.size() == 0) begin
            fail($sformatf("rank entry at edge %0d that the lanes did not send", edge_count));
          end else begin
            want = rank_expected.pop_front();
            if (rank_first != want.first || rank_cost != want.cost || rank_mode != want.mode
                || rank_line != want.line || rank_slot != want.slot) begin
              fail($sformatf("rank entry at edge %0d differs from the lanes' entry", edge_count));
            end
          end
        end
        if (rank_first != (rank_run == 0)) begin
          fail($sformatf("rank_first is %b on entry %0d of a CU", rank_first, rank_run));
        end
        rank_run++;
        if (rank_run == 6) begin
          rank_run = 0;
          if (rank_cu < dispatched.size()) begin
            quads[dispatched[rank_cu].quadrant].ranked++;
          end
          rank_cu++;
        end
      end else if (rank_run != 0) begin
        fail($sformatf("rank entries of a CU not on consecutive cycles at edge %0d", edge_count));
        rank_run = 0;
      end
    end
  end

  // PICTURE AND TEST
  function automatic void make_picture(int w, int h);
    width = w;
    height = h;
    orig = new[w * h];
    recon = new[((h + 127) / 128) * w];
    foreach (orig[i]) orig[i] = 8'($urandom());
    foreach (recon[i]) recon[i] = 8'($urandom());
  endfunction

  function automatic int total_cus();
    int n;
    n = 0;
    foreach (quads[i]) n += quads[i].cus.size();
    return n;
  endfunction

  int limit;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "quadrant";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("top_stages=%d", top_stages)) top_stages = 0;
    if (top_stages < 0 || top_stages > 4) begin
      $display("BENCH FAIL: top_stages must be 0 to 4");
      $finish;
    end
    void'($urandom(seed));
    part_id = 2'(part);
    far_on = 1'b1;
    far_mixed = 1'b0;
    mpm_delay_max = 4;
    bus_gap_percent = 0;
    reset_at = 0;
    expect_no_bubble = 1'b1;
    fill_ref = 1'b0;
    fill_bank = 1'b0;
    fill_addr = '0;
    fill_data = '0;

    case (test)
      "quadrant": begin
        // an inner CTU, so every CU sees left and above references
        make_picture(384, 384);
        ctu_list = '{4};
      end
      "edges": begin
        // sizes that are not multiples of 128: clipped counts and skipped CUs
        make_picture(200, 200);
        ctu_list = '{0, 1, 2, 3};
        bus_gap_percent = 10;
        expect_no_bubble = 1'b0;
      end
      "mpm_wait": begin
        make_picture(256, 256);
        ctu_list = '{3};
        mpm_delay_max = 60;
        expect_no_bubble = 1'b0;
      end
      "mpm_mixed": begin
        // CUs with and without far lines in turn, lists late enough to come after a CU has finished
        make_picture(256, 256);
        ctu_list = '{3};
        far_mixed = 1'b1;
        mpm_delay_max = 90;
        expect_no_bubble = 1'b0;
      end
      "far_off": begin
        // lists ignored, some arriving after their CU has finished
        make_picture(256, 256);
        ctu_list = '{3};
        far_on = 1'b0;
        mpm_delay_max = 150;
      end
      "reset": begin
        make_picture(256, 256);
        ctu_list = '{3};
        reset_at = 5000;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
    restart();
    limit = 0;
    foreach (quads[i]) foreach (quads[i].cus[j]) limit += 8 * (quads[i].cus[j].size / 4) * (quads[i].cus[j].size / 4);
    limit = limit * 2 + 20000;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    if (reset_at != 0) begin
      repeat (reset_at) @(posedge clk);
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      $display("reset after %0d issues, %0d CUs finished", issues_seen, cus_finished);
      issues_seen = 0;
      cus_finished = 0;
      far_wait_cycles = 0;
      ranks_seen = 0;
      gap_cu = 0;
      gap_far = 0;
      gap_other = 0;
      quadrant_first.delete();
      quadrant_last.delete();
      quadrant_cycles.delete();
      rst_n <= 1'b1;
    end

    // run until every CU has returned its ranking, with a watchdog
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      if (rank_cu == total_cus() && rank_run == 0) break;
    end
    repeat (20) @(posedge clk);
    finish_test();
  end

  task automatic finish_test();
    int cus;
    cus = total_cus();
    $display("top stages %0d", top_stages);
    $display("test %s, part %0d, LANES %0d: %0d CUs, %0d issues, %0d views checked, %0d rank entries",
             test, part, LANES, cus_finished, issues_seen, views_checked, ranks_seen);
    $display("extra cycles: %0d before CUs, %0d before far-line groups, %0d elsewhere; stat_far_wait high %0d cycles",
             gap_cu, gap_far, gap_other, far_wait_cycles);
    $display("best entry at most %0d cycles after the last issue; lane datapath %s",
             latency_max, lanes_standin ? "stand-in" : "ims_lanes");
    $display("CUs by availability: %0d neither, %0d left only, %0d above only, %0d both",
             seen_class[0], seen_class[1], seen_class[2], seen_class[3]);
    $display("CUs by size: %0d, %0d, %0d, %0d; far lines %0d; partial above-right %0d, partial below-left %0d",
             seen_size[0], seen_size[1], seen_size[2], seen_size[3], seen_far, seen_ar_part, seen_bl_part);
    $display("above-right from the row above the CTU %0d; 65 reference words %0d", seen_ar_top, seen_words65);
    if (test == "edges" && (seen_class[0] == 0 || seen_class[1] == 0 || seen_class[2] == 0 || seen_class[3] == 0
                            || seen_ar_part == 0 || seen_bl_part == 0 || seen_ar_top == 0)) begin
      fail("the edges run missed an availability case");
    end
    if (test == "quadrant" && seen_words65 == 0) fail("the quadrant run has no CU with 65 reference words");
    foreach (quadrant_first[q]) begin
      int span;
      span = quadrant_last[q] - quadrant_first[q] + ISSUE_CYCLES;
      $display("quadrant %0d: %0d CUs, first to last issue %0d cycles, budget %0d",
               q, quads[q].cus.size(), span, quadrant_cycles[q]);
      if (expect_no_bubble && span != quadrant_cycles[q]) begin
        fail($sformatf("quadrant %0d took %0d cycles for a budget of %0d", q, span, quadrant_cycles[q]));
      end
    end
    if (cus_finished != cus) fail($sformatf("%0d of %0d CUs issued", cus_finished, cus));
    if (ranks_seen != 6 * cus) fail($sformatf("%0d rank entries for %0d CUs", ranks_seen, cus));
    if (gap_far != far_wait_cycles) fail("far-line waits and stat_far_wait disagree");
    if (expect_no_bubble && (gap_cu != 0 || gap_far != 0)) fail("bubbles in a run that should have none");
    if (!far_on && far_wait_cycles != 0) fail("far-line wait without far lines");
    if (views_checked == 0) fail("no view was checked");
    if (errors == 0) begin
      $display("FIGURE cycles %0d", edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
