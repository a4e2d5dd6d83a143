// Testbench of the intra mode search unit, checking every port against the reference model's cases.
`timescale 1ns/1ps

module ims_tb;
  import ims_pkg::*;

  localparam int STALL_LIMIT = 60000;           // clk cycles without any transfer
  localparam longint RUN_LIMIT = 4000000;       // clk cycles a run
  localparam int RECON_LOW_LIMIT = 64;          // clk cycles recon_ready may stay low after a beat that overwrites nothing still read
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [30:0] RESET_SETTINGS = {1'b1, 1'b1, 16'd1080, 13'd1920};

  // A read frame has bit 1 set, so a ring that drops the first bit of a frame
  // turns it into a write that the read-back check then shows.
  localparam logic [63:0] READ_FRAME = 64'h2;

  typedef enum int {RATE_FULL, RATE_RANDOM, RATE_STARVED} rate_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_t;
  typedef enum int {LIST_CHECK, LIST_CAPTURE, LIST_IGNORE} list_mode_t;
  typedef enum int {FAULT_NONE, FAULT_TUSER_MID, FAULT_TUSER_MISSING, FAULT_TLAST_MOVED} fault_t;

  typedef struct {
    int         id;          // order in which jobs were queued
    bit         zeros;       // all-zero picture with its own framing
    int         first;
    int         count;
    fault_t     fault;
    int         fault_beat;
    int         tlast_from;  // beat that loses its tlast with FAULT_TLAST_MOVED
    int         mark_beat;   // beat whose acceptance sets sticky bits, -1 for none
    logic [1:0] mark_bits;   // {tlast, tuser}
  } luma_job_t;

  typedef struct {
    bit zeros;
    int first;
    int count;
    bit end_may_wait;   // last beat ends a CTU in a middle row and may wait for the next CTU
  } recon_job_t;

  typedef struct {
    int first;
    int count;
    int pic;
  } list_job_t;

  // DUT
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [159:0]           luma_tdata = '0;
  logic                   luma_tvalid = 1'b0;
  logic                   luma_tready;
  logic                   luma_tlast = 1'b0;
  logic                   luma_tuser = 1'b0;
  logic [79:0]            recon_data = '0;
  logic                   recon_valid = 1'b0;
  logic                   recon_ready;
  logic [LIST_W-1:0]      list_data;
  logic                   list_valid;
  logic                   list_ready = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_frame_in = 1'b0;
  logic                   ring_in = 1'b0;
  logic                   ring_frame_out;
  logic                   ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  ims dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .luma_tdata     (luma_tdata),
    .luma_tvalid    (luma_tvalid),
    .luma_tready    (luma_tready),
    .luma_tlast     (luma_tlast),
    .luma_tuser     (luma_tuser),
    .recon_data     (recon_data),
    .recon_valid    (recon_valid),
    .recon_ready    (recon_ready),
    .list_data      (list_data),
    .list_valid     (list_valid),
    .list_ready     (list_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_frame_in  (ring_frame_in),
    .ring_in        (ring_in),
    .ring_frame_out (ring_frame_out),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // VERDICT
  longint cycle = 0;
  bit failed = 1'b0;

  function automatic void bench_fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (clk cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  int only_pic = -1;   // +pic: play this picture of the case alone

  // RANDOM
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  real clk_period_ns = 0.9469;

  initial begin : clock_clk
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts off the clk grid, so that edges of the two rarely meet.
  initial begin : clock_ring
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  `include "ims_tb_case.svh"

  // RESET LENGTH
  // rst_n must stay low for 8 clk cycles and 5 ring_clk cycles, so that the ring side of
  // both handshakes is idle before the clk side launches again. Every pulse is measured.
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 5;

  realtime clk_reset_fall_time = 0.0;
  longint  clk_reset_fall_cycle = 0;

  function automatic bit clk_reset_long_enough();
    return cycle - clk_reset_fall_cycle >= RESET_CLK_CYCLES &&
           $realtime - clk_reset_fall_time >= RESET_RING_CYCLES * RING_PERIOD_NS;
  endfunction

  always @(negedge rst_n) begin : reset_fall
    clk_reset_fall_time = $realtime;
    clk_reset_fall_cycle = cycle;
  end

  always @(posedge rst_n) begin : reset_rise
    if (!clk_reset_long_enough())
      bench_fail($sformatf("rst_n released after %0d clk cycles and %0.3f ns, below the minimum of %0d clk and %0d ring_clk cycles",
                           cycle - clk_reset_fall_cycle, $realtime - clk_reset_fall_time,
                           RESET_CLK_CYCLES, RESET_RING_CYCLES));
  end

  // CLK SIDE STATE
  logic [2:0] rst_history = 3'b111;   // rst_n at the last three clk edges, newest in bit 0
  bit         clk_armed = 1'b0;
  longint     last_transfer = 0;
  int         clk_resets = 0;
  int         rst_high_edges = 0;     // rising clk edges since rst_n rose, this one included

  luma_job_t  luma_queue[$];
  luma_job_t  luma_job = '{id: -1, zeros: 1'b0, first: 0, count: 0, fault: FAULT_NONE, fault_beat: 0,
                            tlast_from: -1, mark_beat: -1, mark_bits: 2'b00};
  bit         luma_busy = 1'b0;
  bit         luma_hold = 1'b0;
  int         luma_beat = 0;
  int         luma_jobs_queued = 0;
  int         luma_started_id = -1;
  int         luma_done_id = -1;
  rate_t      luma_rate = RATE_FULL;
  int         starve_gap = 0;
  int         starve_burst = 1;

  recon_job_t recon_queue[$];
  longint     recon_allowed_at[$];    // cycle from which each listed CTU's beats may go
  bit         recon_hold = 1'b0;
  int         recon_beat = 0;
  int         recon_jobs_done = 0;
  rate_t      recon_rate = RATE_FULL;
  int         recon_latency_low = 8;
  int         recon_latency_high = 8;
  int         recon_low = 0;          // clk cycles since recon_ready was last high
  int         recon_low_max = 0;
  bit         recon_may_hold = 1'b0;  // last beat taken ends a CTU in a middle row

  list_job_t    list_queue[$];
  list_mode_t   list_mode = LIST_CHECK;
  logic [127:0] captured[$];
  int           list_word = 0;
  int           list_ctu = 0;
  int           list_jobs_done = 0;
  int           words_checked = 0;
  ready_t       ready_mode = READY_HIGH;
  int           ready_stall = 0;
  bit           list_pending = 1'b0;
  logic [127:0] list_held = '0;

  int     ctus_since_reset = 0;
  longint ctu_end_cycle[$];           // cycle of every CTU's last list word
  bit     sticky_tuser_expected = 1'b0;
  bit     sticky_tlast_expected = 1'b0;

  // CLK SIDE
  // Inputs change with nonblocking assignments at the rising edge, and outputs
  // are read at the same edge, before the block updates them.
  always @(posedge clk) begin : clk_side
    bit in_reset;
    bit reset_edge;
    cycle++;
    in_reset = clk_armed && !rst_history[2];
    reset_edge = !rst_history[1];

    // RESET AND HANDSHAKE RULES
    // No picture is in progress after rst_n and enable is back at 1, so the port must be
    // open at the fourth edge whether or not a beat is offered.
    rst_high_edges = rst_n ? rst_high_edges + 1 : 0;
    if (clk_armed && rst_high_edges == 4)
      assert (luma_tready) else bench_fail("luma_tready low at the fourth rising clk edge after rst_n rose");
    if (in_reset) begin
      assert (!luma_tready && !recon_ready && !list_valid)
        else bench_fail($sformatf("port open while rst_n holds the block in reset: luma_tready %b recon_ready %b list_valid %b",
                                  luma_tready, recon_ready, list_valid));
    end else if (clk_armed) begin
      assert (!$isunknown({luma_tready, recon_ready, list_valid}))
        else bench_fail("X on luma_tready, recon_ready or list_valid");
      if (list_valid)
        assert (!$isunknown(list_data)) else bench_fail("X on list_data while list_valid");
      if (list_pending)
        assert (list_valid && list_data == list_held)
          else bench_fail($sformatf("list word withdrawn or changed before list_ready: held %h, now valid %b data %h",
                                    list_held, list_valid, list_data));
    end
    if (luma_hold)
      assert (luma_tvalid) else bench_fail("luma_tvalid dropped before the beat was taken");
    if (recon_hold)
      assert (recon_valid) else bench_fail("recon_valid dropped before the beat was taken");

    // A beat is held inside the block only when it would overwrite samples that
    // a CTU still reads, so recon_ready stays low for long only after such a beat.
    if (!in_reset && clk_armed && !recon_ready) begin
      recon_low++;
      if (recon_low > RECON_LOW_LIMIT && !recon_may_hold)
        bench_fail($sformatf("recon_ready low for %0d cycles after a beat that overwrites nothing still read", recon_low));
    end else begin
      if (!in_reset && !recon_may_hold && recon_low > recon_low_max) recon_low_max = recon_low;
      recon_low = 0;
    end
    list_pending = !in_reset && list_valid && !list_ready;
    list_held = list_data;

    // TRANSFERS
    if (!in_reset && clk_armed) begin
      if (list_valid && list_ready) take_list_word(list_data);
      if (recon_valid && recon_ready) take_recon_beat();
      if (luma_tvalid && luma_tready) take_luma_beat();
    end
    if (reset_edge && rst_history[2]) flush_clk_side();

    // NEXT CYCLE
    drive_list_ready(reset_edge);
    drive_recon(reset_edge);
    drive_luma(reset_edge);

    if (cycle - last_transfer > STALL_LIMIT)
      bench_fail($sformatf("deadlock: no transfer on any port for %0d cycles (list words checked %0d, luma beat %0d of job %0d)",
                           STALL_LIMIT, words_checked, luma_beat, luma_job.id));
    if (cycle > RUN_LIMIT) bench_fail("run longer than the testbench's limit");
    rst_history = {rst_history[1:0], rst_n};
    if (cycle >= 3) clk_armed = 1'b1;
  end

  // Everything in flight is dropped at the first edge that resets the block.
  task automatic flush_clk_side();
    luma_queue.delete();
    luma_busy = 1'b0;
    luma_hold = 1'b0;
    recon_queue.delete();
    recon_allowed_at.delete();
    recon_hold = 1'b0;
    recon_beat = 0;
    recon_low = 0;
    recon_may_hold = 1'b0;
    list_queue.delete();
    list_word = 0;
    list_ctu = 0;
    list_pending = 1'b0;
    ctus_since_reset = 0;
    sticky_tuser_expected = 1'b0;
    sticky_tlast_expected = 1'b0;
    clk_resets++;
  endtask

  // LIST
  task automatic take_list_word(logic [127:0] word);
    last_transfer = cycle;
    case (list_mode)
      LIST_CHECK: begin
        if (list_queue.size() == 0)
          bench_fail({"list word when none is expected: ", cu_text(word, 0, 0)});
        check_list_word(word);
      end
      LIST_CAPTURE: captured.push_back(word);
      default: ;
    endcase
    if (word[121]) begin
      ctus_since_reset++;
      ctu_end_cycle.push_back(cycle);
      recon_allowed_at.push_back(cycle + random_range(recon_latency_low, recon_latency_high));
    end
  endtask

  task automatic check_list_word(logic [127:0] word);
    list_job_t job = list_queue[0];
    logic [127:0] expected = list_mem[job.first + list_word][127:0];
    int columns = ctu_columns(pic_width[job.pic]);
    int cx = 128 * (list_ctu % columns);
    int cy = 128 * (list_ctu / columns);
    if (word !== expected) begin
      $display("list word %0d of picture %0d in case %s, CTU %0d at (%0d, %0d):",
               list_word, job.pic, case_name, list_ctu, cx, cy);
      $display("  expected %h  %s", expected, cu_text(expected, cx, cy));
      $display("  received %h  %s", word, cu_text(word, cx, cy));
      bench_fail("list word differs from the model");
    end
    words_checked++;
    list_word++;
    if (word[121]) list_ctu++;
    if (list_word == job.count) begin
      void'(list_queue.pop_front());
      list_word = 0;
      list_ctu = 0;
      list_jobs_done++;
    end
  endtask

  task automatic drive_list_ready(bit in_reset);
    if (in_reset || ready_mode == READY_HIGH) begin
      list_ready <= 1'b1;
    end else if (ready_mode == READY_LOW) begin
      list_ready <= 1'b0;
    end else if (ready_stall > 0) begin
      ready_stall--;
      list_ready <= 1'b0;
    end else if (random_range(0, 2047) == 0) begin
      ready_stall = random_range(100, 800);
      list_ready <= 1'b0;
    end else begin
      list_ready <= random_word() % 2 == 0;
    end
  endtask

  // RECONSTRUCTED ROW
  task automatic take_recon_beat();
    last_transfer = cycle;
    recon_hold = 1'b0;
    recon_may_hold = recon_queue[0].end_may_wait && recon_beat == recon_queue[0].count - 1;
    recon_beat++;
    if (recon_beat == recon_queue[0].count) begin
      void'(recon_queue.pop_front());
      void'(recon_allowed_at.pop_front());
      recon_beat = 0;
      recon_jobs_done++;
    end
  endtask

  // In reset the port sees a beat that it must not take.
  task automatic drive_recon(bit in_reset);
    if (in_reset) begin
      recon_valid <= 1'b1;
      recon_data <= '0;
      recon_hold = 1'b0;
    end else if (!recon_hold) begin
      if (recon_queue.size() != 0 && recon_allowed_at.size() != 0 && cycle >= recon_allowed_at[0] &&
          (recon_rate == RATE_FULL || random_word() % 2 == 0)) begin
        recon_valid <= 1'b1;
        recon_data <= recon_queue[0].zeros ? 80'd0 : recon_mem[recon_queue[0].first + recon_beat][79:0];
        recon_hold = 1'b1;
      end else begin
        recon_valid <= 1'b0;
      end
    end
  endtask

  // LUMA
  task automatic take_luma_beat();
    last_transfer = cycle;
    luma_hold = 1'b0;
    if (luma_beat == 0) luma_started_id = luma_job.id;
    if (luma_beat == luma_job.mark_beat) begin
      sticky_tuser_expected |= luma_job.mark_bits[0];
      sticky_tlast_expected |= luma_job.mark_bits[1];
    end
    luma_beat++;
    starve_burst--;
    if (luma_rate == RATE_STARVED && starve_burst <= 0) begin
      starve_burst = random_range(1, 48);
      starve_gap = random_range(0, 600);
    end
    if (luma_beat == luma_job.count) begin
      luma_busy = 1'b0;
      luma_done_id = luma_job.id;
    end
  endtask

  function automatic bit luma_may_send();
    case (luma_rate)
      RATE_RANDOM: return random_word() % 2 == 0;
      RATE_STARVED: begin
        if (starve_gap > 0) begin
          starve_gap--;
          return 1'b0;
        end
        return random_word() % 4 != 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_luma(bit in_reset);
    logic [167:0] word;
    if (in_reset) begin
      luma_tvalid <= 1'b1;
      luma_tdata <= '0;
      luma_tuser <= 1'b1;
      luma_tlast <= 1'b0;
      luma_hold = 1'b0;
    end else if (!luma_hold) begin
      if (!luma_busy && luma_queue.size() != 0) begin
        luma_job = luma_queue.pop_front();
        luma_busy = 1'b1;
        luma_beat = 0;
      end
      if (luma_busy && luma_may_send()) begin
        if (luma_job.zeros) begin
          word = '0;
          word[161] = luma_beat == 0;
          word[160] = luma_beat == luma_job.count - 1;
        end else begin
          word = luma_mem[luma_job.first + luma_beat][167:0];
        end
        case (luma_job.fault)
          FAULT_TUSER_MID: if (luma_beat == luma_job.fault_beat) word[161] = 1'b1;
          FAULT_TUSER_MISSING: if (luma_beat == 0) word[161] = 1'b0;
          FAULT_TLAST_MOVED: begin
            if (luma_beat == luma_job.fault_beat) word[160] = 1'b1;
            if (luma_beat == luma_job.tlast_from) word[160] = 1'b0;
          end
          default: ;
        endcase
        luma_tvalid <= 1'b1;
        luma_tdata <= word[159:0];
        luma_tlast <= word[160];
        luma_tuser <= word[161];
        luma_hold = 1'b1;
      end else begin
        luma_tvalid <= 1'b0;
      end
    end
  endtask

  `include "ims_tb_ring.svh"
  `include "ims_tb_runs.svh"

endmodule
