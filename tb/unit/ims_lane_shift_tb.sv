// Unit testbench of ims_lane_shift: every shift of each shifter the lanes instantiate, against out[j] = data[j + shift].
module ims_lane_shift_tb;

  int misses [5];
  bit done [5];

  // WINDOW AND INTERPOLATION SHIFTERS
  ims_lane_shift_check #(.ENTRIES (137), .WIDTH (8),  .OUTS (10), .SHIFT_W (7)) u_main   (.misses (misses[0]), .done (done[0]));
  ims_lane_shift_check #(.ENTRIES (87),  .WIDTH (8),  .OUTS (23), .SHIFT_W (6)) u_side   (.misses (misses[1]), .done (done[1]));
  ims_lane_shift_check #(.ENTRIES (16),  .WIDTH (24), .OUTS (6),  .SHIFT_W (4)) u_narrow (.misses (misses[2]), .done (done[2]));
  ims_lane_shift_check #(.ENTRIES (8),   .WIDTH (8),  .OUTS (4),  .SHIFT_W (2)) u_near   (.misses (misses[3]), .done (done[3]));
  ims_lane_shift_check #(.ENTRIES (7),   .WIDTH (9),  .OUTS (4),  .SHIFT_W (2)) u_step   (.misses (misses[4]), .done (done[4]));

  initial begin
    int errors = 0;
    wait (done[0] && done[1] && done[2] && done[3] && done[4]);
    foreach (misses[i]) errors += misses[i];
    if (errors != 0) $fatal(1, "ims_lane_shift_tb: FAIL, %0d misses", errors);
    $display("ims_lane_shift_tb: PASS");
    $finish;
  end

endmodule

module ims_lane_shift_check #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 8,
  parameter int OUTS = 4,
  parameter int SHIFT_W = 4
) (
  output int misses,
  output bit done
);

  localparam int DRAWS = 64;

  logic [ENTRIES*WIDTH-1:0] data;
  logic [SHIFT_W-1:0]       shift;
  logic [OUTS*WIDTH-1:0]    out;

  ims_lane_shift #(.ENTRIES (ENTRIES), .WIDTH (WIDTH), .OUTS (OUTS), .SHIFT_W (SHIFT_W)) dut (.*);

  // Each entry is drawn apart from every other, so a wrong pick shows in almost every draw.
  initial begin
    int checks = 0;
    int wrong = 0;
    misses = 0;
    done = 1'b0;
    for (int draw = 0; draw < DRAWS; draw++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        data[WIDTH*i +: WIDTH] = WIDTH'($urandom());
      end
      for (int s = 0; s < (1 << SHIFT_W); s++) begin
        shift = SHIFT_W'(s);
        #1;
        for (int j = 0; j < OUTS; j++) begin
          logic [WIDTH-1:0] want;
          want = (j + s < ENTRIES) ? data[WIDTH*(j + s) +: WIDTH] : '0;
          checks++;
          if (out[WIDTH*j +: WIDTH] !== want) begin
            wrong++;
            if (wrong <= 5) begin
              $display("MISS ENTRIES %0d OUTS %0d: shift %0d out[%0d] = %h, expected %h",
                       ENTRIES, OUTS, s, j, out[WIDTH*j +: WIDTH], want);
            end
          end
        end
      end
    end
    $display("ims_lane_shift_tb: ENTRIES %0d OUTS %0d SHIFT_W %0d: %0d outputs checked, %0d misses",
             ENTRIES, OUTS, SHIFT_W, checks, wrong);
    misses = wrong;
    done = 1'b1;
  end

endmodule
