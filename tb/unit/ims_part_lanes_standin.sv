// Stand-in for the lane datapath: checks its inputs and returns six rank entries a CU.
module ims_lanes
  import ims_pkg::*;
  import ims_part_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue_valid,
  input  logic                issue_cand_first,
  input  logic                issue_cand_last,
  input  logic                issue_cu_last,
  input  logic [SLOT_W-1:0]   issue_slot,
  input  logic [MODE_W-1:0]   issue_mode,
  input  logic [LINE_W-1:0]   issue_line,
  input  logic [1:0]          issue_size,
  input  logic [3:0]          issue_bx,
  input  logic [3:0]          issue_by,
  input  logic [127:0]        issue_orig,
  input  logic [129*8-1:0]    ref_top0,
  input  logic [129*8-1:0]    ref_left0,
  input  logic [66*8-1:0]     ref_top1,
  input  logic [66*8-1:0]     ref_left1,
  input  logic [68*8-1:0]     ref_top2,
  input  logic [68*8-1:0]     ref_left2,
  input  logic [3*8-1:0]      ref_dc,
  output logic                rank_valid,
  output logic                rank_first,
  output logic [COST_W-1:0]   rank_cost,
  output logic [MODE_W-1:0]   rank_mode,
  output logic [LINE_W-1:0]   rank_line,
  output logic [SLOT_W-1:0]   rank_slot
);

  localparam int LATENCY = 8;                 // edges from the last issue to the first entry

  ims_part_view_check u_check (.*);

  initial lanes_standin = 1'b1;

  logic [MODE_W-1:0] slot_mode [PART_SLOTS];
  logic [LINE_W-1:0] slot_line [PART_SLOTS];
  rank_t             pending [$];
  int                pending_edge [$];
  int                edge_count;
  int                cu_count;

  always @(posedge clk) begin
    edge_count++;
    rank_valid <= 1'b0;
    rank_first <= 1'b0;
    if (!rst_n) begin
      pending.delete();
      pending_edge.delete();
    end else begin
      if (issue_valid && issue_cand_first) begin
        slot_mode[issue_slot] = issue_mode;
        slot_line[issue_slot] = issue_line;
      end
      if (issue_valid && issue_cu_last) begin
        cu_count++;
        for (int i = 0; i < 6; i++) begin
          rank_t entry;
          entry.slot = SLOT_W'(i % PART_SLOTS);
          entry.mode = slot_mode[i % PART_SLOTS];
          entry.line = slot_line[i % PART_SLOTS];
          entry.cost = COST_W'(cu_count * 8 + i);
          entry.first = i == 0;
          pending.push_back(entry);
          pending_edge.push_back(edge_count + LATENCY + i);
        end
      end
      if (pending_edge.size() != 0 && pending_edge[0] <= edge_count) begin
        rank_t entry;
        entry = pending.pop_front();
        void'(pending_edge.pop_front());
        rank_valid <= 1'b1;
        rank_first <= entry.first;
        rank_cost <= entry.cost;
        rank_mode <= entry.mode;
        rank_line <= entry.line;
        rank_slot <= entry.slot;
        rank_expected.push_back(entry);
      end
    end
  end

endmodule
