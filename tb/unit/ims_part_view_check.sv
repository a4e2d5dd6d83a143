// Checker on the lane datapath's inputs: issue order, original blocks and the reference view of every issue.
module ims_part_view_check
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
  input  logic [3*8-1:0]      ref_dc
);

  // EXPECTED VIEW OF A CU
  class view_rec;
    int               index;
    logic [129*8-1:0] top0, left0, mask0;
    logic [66*8-1:0]  top1, left1, mask1;
    logic [68*8-1:0]  top2, left2, mask2;
    logic [23:0]      dc, dc_mask;
  endclass

  function automatic view_rec expect_view(cu_rec c);
    view_rec v;
    int top [];
    int left [];
    v = new;
    v.index = c.index;
    {v.top0, v.left0, v.mask0} = '0;
    {v.top1, v.left1, v.mask1} = '0;
    {v.top2, v.left2, v.mask2} = '0;
    {v.dc, v.dc_mask} = '0;
    line_samples(c, 1, top, left);
    for (int i = 0; i < 2 * c.size + 1; i++) begin
      v.top0[8 * i +: 8] = 8'(top[i]);
      v.left0[8 * i +: 8] = 8'(left[i]);
      v.mask0[8 * i +: 8] = 8'hff;
    end
    v.dc[7:0] = 8'(dc_mean(c, 1));
    v.dc_mask[7:0] = 8'hff;
    if (c.far) begin
      line_samples(c, 2, top, left);
      for (int i = 0; i < 2 * c.size + 2; i++) begin
        v.top1[8 * i +: 8] = 8'(top[i]);
        v.left1[8 * i +: 8] = 8'(left[i]);
        v.mask1[8 * i +: 8] = 8'hff;
      end
      line_samples(c, 4, top, left);
      for (int i = 0; i < 2 * c.size + 4; i++) begin
        v.top2[8 * i +: 8] = 8'(top[i]);
        v.left2[8 * i +: 8] = 8'(left[i]);
        v.mask2[8 * i +: 8] = 8'hff;
      end
      v.dc[15:8] = 8'(dc_mean(c, 2));
      v.dc[23:16] = 8'(dc_mean(c, 4));
      v.dc_mask[23:8] = 16'hffff;
    end
    return v;
  endfunction

  // STATE
  int      edge_count;
  int      cu_pointer;                        // index in dispatched of the CU being issued
  int      position;                          // next issue of that CU
  issue_t  order [$];
  view_rec current;
  view_rec due_view [$];
  int      due_edge [$];
  int      last_issue_edge;
  bit      last_was_cu_end;
  bit      first_since_reset;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      cu_pointer = 0;
      position = 0;
      order.delete();
      due_view.delete();
      due_edge.delete();
      current = null;
      cu_last_edge.delete();
      first_since_reset = 1'b1;
      last_was_cu_end = 1'b0;
    end else begin
      check_views();
      if (issue_valid) begin
        check_issue();
      end
    end
  end

  task automatic check_views();
    while (due_edge.size() != 0 && due_edge[0] <= edge_count) begin
      view_rec v;
      v = due_view.pop_front();
      void'(due_edge.pop_front());
      views_checked++;
      if (((ref_top0 ^ v.top0) & v.mask0) != '0 || ((ref_left0 ^ v.left0) & v.mask0) != '0) begin
        fail($sformatf("CU %0d: line 1 view differs at edge %0d", v.index, edge_count));
        report_line(v, 0);
      end
      if (((ref_top1 ^ v.top1) & v.mask1) != '0 || ((ref_left1 ^ v.left1) & v.mask1) != '0) begin
        fail($sformatf("CU %0d: line 2 view differs at edge %0d", v.index, edge_count));
        report_line(v, 1);
      end
      if (((ref_top2 ^ v.top2) & v.mask2) != '0 || ((ref_left2 ^ v.left2) & v.mask2) != '0) begin
        fail($sformatf("CU %0d: line 4 view differs at edge %0d", v.index, edge_count));
        report_line(v, 2);
      end
      if (((ref_dc ^ v.dc) & v.dc_mask) != '0) begin
        fail($sformatf("CU %0d: DC means %h, expected %h (mask %h)", v.index, ref_dc, v.dc, v.dc_mask));
      end
    end
  endtask

  task automatic report_line(view_rec v, int line);
    int shown;
    shown = 0;
    for (int i = 0; i < 129 && shown < 6; i++) begin
      logic [7:0] got_top, got_left, want_top, want_left, mask;
      case (line)
        0: begin
          got_top = ref_top0[8 * i +: 8]; got_left = ref_left0[8 * i +: 8];
          want_top = v.top0[8 * i +: 8]; want_left = v.left0[8 * i +: 8]; mask = v.mask0[8 * i +: 8];
        end
        1: begin
          if (i >= 66) break;
          got_top = ref_top1[8 * i +: 8]; got_left = ref_left1[8 * i +: 8];
          want_top = v.top1[8 * i +: 8]; want_left = v.left1[8 * i +: 8]; mask = v.mask1[8 * i +: 8];
        end
        default: begin
          if (i >= 68) break;
          got_top = ref_top2[8 * i +: 8]; got_left = ref_left2[8 * i +: 8];
          want_top = v.top2[8 * i +: 8]; want_left = v.left2[8 * i +: 8]; mask = v.mask2[8 * i +: 8];
        end
      endcase
      if (mask != 0 && (got_top != want_top || got_left != want_left)) begin
        $display("  index %0d: top %0d (want %0d), left %0d (want %0d)", i, got_top, want_top, got_left, want_left);
        shown++;
      end
    end
  endtask

  task automatic check_issue();
    issue_t want;
    cu_rec c;
    int gap;
    issues_seen++;

    // Start of a CU
    if (current == null || position == order.size()) begin
      if (cu_pointer >= dispatched.size()) begin
        fail($sformatf("issue at edge %0d without a dispatched CU", edge_count));
        return;
      end
      c = dispatched[cu_pointer];
      issue_order(c, order);
      current = expect_view(c);
      position = 0;
    end
    c = dispatched[cu_pointer];
    want = order[position];

    // Schedule
    gap = edge_count - last_issue_edge - ISSUE_CYCLES;
    if (!first_since_reset && gap != 0) begin
      if (gap < 0) begin
        fail($sformatf("CU %0d: issue %0d came %0d cycles early", c.index, position, -gap));
      end else if (position == 0) begin
        gap_cu += gap;
      end else if (want.slot == PART_FIXED && want.bx == 0 && want.by == 0) begin
        gap_far += gap;
      end else begin
        gap_other += gap;
        fail($sformatf("CU %0d: bubble of %0d cycles inside a group at issue %0d", c.index, gap, position));
      end
    end
    first_since_reset = 1'b0;
    last_issue_edge = edge_count;
    if (position == 0) begin
      if (!quadrant_first.exists(c.quadrant)) quadrant_first[c.quadrant] = edge_count;
    end

    // Fields
    if (int'(issue_slot) != want.slot || int'(issue_mode) != want.mode || int'(issue_line) != want.line
        || int'(issue_bx) != want.bx || int'(issue_by) != want.by
        || issue_cand_first != want.cand_first || issue_cand_last != want.cand_last
        || issue_cu_last != want.cu_last || issue_size != 2'($clog2(c.size) - 3)) begin
      fail($sformatf("CU %0d issue %0d: slot %0d mode %0d line %0d block (%0d,%0d) flags %b%b%b, expected slot %0d mode %0d line %0d block (%0d,%0d) flags %b%b%b",
                     c.index, position, issue_slot, issue_mode, issue_line, issue_bx, issue_by,
                     issue_cand_first, issue_cand_last, issue_cu_last, want.slot, want.mode, want.line,
                     want.bx, want.by, want.cand_first, want.cand_last, want.cu_last));
    end
    if (issue_orig != block_word(c.x0 + 4 * want.bx, c.y0 + 4 * want.by, c.cy)) begin
      fail($sformatf("CU %0d issue %0d: original block (%0d,%0d) differs", c.index, position, want.bx, want.by));
    end

    // The view serves this issue from REF_LAG cycles on, for as long as the issue lasts.
    for (int lag = 0; lag < ISSUE_CYCLES; lag++) begin
      due_view.push_back(current);
      due_edge.push_back(edge_count + REF_LAG + lag);
    end

    position++;
    if (position == order.size()) begin
      quadrant_last[c.quadrant] = edge_count;
      cu_last_edge.push_back(edge_count);
      quadrant_cycles[c.quadrant] += 8 * (c.size / 4) * (c.size / 4);
      cus_finished++;
      cu_pointer++;
    end
  endtask

endmodule
