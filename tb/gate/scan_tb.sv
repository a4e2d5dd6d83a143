// Scan shift bench for a gate netlist of ims (IMS_TOP defined) or ims_part.
`timescale 1ns/1ps
module scan_tb;

`ifdef IMS_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam time PERIOD = 10ns;                       // shift at 100 MHz

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = 'x;
  wire  [CHAINS-1:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT
  // Both clocks take the shift clock, so every chain moves on the same edge.
`ifdef IMS_TOP
  ims dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .luma_tdata     ('0),
    .luma_tvalid    (1'b0),
    .luma_tready    (),
    .luma_tlast     (1'b0),
    .luma_tuser     (1'b0),
    .recon_data     ('0),
    .recon_valid    (1'b0),
    .recon_ready    (),
    .list_data      (),
    .list_valid     (),
    .list_ready     (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .ring_frame_in  (1'b0),
    .ring_in        (1'b0),
    .ring_frame_out (),
    .ring_out       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  ims_part dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .part_id        (2'd0),
    .fill_valid     (1'b0),
    .fill_ref       (1'b0),
    .fill_bank      (1'b0),
    .fill_addr      ('0),
    .fill_data      ('0),
    .cu_valid       (1'b0),
    .cu_ready       (),
    .cu_x           ('0),
    .cu_y           ('0),
    .cu_size        ('0),
    .cu_bank        (1'b0),
    .cu_far         (1'b0),
    .cu_left_avail  (1'b0),
    .cu_above_avail (1'b0),
    .cu_ar_count    ('0),
    .cu_bl_count    ('0),
    .cu_ref_count   ('0),
    .mpm_valid      (1'b0),
    .mpm_modes      ('0),
    .rank_valid     (),
    .rank_first     (),
    .rank_cost      (),
    .rank_mode      (),
    .rank_line      (),
    .rank_slot      (),
    .stat_far_wait  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // SEQUENCES
  // A sparse pseudo-random sequence in each chain, about one bit in 32 set, so few flops toggle
  // in a cycle. A dense one makes half of them toggle, and the logic they drive then slows the
  // simulation many times over. Each chain has a second copy of its generator that runs its
  // length behind, for the expected output.
  int          length [CHAINS];
  int          longest = 0;
  int          cycles;
  logic [15:0] sent [CHAINS];
  logic [15:0] due [CHAINS];

  function automatic logic [15:0] seed(int chain);
    return 16'hACE1 ^ 16'(16'h1357 * (chain + 1));
  endfunction

  function automatic logic [15:0] step(logic [15:0] lfsr);
    return {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  endfunction

  // RESULTS
  int measured [CHAINS];                               // first cycle with a known output, plus one
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first [CHAINS];
  int failed = 0;

  initial begin
    string name;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      length[chain] = value;
      if (value < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (value > longest) longest = value;
      sent[chain] = seed(chain);
      due[chain] = seed(chain);
      measured[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end

    // SHIFT
    // Twice the longest chain by default, or the longest and +extra cycles more. Every flop
    // starts unknown, so scan_out of a chain of L stages stays unknown until the input of cycle 0
    // reaches it after the edge of cycle L-1. From then on it is the input of cycle k-L+1,
    // inverted when L is odd, since every stage inverts.
    // scan_in is unknown before cycle 0, and both are read and set at the falling edge.
    value = longest;
    void'($value$plusargs("extra=%d", value));
    cycles = longest + value + 2;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (measured[chain] == 0 && !$isunknown(scan_out[chain])) measured[chain] = cycle;
          if (cycle >= length[chain]) begin
            due[chain] = step(due[chain]);
            compared[chain]++;
            if ($isunknown(scan_out[chain])) unknown[chain]++;
            if (scan_out[chain] !== ((due[chain][4:0] == 5'd0) ^ length[chain][0])) begin
              mismatches[chain]++;
              if (first[chain] < 0) first[chain] = cycle - 1;
            end
          end
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain] = step(sent[chain]);
          scan_in[chain] = sent[chain][4:0] == 5'd0;
        end
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == length[chain] && mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %2d  length %5d  measured %5d  compared %5d  PASS", chain, length[chain], measured[chain],
                 compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %5d  measured %5d  compared %5d  mismatches %0d  unknown %0d  first at cycle %0d  FAIL",
                 chain, length[chain], measured[chain], compared[chain], mismatches[chain], unknown[chain],
                 first[chain]);
      end
    end
    $display("SCAN %s %0d of %0d chains, %0d cycles", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS, cycles);
    $finish;
  end

endmodule
