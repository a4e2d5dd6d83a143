// Stand-in partition: protocol checks, budget-true CU timing and deterministic rankings.
module ims_part
  import ims_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  part_id,
  input  logic                        fill_valid,
  input  logic                        fill_ref,
  input  logic                        fill_bank,
  input  logic [7:0]                  fill_addr,
  input  logic [127:0]                fill_data,
  input  logic                        cu_valid,
  output logic                        cu_ready,
  input  logic [3:0]                  cu_x,
  input  logic [3:0]                  cu_y,
  input  logic [1:0]                  cu_size,
  input  logic                        cu_bank,
  input  logic                        cu_far,
  input  logic                        cu_left_avail,
  input  logic                        cu_above_avail,
  input  logic [3:0]                  cu_ar_count,
  input  logic [3:0]                  cu_bl_count,
  input  logic [6:0]                  cu_ref_count,
  input  logic                        mpm_valid,
  input  logic [4*MODE_W-1:0]         mpm_modes,
  output logic                        rank_valid,
  output logic                        rank_first,
  output logic [COST_W-1:0]           rank_cost,
  output logic [MODE_W-1:0]           rank_mode,
  output logic [LINE_W-1:0]           rank_line,
  output logic [SLOT_W-1:0]           rank_slot,
  output logic                        stat_far_wait,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);
  assign scan_out = '0;

  int log_fd;
  string log_name;
  int prep;                             // cycles from the last reference word to a CU ready to run
  initial begin
    if (!$value$plusargs("prep=%d", prep)) prep = 8;
    log_fd = 0;
    if (part_id == 2'd0 && $value$plusargs("partlog=%s", log_name)) begin
      log_fd = $fopen(log_name, "w");
    end
  end

  // input registers
  logic fv, fr, fb; logic [7:0] fa; logic [127:0] fd;
  logic cv; logic [3:0] cx, cy; logic [1:0] cs; logic cb, cf, cl, ca; logic [3:0] car, cbl; logic [6:0] crc;
  logic mv; logic [4*MODE_W-1:0] mm;
  always_ff @(posedge clk) begin
    fv <= rst_n && fill_valid; fr <= fill_ref; fb <= fill_bank; fa <= fill_addr; fd <= fill_data;
    cv <= rst_n && cu_valid; cx <= cu_x; cy <= cu_y; cs <= cu_size; cb <= cu_bank; cf <= cu_far;
    cl <= cu_left_avail; ca <= cu_above_avail; car <= cu_ar_count; cbl <= cu_bl_count; crc <= cu_ref_count;
    mv <= rst_n && mpm_valid; mm <= mpm_modes;
  end

  typedef struct {
    int n; int x; int y; int size; int bank; int far; int need; int got; int ready_at;
  } cu_rec;

  cu_rec slot;       bit slot_valid;
  cu_rec act;        bit act_valid;   int act_t; int act_len; int act_far_at;
  int    n_desc;     int n_mpm;       int cycle;
  bit    rank_pend;  int rank_at;     cu_rec rank_cu;   int rank_r;
  int    bank_users [2];               // CUs dispatched on a bank and not yet ranked
  int    errors;
  int    bubbles /*verilator public_flat_rd*/;
  int    far_wait_cycles;

  function automatic int entry_cost(int n, int p, int r);
    int c;
    c = 100 + (n * 37) % 900 + 6 * r + ((n + 3 * p + r) % 4);
    if (r == 5 && n % 4 == 1) c += 150;
    return c;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 0; act_valid <= 0; n_desc <= 0; n_mpm <= 0; cycle <= 0; rank_pend <= 0;
      cu_ready <= 0; rank_valid <= 0; rank_first <= 0; stat_far_wait <= 0;
      bank_users[0] <= 0; bank_users[1] <= 0; errors <= 0; bubbles <= 0; far_wait_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
      // fill words
      if (fv && !fr) begin
        if (bank_users[fb] != 0) begin
          $display("STANDIN ERROR part %0d: quadrant word to bank %0d while %0d CUs of it are unranked", part_id, fb, bank_users[fb]);
          errors <= errors + 1;
        end
      end
      if (fv && fr) begin
        if (!slot_valid || slot.got >= slot.need) begin
          $display("STANDIN ERROR part %0d: reference word without a descriptor waiting for it (cycle %0d)", part_id, cycle);
          errors <= errors + 1;
        end else begin
          slot.got <= slot.got + 1;
          if (slot.got + 1 == slot.need) slot.ready_at <= cycle + prep;
          if (log_fd != 0) $fwrite(log_fd, "R %0d %02x %032x\n", slot.n, fa, fd);
        end
      end
      // descriptor
      if (cv) begin
        if (slot_valid) begin
          $display("STANDIN ERROR part %0d: descriptor while the idle half is taken", part_id);
          errors <= errors + 1;
        end
        slot_valid <= 1;
        slot.n <= n_desc; slot.x <= cx; slot.y <= cy; slot.size <= cs; slot.bank <= cb; slot.far <= cf;
        slot.need <= int'(crc); slot.got <= 0; slot.ready_at <= cycle + prep;
        n_desc <= n_desc + 1;
        bank_users[cb] <= bank_users[cb] + 1;
        if (log_fd != 0) $fwrite(log_fd, "D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                                 n_desc, cx, cy, cs, cb, cf, cl, ca, car, cbl, crc);
      end
      // MPM lists
      if (mv) begin
        if (n_mpm >= n_desc + (cv ? 1 : 0)) begin
          $display("STANDIN ERROR part %0d: MPM list before its descriptor", part_id);
          errors <= errors + 1;
        end
        n_mpm <= n_mpm + 1;
        if (log_fd != 0) $fwrite(log_fd, "M %0d %07x\n", n_mpm, mm);
      end
      // run the active CU
      stat_far_wait <= 0;
      if (act_valid) begin
        if (act_t == act_far_at && act.far != 0 && n_mpm <= act.n) begin
          stat_far_wait <= 1;
          far_wait_cycles <= far_wait_cycles + 1;
        end else if (act_t == act_len - 1) begin
          act_valid <= 0;
          rank_pend <= 1; rank_at <= cycle + 12; rank_cu <= act; rank_r <= 0;
        end else begin
          act_t <= act_t + 1;
        end
      end
      if ((!act_valid || (act_t == act_len - 1 && !(act_t == act_far_at && act.far != 0 && n_mpm <= act.n)))
          && slot_valid && !cv && slot.got == slot.need && cycle >= slot.ready_at) begin
        act <= slot; act_valid <= 1; act_t <= 0;
        act_len <= (32 << (2 * slot.size)) * (16 / LANES);
        act_far_at <= (24 << (2 * slot.size)) * (16 / LANES);
        slot_valid <= 0;
      end else if (!act_valid && slot_valid && !cv) begin
        bubbles <= bubbles + 1;
      end
      cu_ready <= !(slot_valid || cv) || ((!act_valid || act_t == act_len - 1) && slot_valid && !cv
                  && slot.got == slot.need && cycle >= slot.ready_at);
      // rank return
      rank_valid <= 0; rank_first <= 0;
      if (rank_pend && cycle >= rank_at) begin
        rank_valid <= 1; rank_first <= rank_r == 0;
        rank_cost <= COST_W'(entry_cost(rank_cu.n, part_id, rank_r));
        rank_mode <= MODE_W'((rank_cu.n * 13 + part_id * 29 + rank_r * 7) % 67);
        rank_line <= LINE_W'((rank_cu.n + part_id + rank_r) % 3);
        rank_slot <= SLOT_W'(rank_r);
        rank_r <= rank_r + 1;
        if (rank_r == 5) begin
          rank_pend <= 0;
          bank_users[rank_cu.bank] <= bank_users[rank_cu.bank] - 1 + ((cv && cb == 1'(rank_cu.bank)) ? 1 : 0);
        end
      end
    end
  end

  final begin
    if (log_fd != 0) $fclose(log_fd);
    if (part_id == 2'd0) $display("STANDIN part 0: %0d descriptors, %0d MPM lists, %0d far-wait cycles, %0d errors",
                                  n_desc, n_mpm, far_wait_cycles, errors);
  end
endmodule
