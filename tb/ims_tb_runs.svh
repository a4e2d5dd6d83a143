// RESETS
task automatic power_on();
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  repeat (6) @(negedge ring_clk);
  ring_rst_n = 1'b1;
  release_clk_reset();
  repeat (4) @(negedge ring_clk);
endtask

// Releases rst_n at the first falling clk edge at which it has been low for its
// minimum. The wait takes at least one edge, so that the fall of rst_n has been
// recorded before it is measured.
task automatic release_clk_reset();
  do @(negedge clk); while (!clk_reset_long_enough());
  rst_n = 1'b1;
endtask

// Returns at the falling edge that releases rst_n, held low for its minimum.
// A job queued before the third rising edge after it is offered in the first
// cycle that may take it.
task automatic clk_reset();
  @(negedge clk);
  rst_n = 1'b0;
  release_clk_reset();
endtask

// Returns at the falling edge that releases ring_rst_n. A frame started after
// one more falling edge shifts its first bit in the first cycle out of reset.
task automatic ring_reset(int cycles);
  @(negedge ring_clk);
  ring_rst_n = 1'b0;
  repeat (cycles) @(negedge ring_clk);
  ring_rst_n = 1'b1;
endtask

// PICTURES
task automatic configure(int pic, bit enable = 1'b1);
  logic [63:0] unused;
  ring_frame(settings_frame(pic_width[pic], pic_height[pic], enable, pic_far[pic]), unused);
endtask

// Settings reach the clk side within a few ring cycles of the frame's end.
task automatic settle();
  repeat (12) @(negedge ring_clk);
  @(negedge clk);
endtask

task automatic queue_luma(luma_job_t job, output int id);
  job.id = luma_jobs_queued++;
  id = job.id;
  luma_queue.push_back(job);
endtask

task automatic play(input int pic, output int id, input fault_t fault = FAULT_NONE, input int fault_beat = 0,
                    input int split_beat = 0);
  luma_job_t job;
  int columns = ctu_columns(pic_width[pic]);
  int rows = ctu_rows(pic_height[pic]);
  @(negedge clk);
  job = luma_job_t'{id: 0, zeros: 1'b0, first: pic_luma_first[pic], count: pic_luma_count[pic], fault: fault,
          fault_beat: fault_beat, tlast_from: -1, mark_beat: -1, mark_bits: 2'b00};
  case (fault)
    FAULT_TUSER_MID: begin
      job.mark_beat = fault_beat;
      job.mark_bits = 2'b01;
    end
    FAULT_TUSER_MISSING: begin
      job.mark_beat = 0;
      job.mark_bits = 2'b01;
    end
    FAULT_TLAST_MOVED: begin
      job.tlast_from = fault_beat;
      while (!luma_mem[job.first + job.tlast_from][160]) job.tlast_from++;
      if (job.tlast_from == fault_beat) bench_fail("tlast moved to a beat that already has it");
      job.mark_beat = fault_beat;
      job.mark_bits = 2'b10;
    end
    default: ;
  endcase
  if (split_beat > 0) job.count = split_beat;
  queue_luma(job, id);
  list_queue.push_back(list_job_t'{first: pic_list_first[pic], count: pic_list_count[pic], pic: pic});
  for (int row = 0; row < rows; row++)
    for (int column = 0; column < columns; column++)
      recon_queue.push_back(recon_job_t'{zeros: 1'b0,
                              first: pic_recon_first[pic] + row * pic_width[pic] / 8 + 16 * column,
                              count: (pic_width[pic] - 128 * column) >= 128 ? 16 : (pic_width[pic] - 128 * column) / 8,
                              end_may_wait: row > 0 && row < rows - 1 && column < columns - 1});
endtask

// Rest of a picture that play() split, as a job of its own
task automatic play_rest(input int pic, input int split_beat, output int id);
  queue_luma(luma_job_t'{id: 0, zeros: 1'b0, first: pic_luma_first[pic] + split_beat,
                         count: pic_luma_count[pic] - split_beat, fault: FAULT_NONE, fault_beat: 0,
                         tlast_from: -1, mark_beat: -1, mark_bits: 2'b00}, id);
endtask

task automatic wait_started(int id);
  while (luma_started_id < id) @(negedge clk);
endtask

task automatic wait_luma_done(int id, int limit, string what);
  longint start = cycle;
  while (luma_done_id < id) begin
    if (cycle - start > limit) bench_fail(what);
    @(negedge clk);
  end
endtask

task automatic wait_words(int count);
  while (words_checked < count) @(negedge clk);
endtask

task automatic wait_idle();
  while (luma_busy || luma_queue.size() != 0 || list_queue.size() != 0 || recon_queue.size() != 0)
    @(negedge clk);
endtask

// The case's pictures (or the one that +pic names), each one's settings
// written once the one before has started
task automatic play_case();
  int id;
  int first = 0;
  int last = pictures - 1;
  if (only_pic >= 0) begin
    if (only_pic >= pictures) bench_fail($sformatf("case %s has no picture %0d", case_name, only_pic));
    first = only_pic;
    last = only_pic;
  end
  configure(first);
  settle();
  for (int pic = first; pic <= last; pic++) begin
    play(pic, id);
    if (pic < last) begin
      wait_started(id);
      configure(pic + 1);
      settle();
    end
  end
  wait_idle();
endtask

task automatic finish_run(output logic [63:0] status);
  wait_idle();
  ready_mode = READY_HIGH;
  repeat (200) @(negedge clk);
  expect_status(ctus_since_reset, int'(sticky_tuser_expected), int'(sticky_tlast_expected), -1, status);
endtask

// PROBES
// Zero pictures of two sizes with 8 beats each. Only their CU order is
// checked, which tells the size that the block searched.
function automatic int probe_width(int size);
  return size == 0 ? 16 : 8;
endfunction

function automatic int probe_height(int size);
  return size == 0 ? 8 : 16;
endfunction

task automatic write_probe_size(int size);
  logic [63:0] unused;
  ring_frame(settings_frame(probe_width(size), probe_height(size), 1'b1, 1'b1), unused);
endtask

task automatic queue_probe(output int id, input fault_t fault = FAULT_NONE);
  @(negedge clk);
  list_mode = LIST_CAPTURE;
  captured.delete();
  queue_luma(luma_job_t'{id: 0, zeros: 1'b1, first: 0, count: 8, fault: fault, fault_beat: 5,
                         tlast_from: -1, mark_beat: fault == FAULT_TUSER_MID ? 5 : fault == FAULT_TUSER_MISSING ? 0 : -1,
                         mark_bits: 2'b01}, id);
endtask

task automatic finish_probe(output int found);
  logic [11:0] layout[$];
  longint start;
  start = cycle;
  while (captured.size() == 0 || !captured[captured.size() - 1][121]) begin
    if (cycle - start > 20000)
      bench_fail("an 8-beat zero picture listed no complete CTU within 20000 cycles");
    @(negedge clk);
  end
  found = -1;
  for (int size = 0; size < 2; size++) begin
    bit same;
    cu_layout(probe_width(size), probe_height(size), layout);
    same = layout.size() == captured.size();
    for (int i = 0; same && i < layout.size(); i++)
      same = captured[i][121:110] == layout[i] && captured[i][127:122] == 0;
    if (same) found = size;
  end
  if (found < 0) begin
    foreach (captured[i]) $display("  probe word %0d: %s", i, cu_text(captured[i], 0, 0));
    bench_fail("zero picture listed in a size that was never written");
  end
  list_mode = LIST_CHECK;
  recon_queue.push_back(recon_job_t'{zeros: 1'b1, first: 0, count: probe_width(found) / 8, end_may_wait: 1'b0});
  while (recon_queue.size() != 0) @(negedge clk);
endtask

task automatic probe_size(output int found, input fault_t fault = FAULT_NONE);
  int id;
  queue_probe(id, fault);
  finish_probe(found);
endtask

// A zero picture framed as 128x64. Its tlast at beat 512 is a mid-CTU beat
// at the reset size 1920x1080, so the tlast sticky bit shows that size.
task automatic probe_reset_size();
  logic [63:0] status;
  int id;
  list_mode = LIST_IGNORE;
  queue_luma(luma_job_t'{id: 0, zeros: 1'b1, first: 0, count: 512, fault: FAULT_NONE, fault_beat: 0,
               tlast_from: -1, mark_beat: 511, mark_bits: 2'b10}, id);
  wait_luma_done(id, 40000, "the block took fewer than 512 beats of a picture at the reset size");
  expect_status(0, 0, 1, -1, status);
endtask

// RUNS
task automatic run_workload();
  logic [63:0] status;
  longint ctu_cycles;
  load_case("workload");
  recon_latency_low = 4;
  recon_latency_high = 4;
  play_case();
  finish_run(status);
  if (ctu_end_cycle.size() < 4) bench_fail("workload listed fewer than four CTUs");
  ctu_cycles = ctu_end_cycle[3] - ctu_end_cycle[2];
  $display("FIGURE ctu_cycles %0d", ctu_cycles);
  $display("FIGURE far_waits %0d", status[63:52]);
  if (ctu_cycles > 32768) bench_fail($sformatf("ctu_cycles %0d over the budget of 32768", ctu_cycles));
  if (status[63:52] != 0) bench_fail("far-line slots waited for their MPM list");
endtask

// One- and two-CTU-wide pictures with a slow reconstructed row. The second
// picture's CTU 1 is held back until well after CTU 0 has listed, so the beat
// that ends CTU 0 meets a first row whose next CTU has not started.
task automatic run_narrow();
  logic [63:0] status;
  int id, rest_id, split, ctus;
  load_case("narrow");
  recon_latency_low = 1500;
  recon_latency_high = 1500;
  ctus = ctus_since_reset + ctu_columns(pic_width[0]) * ctu_rows(pic_height[0]) + 1;
  split = 1;
  while (!luma_mem[pic_luma_first[1] + split - 1][160]) split++;
  configure(0);
  settle();
  play(0, id);
  wait_started(id);
  configure(1);
  settle();
  play(1, id, FAULT_NONE, 0, split);
  while (ctus_since_reset < ctus) @(negedge clk);
  repeat (recon_latency_high + 300) @(negedge clk);
  play_rest(1, split, rest_id);
  finish_run(status);
endtask

// The second picture's settings arrive with enable 0 while the first is
// searched, and enable follows once the first has finished.
task automatic run_edges();
  logic [63:0] status;
  int first_id, second_id;
  int recon_done_before;
  load_case("edges");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(0);
  settle();
  recon_done_before = recon_jobs_done;
  play(0, first_id);
  wait_started(first_id);
  configure(1, 1'b0);
  settle();
  play(1, second_id);
  while (list_jobs_done < 1 ||
         recon_jobs_done - recon_done_before < ctu_columns(pic_width[0]) * ctu_rows(pic_height[0]))
    @(negedge clk);
  repeat (1000) @(negedge clk);
  if (luma_started_id >= second_id) bench_fail("first beat of a picture taken while enable is 0");
  configure(1);
  wait_idle();
  finish_run(status);
endtask

// Each framing fault alone sets its sticky bit. The tlast fault is on a case
// picture, checked against the model. The tuser faults are on zero pictures,
// whose CU order shows that they were searched as counted.
task automatic run_framing();
  logic [63:0] status;
  int id, size;
  load_case("small");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(1);
  settle();
  play(1, id, FAULT_TLAST_MOVED, 60);
  wait_luma_done(id, 100000, "framing picture not taken");
  expect_status(-1, 0, 1, -1, status);
  wait_idle();
  clk_reset();
  write_probe_size(0);
  settle();
  probe_size(size, FAULT_TUSER_MID);
  if (size != 0) bench_fail("zero picture searched in a size that was not written last");
  expect_status(1, 1, 0, -1, status);
  clk_reset();
  expect_status(0, 0, 0, 0, status);
  write_probe_size(0);
  settle();
  probe_size(size, FAULT_TUSER_MISSING);
  if (size != 0) bench_fail("zero picture searched in a size that was not written last");
  expect_status(1, 1, 0, -1, status);
  finish_run(status);
endtask

// rst_n after one and after two writes. The reset size shows in the tlast
// sticky bit, and the written settings stay readable on the ring. The size is
// probed only once a transfer left over from before the reset would have
// reached the clk side.
task automatic run_reset_clk();
  logic [63:0] status;
  int id;
  load_case("small");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(1);
  settle();
  play(1, id);
  wait_words(pic_list_count[1] / 5);
  clk_reset();
  settle();
  probe_reset_size();
  clk_reset();
  list_mode = LIST_CHECK;
  expect_status(0, 0, 0, 0, status);

  configure(0);
  configure(1);
  settle();
  play(1, id);
  wait_words(words_checked + pic_list_count[1] / 4);
  clk_reset();
  settle();
  probe_reset_size();
  clk_reset();
  list_mode = LIST_CHECK;
  expect_status(0, 0, 0, 0, status);

  configure(1);
  settle();
  play(1, id);
  finish_run(status);
endtask

// ring_rst_n twice in one picture, after one and after two writes, then in every
// cycle of a settings transfer. The ring's first frame after each reset
// starts in the first cycle out of reset. The list is held back during the two
// writes, so that the picture is still searched at the second reset.
task automatic run_reset_ring();
  logic [63:0] status;
  logic [63:0] unused;
  int id, size, found, new_count;
  load_case("small");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(1);
  settle();
  play(1, id);
  wait_words(pic_list_count[1] / 5);
  ring_reset(4);
  @(negedge ring_clk);
  ring_frame(READ_FRAME, unused);
  ring_frame(READ_FRAME, unused);
  ready_mode = READY_LOW;
  configure(0);
  configure(1);
  ready_mode = READY_HIGH;
  wait_words(pic_list_count[1] * 3 / 4);
  ring_reset(4);
  @(negedge ring_clk);
  ring_frame(READ_FRAME, unused);
  ring_frame(READ_FRAME, unused);
  wait_idle();

  write_probe_size(0);
  settle();
  probe_size(size);
  if (size != 0) bench_fail("probe size not taken without a ring reset");
  new_count = 0;
  for (int offset = -2; offset <= 9; offset++) begin
    int next = 1 - size;
    fork
      ring_frame(settings_frame(probe_width(next), probe_height(next), 1'b1, 1'b1), unused);
      begin
        repeat (65 + offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(negedge ring_clk);
    fork
      ring_frame(READ_FRAME, unused);
      begin
        settle();
        probe_size(found);
      end
    join
    $display("ring reset acting %0d ring cycles after the settings frame ends: %s settings",
             offset + 2, found == next ? "new" : "old");
    if (offset == -2 && found == next) bench_fail("a frame ending in ring reset was applied");
    if (found == next) new_count++;
    size = found;
  end
  $display("transfer cut by ring reset: %0d of 12 ended with the new settings", new_count);
  finish_run(status);
endtask

// Both resets at their shortest, from seeded traffic on every port
task automatic run_reset_both();
  logic [63:0] status;
  logic [63:0] unused;
  int id;
  bit stop_noise = 1'b0;
  load_case("small");
  luma_rate = RATE_RANDOM;
  recon_rate = RATE_RANDOM;
  ready_mode = READY_RANDOM;
  recon_latency_low = 0;
  recon_latency_high = 400;
  configure(0);
  settle();
  play(0, id);
  fork
    begin
      repeat (random_range(1000, 8000)) @(negedge clk);
      stop_noise = 1'b1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        release_clk_reset();
        begin
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
    end
    while (!stop_noise) begin
      repeat (random_range(0, 40)) @(negedge ring_clk);
      if (!stop_noise) ring_frame(64'd0, unused);
    end
  join
  list_mode = LIST_CHECK;
  repeat (4) @(negedge ring_clk);
  expect_status(0, 0, 0, 0, status);
  if (status[31:1] != RESET_SETTINGS) bench_fail("ring settings not at their reset values");
  configure(1);
  settle();
  play(1, id);
  finish_run(status);
endtask

// Beats offered from the first cycle after each reset. The reset-size probe is
// queued while rst_n is low, so its first beat waits in luma_tvalid when the
// port may first open, and it must be counted as a picture's first. After
// ring_rst_n a write frame shifts its first bit in the ring's first cycle out
// of reset, and the size it writes must be the one searched.
task automatic run_reset_first();
  logic [63:0] status;
  int id, size;
  longint released;
  load_case("small");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(1);
  settle();
  play(1, id);
  wait_words(pic_list_count[1] / 3);

  // rst_n in mid-picture, the probe queued once the bench has flushed
  @(negedge clk);
  rst_n = 1'b0;
  repeat (4) @(negedge clk);
  list_mode = LIST_IGNORE;
  queue_luma(luma_job_t'{id: 0, zeros: 1'b1, first: 0, count: 512, fault: FAULT_NONE, fault_beat: 0,
               tlast_from: -1, mark_beat: 511, mark_bits: 2'b10}, id);
  release_clk_reset();
  released = cycle;
  wait_started(id);
  if (cycle - released != 4)
    bench_fail($sformatf("first beat offered from within rst_n taken at rising clk edge %0d after its release, not at the fourth",
                         cycle - released));
  wait_luma_done(id, 40000, "the block took fewer than 512 beats of a picture offered at the release of rst_n");
  expect_status(0, 0, 1, -1, status);
  clk_reset();
  list_mode = LIST_CHECK;

  // ring_rst_n, then a write from the first ring cycle out of reset
  ring_reset(4);
  @(negedge ring_clk);
  write_probe_size(0);
  settle();
  probe_size(size);
  if (size != 0) bench_fail("a write frame started in the first ring cycle after ring_rst_n was not applied");
  write_probe_size(1);
  settle();
  probe_size(size);
  if (size != 1) bench_fail("the write after the first frame out of ring reset was not applied");
  finish_run(status);
endtask

// rst_n and ring_rst_n each swept across a settings transfer, one clk cycle
// (rst_n) or a fraction of a ring cycle (ring_rst_n) further on each time, so
// every cycle of the settings handshake, and of the status handshake that runs
// beside it, meets the start and the end of a reset. The cut transfer may end
// either way, but the next write must reach the clk side, and the read-back
// must show the status of the clk domain.
int cross_step = 1;

task automatic run_reset_cross();
  logic [63:0] status;
  logic [63:0] unused;
  int size, found, offsets;
  int new_count, old_count;
  int held_new_count, held_old_count;
  bit tall;
  load_case("small");
  load_settings_probe();
  recon_latency_low = 16;
  recon_latency_high = 16;
  void'($value$plusargs("cross_step=%d", cross_step));
  write_probe_size(0);
  settle();
  probe_size(size);

  // rst_n from 63 clk cycles before the frame end to 72 after it. At its minimum of 53 clk
  // cycles this takes its release, as well as its start, across the transfer. The count
  // starts seven ring cycles (about 74 clk cycles) before the frame end.
  offsets = 0;
  for (int offset = -63; offset <= 72; offset += cross_step) begin
    fork
      ring_frame(settings_frame(probe_width(1 - size), probe_height(1 - size), 1'b1, 1'b1), unused);
      begin
        repeat (58) @(negedge ring_clk);
        repeat (offset + 74) @(negedge clk);
        rst_n = 1'b0;
        release_clk_reset();
      end
    join
    write_probe_size(size);
    settle();
    probe_size(found);
    if (found != size)
      bench_fail($sformatf("rst_n %0d clk cycles after a settings frame ended: the next write was not applied", offset));
    offsets++;
  end
  expect_status(1, 0, 0, 0, status);
  $display("rst_n swept over a settings transfer at %0d offsets", offsets);

  // rst_n at its minimum with a settings frame in flight that ends at the first to the
  // seventh rising ring_clk edge after rst_n rises. From the fourth edge on the write must
  // be in force once 16 ring_clk and 40 clk cycles have passed after the frame end. An
  // earlier write may be lost, so it is written again.
  for (int lead = 60; lead >= 54; lead--) begin
    int next = 1 - size;
    int edges = 0;
    bit ended = 1'b0;
    fork
      begin
        ring_frame(settings_frame(probe_width(next), probe_height(next), 1'b1, 1'b1), unused);
        ended = 1'b1;
      end
      begin
        repeat (lead) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b0;
        release_clk_reset();
        do begin
          @(posedge ring_clk);
          edges++;
        end while (!ended);
      end
    join
    fork
      repeat (16) @(posedge ring_clk);
      repeat (40) @(posedge clk);
    join
    if (edges >= 4) begin
      probe_size(found);
      if (found != next)
        bench_fail($sformatf("a settings frame ending at rising ring_clk edge %0d after rst_n rose was not in force 16 ring_clk cycles later",
                             edges));
      $display("rst_n at its minimum, settings frame ending at rising ring_clk edge %0d after its release: in force", edges);
    end else begin
      write_probe_size(next);
      settle();
      $display("rst_n at its minimum, settings frame ending at rising ring_clk edge %0d after its release: may be lost, not checked",
               edges);
    end
    size = next;
  end

  // ring_rst_n from 2 ring cycles before the frame end to 9 after it, in half cycles.
  // Each cut write also sets enable, with a probe's first beat waiting for it.
  new_count = 0;
  old_count = 0;
  held_new_count = 0;
  held_old_count = 0;
  tall = 1'b0;
  for (int half = -4; half <= 18; half += cross_step) begin
    int ctus = ctus_since_reset;
    int id;
    bit took_new;
    ring_frame(settings_frame(probe_width(size), probe_height(size), 1'b0, 1'b1), unused);
    settle();
    queue_probe(id);
    enable_awaited = 1'b1;
    enable_taken_edges = -1;
    ready_mode = READY_LOW;
    fork
      ring_frame(settings_frame(probe_width(1 - size), probe_height(1 - size), 1'b1, 1'b1), unused);
      begin
        repeat (63) @(negedge ring_clk);
        #(real'(half + 4) * RING_PERIOD_NS / 2.0 + 0.3);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(negedge ring_clk);
    ring_frame(READ_FRAME, unused);
    ring_frame(READ_FRAME, status);
    if (status[31:1] != RESET_SETTINGS)
      bench_fail($sformatf("read-back settings %s after ring_rst_n", settings_text(status[31:1])));
    if (int'(status[47:32]) != ctus)
      bench_fail($sformatf("read-back CTU count %0d after ring_rst_n, %0d listed", status[47:32], ctus));
    ready_mode = READY_HIGH;
    settle();
    enable_awaited = 1'b0;
    took_new = luma_started_id >= id;
    if (!took_new) ring_frame(settings_frame(probe_width(size), probe_height(size), 1'b1, 1'b1), unused);
    finish_probe(found);
    if (found != (took_new ? 1 - size : size))
      bench_fail($sformatf("ring_rst_n %0d half ring cycles after a settings frame ended: enable and size of the cut write took effect apart", half));
    if (took_new)
      $display("ring_rst_n %0d half ring cycles after the frame end: new settings, first beat taken with ring_rst_n low at %0d clk edges",
               half, enable_taken_edges);
    else
      $display("ring_rst_n %0d half ring cycles after the frame end: old settings", half);
    if (found == size) old_count++;
    else new_count++;
    write_probe_size(1 - found);
    settle();
    probe_size(size);
    if (size != 1 - found)
      bench_fail($sformatf("ring_rst_n %0d half ring cycles after a settings frame ended: the next write was not applied", half));

    // Same offset with enable 1 and a cut write that changes width, height and far lines.
    // The settings probe goes 3 or 4 clk edges into the reset, after the last capture the
    // clk side may make, and again once it has listed, with ring_rst_n held low until the
    // second has started.
    begin
      logic [30:0] wide = {1'b0, 1'b1, 16'd16, 13'd32};   // far, enable, height, width
      logic [30:0] narrow = {1'b1, 1'b1, 16'd32, 13'd16};
      logic [30:0] held, cut, early, late;
      int early_edges, late_edges;
      bit early_far_seen, late_far_seen;
      held = tall ? narrow : wide;
      cut = tall ? wide : narrow;
      ring_frame({32'd0, held, 1'b1}, unused);
      settle();
      fork
        ring_frame({32'd0, cut, 1'b1}, unused);
        begin
          repeat (63) @(negedge ring_clk);
          #(real'(half + 4) * RING_PERIOD_NS / 2.0 + 0.3);
          ring_rst_n = 1'b0;
          while (ring_low_edges == 0) @(negedge clk);
          start_settings_probe(early_edges);
          finish_settings_probe(early, early_far_seen);
          start_settings_probe(late_edges);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          finish_settings_probe(late, late_far_seen);
        end
      join
      check_settings_held(early, early_edges, late, late_edges, early_far_seen && late_far_seen,
                          $sformatf("ring_rst_n %0d half ring cycles after a settings frame ended", half));
      if (early != held && early != cut)
        bench_fail($sformatf("ring_rst_n %0d half ring cycles after a settings frame ended: a picture started %0d clk edges into ring_rst_n was searched at %s, neither the %s before the cut write nor the %s it wrote",
                             half, early_edges, probe_text(early, early_far_seen), probe_text(held, 1'b1), probe_text(cut, 1'b1)));
      $display("ring_rst_n %0d half ring cycles after the frame end, enable 1: %s settings, %s from clk edge %0d to %0d of the reset",
               half, early == cut ? "new" : "old", probe_text(early, 1'b1), early_edges, late_edges);
      if (early == cut) begin
        held_new_count++;
        tall = !tall;
      end else begin
        held_old_count++;
      end
    end
  end
  $display("ring_rst_n swept over a settings transfer: %0d kept the old settings, %0d took the new", old_count, new_count);
  $display("with enable 1: %0d kept the old width, height and far lines, %0d took the new", held_old_count, held_new_count);
  if (old_count == 0 || new_count == 0) bench_fail("the ring_rst_n sweep did not reach both outcomes");
  finish_run(status);
endtask

// POWER-UP
// A 1920x1080 picture of which only CTU 0 is sent, zero but for the settings probe's
// far-line pattern in quadrant 0: flat rows 4 and 6 over a zero row 7 above a flat CU at
// (0, 8). With far lines on, a far-line candidate of that CU costs 0 and ranks first.
localparam int RESET_PICTURE_BEATS = 1024;
localparam int RESET_ROW_BEATS = 1920 / 8;
localparam int RING_RESET_SHORTEST = 4;   // ring_clk cycles

task automatic load_reset_picture();
  logic [168:0] word;
  for (int beat = 0; beat < RESET_PICTURE_BEATS; beat++) begin
    bit reference = beat >= 16 && beat < 24;
    bit flat = beat inside {32, 33, 48, 49};
    word = '0;
    for (int row = 0; row < 4; row++)
      if (flat || (reference && row % 2 == 0))
        for (int column = 0; column < 4; column++) word[10 * (4 * row + column) +: 10] = 10'd1020;
    word[161] = beat == 0;
    word[160] = beat == RESET_PICTURE_BEATS - 1;
    luma_mem[beat] = word;
  end
endtask

task automatic queue_reset_picture(output int id);
  list_mode = LIST_CAPTURE;
  captured.delete();
  queue_luma(luma_job_t'{id: 0, zeros: 1'b0, first: 0, count: RESET_PICTURE_BEATS, fault: FAULT_NONE, fault_beat: 0,
                         tlast_from: -1, mark_beat: -1, mark_bits: 2'b00}, id);
endtask

// Called once the picture's first beat is taken. Row 0 of the reconstructed row must be
// 240 beats wide: the block takes those and the first beat of row 1, which waits in its
// beat register because row 1 has not started, and then holds recon_ready low. The first
// CUs must list in the order of a 1920x1080 picture, one of them with a far-line rank.
// Both reconstructed jobs may wait, so that a row of another width fails here rather than
// in the general recon_ready check.
task automatic check_reset_picture(string when);
  logic [11:0] layout[$];
  longint start = cycle;
  longint progress = cycle;
  int recon_start = recon_jobs_done;
  int beats = 0;
  bit far = 1'b0;
  recon_queue.push_back(recon_job_t'{zeros: 1'b1, first: 0, count: RESET_ROW_BEATS + 1, end_may_wait: 1'b1});
  recon_queue.push_back(recon_job_t'{zeros: 1'b1, first: 0, count: 1, end_may_wait: 1'b1});
  recon_allowed_at.push_back(cycle);
  recon_allowed_at.push_back(cycle);

  while (recon_jobs_done == recon_start) begin
    if (recon_beat != beats) progress = cycle;
    beats = recon_beat;
    if (cycle - progress > 48)
      bench_fail($sformatf("%s: the block took %0d reconstructed beats and then held recon_ready low, a row of %0d samples where 1920 are in force",
                           when, beats, 8 * (beats - 1)));
    @(negedge clk);
  end
  while (captured.size() < 5) begin
    if (cycle - start > 20000)
      bench_fail($sformatf("%s: %0d list words within 20000 cycles of the first beat", when, captured.size()));
    @(negedge clk);
  end
  repeat (1000) @(negedge clk);
  if (recon_jobs_done != recon_start + 1 || recon_beat != 0)
    bench_fail($sformatf("%s: the block took more than %0d reconstructed beats, a row wider than the 1920 samples in force",
                         when, RESET_ROW_BEATS + 1));

  cu_layout(128, 128, layout);
  for (int i = 0; i < 5; i++) begin
    if (captured[i][121:110] != layout[i] || captured[i][127:122] != 0) begin
      foreach (captured[j]) $display("  list word %0d: %s", j, cu_text(captured[j], 0, 0));
      bench_fail($sformatf("%s: list word %0d out of the CU order of a 1920x1080 picture", when, i));
    end
    for (int rank = 0; rank < 6; rank++)
      if (captured[i][9 * rank + 7 +: 2] != 0) far = 1'b1;
  end
  if (!far) begin
    for (int i = 0; i < 5; i++) $display("  list word %0d: %s", i, cu_text(captured[i], 0, 0));
    bench_fail($sformatf("%s: no far-line rank in the first five list words, so far lines are off", when));
  end
  if (!failed)
    $display("%s: first CUs listed in 1920x1080 order with a far-line rank, %0d reconstructed beats taken before recon_ready stayed low",
             when, RESET_ROW_BEATS + 1);
endtask

// Power-up from the state that +verilator+rand+reset+2 gives every register, each reset at
// its minimum. With +gap of 0 or more, rst_n is low from time 0 and ring_rst_n follows gap clk
// cycles after rst_n rises. With a negative gap, both are low from time 0 and rst_n rises
// -gap clk cycles after ring_rst_n, or later at its minimum. No write is made, so once both
// are over a picture must be searched at the reset settings, whatever request either side
// held from power-up. Then rst_n alone, with the picture offered from within it, so that
// its first beat is taken at the fourth rising clk edge.
task automatic run_reset_power();
  logic [63:0] status;
  int gap = 5;
  int id;
  longint offered, released;
  string order;
  void'($value$plusargs("gap=%d", gap));
  load_reset_picture();
  if (gap >= 0) begin
    ring_rst_n = 1'b1;
    release_clk_reset();
    repeat (gap) @(negedge clk);
    ring_rst_n = 1'b0;
    #(RING_RESET_SHORTEST * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    order = $sformatf("ring_rst_n %0d clk cycles after rst_n", gap);
  end else begin
    #(RING_RESET_SHORTEST * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    released = cycle;
    repeat (-gap) @(negedge clk);
    release_clk_reset();
    order = $sformatf("rst_n %0d clk cycles after ring_rst_n", cycle - released);
  end

  // The picture is offered once a request left from power-up would be in force.
  fork
    repeat (16) @(posedge ring_clk);
    repeat (40) @(posedge clk);
  join
  @(negedge clk);
  queue_reset_picture(id);
  offered = cycle;
  while (luma_started_id < id) begin
    if (cycle - offered > 16)
      bench_fail("first beat of a 1920x1080 picture not taken within 16 cycles after both resets, as if enable were 0");
    @(negedge clk);
  end
  check_reset_picture({"power-up, ", order});

  @(negedge clk);
  rst_n = 1'b0;
  repeat (4) @(negedge clk);
  queue_reset_picture(id);
  release_clk_reset();
  offered = cycle;
  while (luma_started_id < id) begin
    if (cycle - offered > 16)
      bench_fail("first beat of a 1920x1080 picture offered from within rst_n not taken within 16 cycles of its release");
    @(negedge clk);
  end
  if (cycle - offered != 4)
    bench_fail($sformatf("first beat offered from within rst_n taken at rising clk edge %0d after its release, not at the fourth",
                         cycle - offered));
  check_reset_picture("rst_n alone, first beat at the fourth rising clk edge");

  clk_reset();
  list_mode = LIST_CHECK;
  expect_status(0, 0, 0, 0, status);
  if (status[31:1] != RESET_SETTINGS) bench_fail("ring settings not at their reset values after ring_rst_n");
endtask

// READ-BACK IN RESET
// Counts and sticky bits must read zero in a read-back word loaded 6 or more ring_clk
// cycles after rst_n falls.
localparam int READBACK_ZERO_RING_CYCLES = 6;

// One beat of a picture with tlast high, which sets the tlast sticky bit at any allowed size
task automatic queue_early_tlast(output int id);
  queue_luma(luma_job_t'{id: 0, zeros: 1'b1, first: 0, count: 1, fault: FAULT_NONE, fault_beat: 0,
                         tlast_from: -1, mark_beat: 0, mark_bits: 2'b10}, id);
endtask

task automatic check_reset_readback(logic [63:0] word, realtime loaded, realtime fall, inout int checked,
                                    inout real first_lag);
  if (loaded - fall < READBACK_ZERO_RING_CYCLES * RING_PERIOD_NS) return;
  if (word[63:32] != 0)
    bench_fail($sformatf("read-back word loaded %0.2f ring cycles after rst_n fell shows CTUs %0d, sticky tuser %0d tlast %0d, far-line waits %0d, expected zero",
                         (loaded - fall) / RING_PERIOD_NS, word[47:32], word[48], word[49], word[63:52]));
  if (checked == 0) first_lag = (loaded - fall) / RING_PERIOD_NS;
  checked++;
endtask

// First a long rst_n with read frames back to back, the first word loaded about 6.5 ring
// cycles after the fall. Then rst_n at its minimum, falling 60 to 70 ns before a word is
// loaded and 1 ns earlier each time, with a sticky bit set before each fall and shown in
// the word before.
task automatic run_reset_readback();
  localparam realtime HOLD_NS = 10000.0;
  logic [63:0] status, word, unused;
  realtime fall, loaded;
  real first_lag = -1.0;
  real lag_low = 1.0e9;
  real lag_high = 0.0;
  int id, checked;
  load_case("strip");
  recon_latency_low = 16;
  recon_latency_high = 16;
  configure(1);
  settle();
  play(1, id);
  wait_idle();
  expect_status(2, 0, 0, -1, status);

  // Long rst_n
  fork
    ring_frame(READ_FRAME, unused);
    begin
      repeat (59) @(negedge ring_clk);
      @(negedge clk);
      rst_n = 1'b0;
      fall = $realtime;
    end
  join
  loaded = $realtime + RING_PERIOD_NS / 2.0;
  checked = 0;
  while ($realtime - fall < HOLD_NS - 70.0 * RING_PERIOD_NS) begin
    ring_frame(READ_FRAME, word);
    check_reset_readback(word, loaded, fall, checked, first_lag);
    loaded = $realtime + RING_PERIOD_NS / 2.0;
  end
  while ($realtime - fall < HOLD_NS) @(negedge clk);
  release_clk_reset();
  ring_frame(READ_FRAME, word);
  check_reset_readback(word, loaded, fall, checked, first_lag);
  $display("rst_n low for %0.0f ns: %0d read-back words loaded during it checked, the first %0.2f ring cycles after it fell, all with zero status",
           $realtime - fall, checked, first_lag);
  if (checked < 10) bench_fail($sformatf("only %0d read-back words checked during rst_n", checked));

  // Shortest rst_n just over 6 ring cycles before the load
  queue_early_tlast(id);
  ring_frame(READ_FRAME, unused);
  for (int step = 0; step < 10; step++) begin
    realtime load;
    fork
      ring_frame(READ_FRAME, word);
      begin
        @(negedge ring_clk);
        load = $realtime + 64.5 * RING_PERIOD_NS;
        #(load - $realtime - READBACK_ZERO_RING_CYCLES * RING_PERIOD_NS - 1.05 - step);
        @(negedge clk);
        rst_n = 1'b0;
        fall = $realtime;
        release_clk_reset();
      end
    join
    if (word[49] !== 1'b1)
      bench_fail($sformatf("read-back word loaded before rst_n is %h, without the tlast sticky bit that the sweep relies on", word));
    queue_early_tlast(id);
    ring_frame(READ_FRAME, word);
    check_reset_readback(word, load, fall, checked, first_lag);
    if (load - fall < lag_low) lag_low = load - fall;
    if (load - fall > lag_high) lag_high = load - fall;
  end
  $display("rst_n at its minimum falling %0.2f to %0.2f ns before a read-back word was loaded: 10 words with zero status",
           lag_low, lag_high);
  clk_reset();

  configure(1);
  settle();
  play(1, id);
  finish_run(status);
endtask

// RESET IN A STATUS TRANSFER
// rst_n at its minimum, falling 120 to 215 clk cycles after the last release and one cycle
// later each time. The status handshake starts again at each release and its cycle is
// under 80 clk cycles, so the falls meet every phase of a transfer. A beat with tlast high
// just after each release sets a sticky bit that the next status request carries, so the
// word held for the ring side changes at the next reset. a_status_hold in the ring checks
// that the word stays while the ring side may copy it.
localparam int STATUS_SWEEP_START = 120;
localparam int STATUS_SWEEP_OFFSETS = 96;

task automatic run_reset_status();
  logic [63:0] status;
  list_mode = LIST_IGNORE;
  for (int offset = 0; offset < STATUS_SWEEP_OFFSETS; offset++) begin
    int id;
    queue_early_tlast(id);
    repeat (STATUS_SWEEP_START + offset) @(negedge clk);
    rst_n = 1'b0;
    release_clk_reset();
  end
  list_mode = LIST_CHECK;
  expect_status(0, 0, 0, 0, status);
  $display("rst_n at its minimum swept over the status handshake at %0d offsets, %0d to %0d clk cycles after the release before",
           STATUS_SWEEP_OFFSETS, STATUS_SWEEP_START, STATUS_SWEEP_START + STATUS_SWEEP_OFFSETS - 1);
endtask

// HELD QUADRANT
// In each picture of the strip case the last CU sits alone in the quadrant that the
// picture's last luma beat completes, and follows the last CU of the quadrant before.
// Holding that beat for a swept number of cycles moves the CU's lines across the end
// of the CU before. The CU must start as soon as both allow, so its list word comes
// at the later of the word with the beat on time and the beat's release plus the lag
// measured with the beat held long. Ingest takes a beat at most every second cycle,
// so the lag is measured for both phases of the hold.
task automatic play_held(input int pic, input int hold, output longint listed);
  int id, rest_id, split, ctus;
  longint start;
  split = pic_luma_count[pic] - 1;
  ctus = ctu_end_cycle.size() + ctu_columns(pic_width[pic]) * ctu_rows(pic_height[pic]);
  $display("picture %0d with its last beat held %0d cycles", pic, hold);
  play(pic, id, FAULT_NONE, 0, split);
  wait_started(id);
  start = cycle;
  while (cycle < start + hold) @(negedge clk);
  play_rest(pic, split, rest_id);
  while (ctu_end_cycle.size() < ctus) begin
    if (cycle - start > hold + 20000) bench_fail($sformatf("picture %0d held %0d cycles did not list its last CTU", pic, hold));
    @(negedge clk);
  end
  listed = ctu_end_cycle[ctus - 1] - start;
  wait_idle();
endtask

task automatic run_held_quadrant();
  localparam int LONG_HOLD = 800;
  localparam int SWEEP = 12;
  logic [63:0] status;
  longint on_time, listed, expected;
  longint lag [2];
  int crossing, behind, waited;
  load_case("strip");
  recon_latency_low = 4;
  recon_latency_high = 4;

  for (int pic = 0; pic < pictures; pic++) begin
    configure(pic);
    settle();
    play_held(pic, 0, on_time);
    for (int phase = 0; phase < 2; phase++) begin
      play_held(pic, LONG_HOLD + phase, listed);
      lag[phase] = listed - LONG_HOLD - phase;
    end
    crossing = int'(on_time - lag[0]);
    if (crossing - SWEEP < 0 || crossing + SWEEP >= LONG_HOLD)
      bench_fail($sformatf("picture %0d: last CU listed %0d cycles after the first beat on time, lags %0d and %0d",
                           pic, on_time, lag[0], lag[1]));

    behind = 0;
    waited = 0;
    for (int hold = crossing - SWEEP; hold <= crossing + SWEEP; hold++) begin
      play_held(pic, hold, listed);
      expected = hold + lag[hold % 2];
      if (expected > on_time) waited++;
      else behind++;
      if (expected < on_time) expected = on_time;
      if (listed != expected)
        bench_fail($sformatf("picture %0d, last beat held %0d cycles: last CU listed %0d cycles after the first beat, expected %0d (on time %0d, lags %0d and %0d)",
                             pic, hold, listed, expected, on_time, lag[0], lag[1]));
    end
    $display("held quadrant, picture %0d: last CU listed %0d cycles after the first beat on time, %0d and %0d after a late beat; %0d holds behind the CU before, %0d waiting for the lines",
             pic, on_time, lag[0], lag[1], behind, waited);
    if (behind == 0 || waited == 0) bench_fail($sformatf("picture %0d: the hold sweep did not cross the end of the CU before", pic));
  end
  finish_run(status);
endtask

// DIRECTOR
initial begin : director
  string test;
  int seed;
  logic [63:0] status;
  test = "workload";
  seed = 1;
  void'($value$plusargs("test=%s", test));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("pic=%d", only_pic));
  random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
  if (random_state == 0) random_state = 1;
  $display("test %s, seed %0d, clk period %0.4f ns", test, seed, clk_period_ns);
  if (test != "reset_power") power_on();
  case (test)
    "workload": run_workload();
    "edges": run_edges();
    "narrow": run_narrow();
    "partial": begin
      load_case("partial");
      recon_latency_low = 0;
      recon_latency_high = 0;
      play_case();
      finish_run(status);
    end
    "flat": begin
      load_case("flat");
      recon_latency_low = 16;
      recon_latency_high = 16;
      play_case();
      finish_run(status);
    end
    "backpressure": begin
      load_case("small");
      ready_mode = READY_RANDOM;
      recon_latency_low = 16;
      recon_latency_high = 16;
      play_case();
      finish_run(status);
    end
    "starved": begin
      load_case("small");
      luma_rate = RATE_STARVED;
      recon_latency_low = 300;
      recon_latency_high = 3000;
      play_case();
      finish_run(status);
    end
    "framing": run_framing();
    "held_quadrant": run_held_quadrant();
    "reset_clk": run_reset_clk();
    "reset_ring": run_reset_ring();
    "reset_both": run_reset_both();
    "reset_first": run_reset_first();
    "reset_cross": run_reset_cross();
    "reset_power": run_reset_power();
    "reset_readback": run_reset_readback();
    "reset_status": run_reset_status();
    default: bench_fail({"unknown test ", test});
  endcase
  if (!failed) begin
    $display("run %s: %0d list words checked in %0d clk cycles, recon_ready low for up to %0d cycles",
             test, words_checked, cycle, recon_low_max);
    $display("BENCH PASS");
  end
  $finish;
end
