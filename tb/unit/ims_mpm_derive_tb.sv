// Unit testbench of ims_mpm_derive: hand-written cases of every branch, then every pair of modes.
`timescale 1ns / 1ps

module ims_mpm_derive_tb;
  import ims_pkg::*;

  logic                clk = 1'b0;
  logic [MODE_W-1:0]   mode_left = '0;
  logic [MODE_W-1:0]   mode_above = '0;
  logic [4*MODE_W-1:0] mpm;

  ims_mpm_derive dut (.*);

  always #0.4735 clk = ~clk;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // HAND-WRITTEN CASES
  // left, above, then the four expected MPMs
  typedef struct {
    int left;
    int above;
    int expect_mpm[4];
    string branch;
  } vector_t;

  vector_t hand[$] = '{
    '{0, 0, '{1, 50, 18, 46}, "both planar"},
    '{0, 1, '{1, 50, 18, 46}, "planar and DC"},
    '{1, 0, '{1, 50, 18, 46}, "DC and planar"},
    '{1, 1, '{1, 50, 18, 46}, "both DC"},
    '{2, 2, '{2, 65, 3, 64}, "equal, lowest angular"},
    '{3, 3, '{3, 2, 4, 65}, "equal, wrap below"},
    '{18, 18, '{18, 17, 19, 16}, "equal, horizontal"},
    '{50, 50, '{50, 49, 51, 48}, "equal, vertical"},
    '{65, 65, '{65, 64, 2, 63}, "equal, wrap above"},
    '{66, 66, '{66, 65, 3, 64}, "equal, highest angular"},
    '{0, 50, '{50, 49, 51, 48}, "only above angular"},
    '{34, 1, '{34, 33, 35, 32}, "only left angular"},
    '{2, 0, '{2, 65, 3, 64}, "only left angular, lowest"},
    '{1, 66, '{66, 65, 3, 64}, "only above angular, highest"},
    '{20, 21, '{20, 21, 19, 22}, "gap 1"},
    '{21, 20, '{21, 20, 19, 22}, "gap 1, left above"},
    '{2, 3, '{2, 3, 65, 4}, "gap 1, wrap below"},
    '{66, 65, '{66, 65, 64, 3}, "gap 1, wrap above"},
    '{2, 64, '{2, 64, 3, 63}, "gap 62"},
    '{3, 66, '{3, 66, 4, 65}, "gap 63"},
    '{65, 2, '{65, 2, 3, 64}, "gap 63, left above"},
    '{66, 2, '{66, 2, 3, 65}, "gap 64"},
    '{10, 12, '{10, 12, 11, 9}, "gap 2"},
    '{4, 2, '{4, 2, 3, 65}, "gap 2, wrap below"},
    '{66, 64, '{66, 64, 65, 63}, "gap 2, highest"},
    '{50, 18, '{50, 18, 17, 19}, "gap 32"},
    '{2, 5, '{2, 5, 65, 3}, "gap 3"},
    '{63, 2, '{63, 2, 65, 3}, "gap 61"},
    '{66, 5, '{66, 5, 4, 6}, "gap 61, highest"},
    '{34, 66, '{34, 66, 33, 35}, "gap 32, highest"}
  };

  // REFERENCE
  // Written from the rules as listed, entries 0 to 3 only. Elements are assigned one by one
  // because Verilator 5.046 drops function results inside an array assignment pattern.
  function automatic int wrap(int value);
    return 2 + (((value % 64) + 64) % 64);
  endfunction

  function automatic logic [4*MODE_W-1:0] reference(int left, int above);
    int a;
    int b;
    int list[4];
    a = (left < above) ? left : above;
    b = (left < above) ? above : left;
    list[0] = left;
    list[1] = above;
    if (left == above && left > 1) begin
      list[1] = wrap(left + 61);
      list[2] = wrap(left - 1);
      list[3] = wrap(left + 60);
    end else if (left > 1 && above > 1) begin
      if (b - a == 1) begin
        list[2] = wrap(a + 61);
        list[3] = wrap(b - 1);
      end else if (b - a >= 62) begin
        list[2] = wrap(a - 1);
        list[3] = wrap(b + 61);
      end else if (b - a == 2) begin
        list[2] = wrap(a - 1);
        list[3] = wrap(a + 61);
      end else begin
        list[2] = wrap(a + 61);
        list[3] = wrap(a - 1);
      end
    end else if (b > 1) begin
      list[0] = b;
      list[1] = wrap(b + 61);
      list[2] = wrap(b - 1);
      list[3] = wrap(b + 60);
    end else begin
      list[0] = 1;
      list[1] = 50;
      list[2] = 18;
      list[3] = 46;
    end
    for (int i = 0; i < 4; i++) reference[i*MODE_W +: MODE_W] = MODE_W'(list[i]);
  endfunction

  function automatic logic [4*MODE_W-1:0] pack(int list[4]);
    for (int i = 0; i < 4; i++) pack[i*MODE_W +: MODE_W] = MODE_W'(list[i]);
  endfunction

  function automatic string show(logic [4*MODE_W-1:0] value);
    return $sformatf("%0d %0d %0d %0d", value[0 +: MODE_W], value[MODE_W +: MODE_W],
                     value[2*MODE_W +: MODE_W], value[3*MODE_W +: MODE_W]);
  endfunction

  // STIMULUS AND CHECK
  // A new pair goes in every cycle, and each result is checked exactly two cycles later
  logic [4*MODE_W-1:0] expect_queue[$];
  string               label_queue[$];
  int                  errors = 0;
  int                  checked = 0;
  int                  hand_checked = 0;

  task automatic apply(int left, int above, logic [4*MODE_W-1:0] expect_value, string label);
    @(negedge clk);
    mode_left = MODE_W'(left);
    mode_above = MODE_W'(above);
    expect_queue.push_back(expect_value);
    label_queue.push_back(label);
    if (expect_queue.size() > 2) begin
      logic [4*MODE_W-1:0] due;
      string due_label;
      due = expect_queue.pop_front();
      due_label = label_queue.pop_front();
      checked++;
      if (mpm !== due) begin
        errors++;
        if (errors <= 20)
          $display("BENCH FAIL %s: got %s, expected %s", due_label, show(mpm), show(due));
      end
    end
  endtask

  initial begin
    // prime the pipeline with known values
    repeat (2) apply(0, 0, pack('{1, 50, 18, 46}), "prime");

    foreach (hand[i]) begin
      apply(hand[i].left, hand[i].above, pack(hand[i].expect_mpm),
            $sformatf("%s (%0d, %0d)", hand[i].branch, hand[i].left, hand[i].above));
      if (reference(hand[i].left, hand[i].above) !== pack(hand[i].expect_mpm)) begin
        errors++;
        $display("BENCH FAIL reference disagrees with the hand-written case %s", hand[i].branch);
      end
      hand_checked++;
    end

    for (int left = 0; left <= 66; left++)
      for (int above = 0; above <= 66; above++)
        apply(left, above, reference(left, above), $sformatf("sweep (%0d, %0d)", left, above));

    repeat (3) apply(0, 0, pack('{1, 50, 18, 46}), "flush");

    if (checked != 2 + hand_checked + 67 * 67 + 1) begin
      errors++;
      $display("BENCH FAIL %0d results checked", checked);
    end
    $display("hand-written cases %0d, results checked %0d, errors %0d", hand_checked, checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
