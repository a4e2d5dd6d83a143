// Unit testbench of ims_list_fifo: random pushes within free against random list_ready patterns.
`timescale 1ns / 1ps

module ims_list_fifo_tb;

  localparam int DEPTH = 8;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       push;
  logic [127:0]               push_data;
  logic [$clog2(DEPTH+1)-1:0] free;
  logic [127:0]               list_data;
  logic                       list_valid;
  logic                       list_ready;

  ims_list_fifo dut (.*);

  always #0.4735 clk = ~clk;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // SCOREBOARD
  logic [127:0] pending[$];
  int           sequence_number = 0;
  int           pushed = 0;
  int           received = 0;
  int           errors = 0;
  int           full_cycles = 0;
  int           cycle = 0;
  bit           moved_before = 1'b0;
  bit           shown_before = 1'b0;
  logic [127:0] data_before;

  function automatic logic [127:0] make_word(int number);
    return {$urandom(), $urandom(), $urandom(), 32'(number)};
  endfunction

  // One cycle of the port, driven at the falling edge. The transfer is judged on list_valid
  // and the list_ready just driven, the values that the next rising edge samples.
  task automatic tick(int push_percent, int ready_percent, int ready_style);
    @(negedge clk);
    cycle++;

    // a word that left is counted in free two edges later
    if (32'(free) != DEPTH - pending.size() - 32'(moved_before)) begin
      errors++;
      $display("BENCH FAIL free %0d with %0d words held", free, pending.size());
    end
    if (free == 0) full_cycles++;

    // a word shown and not taken stays on the port unchanged
    if (shown_before && !moved_before && (!list_valid || list_data !== data_before)) begin
      errors++;
      $display("BENCH FAIL list_valid %b after a word that was not taken", list_valid);
    end

    push = 1'b0;
    if (rst_n && free != 0 && $urandom_range(1, 100) <= push_percent) begin
      push = 1'b1;
      push_data = make_word(sequence_number++);
      pending.push_back(push_data);
      pushed++;
    end

    case (ready_style)
      0: list_ready = $urandom_range(1, 100) <= ready_percent;
      1: list_ready = cycle[0];
      2: list_ready = !cycle[0];
      3: list_ready = cycle[1];
      4: list_ready = (cycle % 3) == 0;
      default: list_ready = shown_before;   // follows list_valid a cycle late
    endcase

    shown_before = list_valid;
    data_before = list_data;
    moved_before = list_valid && list_ready;
    if (moved_before) begin
      if (pending.size() == 0) begin
        errors++;
        $display("BENCH FAIL word %h transferred with nothing pushed", list_data[31:0]);
      end else begin
        logic [127:0] due;
        due = pending.pop_front();
        received++;
        if (list_data !== due) begin
          errors++;
          if (errors < 20) $display("BENCH FAIL word %0d: got %h, expected %h", received, list_data, due);
        end
      end
    end
  endtask

  initial begin
    int seed;
    int rate;
    int start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    push = 1'b0;
    push_data = '0;
    list_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // full rate both ways: a word every second cycle
    for (int i = 0; i < 400; i++) tick(100, 100, 0);
    rate = received;
    if (received < 198) begin
      errors++;
      $display("BENCH FAIL %0d words in 400 cycles with list_ready high", received);
    end

    // fill up with the port stalled, then drain
    for (int i = 0; i < 50; i++) tick(100, 0, 0);
    for (int i = 0; i < 50; i++) tick(0, 100, 0);

    // random and periodic ready patterns
    for (int round = 0; round < 60; round++) begin
      int push_percent;
      int ready_percent;
      int style;
      push_percent = $urandom_range(5, 100);
      ready_percent = $urandom_range(0, 100);
      style = $urandom_range(0, 7);
      start = received;
      for (int i = 0; i < 400; i++) tick(push_percent, ready_percent, style);
      if (style != 0 && received == start) begin
        errors++;
        $display("BENCH FAIL no word taken with ready style %0d", style);
      end
    end

    // reset with words held and pushes going on: they are dropped
    for (int i = 0; i < 20; i++) tick(100, 20, 0);
    @(negedge clk);
    rst_n = 1'b0;
    push = 1'b1;
    list_ready = 1'b1;
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      if (list_valid || free != DEPTH) begin
        errors++;
        $display("BENCH FAIL list_valid %b free %0d in reset", list_valid, free);
      end
    end
    pending.delete();
    moved_before = 1'b0;
    shown_before = 1'b0;
    rst_n = 1'b1;
    push = 1'b0;
    list_ready = 1'b0;
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      if (list_valid) begin
        errors++;
        $display("BENCH FAIL a word pushed in reset came out");
      end
    end
    for (int i = 0; i < 2000; i++) tick(40, 60, 0);

    // drain
    for (int i = 0; i < 40; i++) tick(0, 100, 0);
    if (pending.size() != 0 || list_valid) begin
      errors++;
      $display("BENCH FAIL %0d words left after the drain", pending.size());
    end
    if (full_cycles == 0) begin
      errors++;
      $display("BENCH FAIL the FIFO was never full");
    end
    $display("words pushed %0d, received %0d, full for %0d cycles, %0d words in the first 400 cycles, errors %0d",
             pushed, received, full_cycles, rate, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
