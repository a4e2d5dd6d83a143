// Intra mode search unit: luma ingest, CU scheduling, MPM derivation, reference distribution and ranking merge.
module ims
  import ims_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LUMA IN
  input  logic [159:0]           luma_tdata,
  input  logic                   luma_tvalid,
  output logic                   luma_tready,
  input  logic                   luma_tlast,
  input  logic                   luma_tuser,

  // RECONSTRUCTED ROW IN
  input  logic [79:0]            recon_data,
  input  logic                   recon_valid,
  output logic                   recon_ready,

  // CU LIST OUT
  output logic [LIST_W-1:0]      list_data,
  output logic                   list_valid,
  input  logic                   list_ready,

  // REGISTER RING
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_frame_in,
  input  logic                   ring_in,
  output logic                   ring_frame_out,
  output logic                   ring_out,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LIST_DEPTH = 4;
  localparam int FREE_W = $clog2(LIST_DEPTH + 1);

  // RESET
  // The synchronizer's output acts directly on every clk-domain flop of the top, so the ports
  // close on the third edge after rst_n is sampled low.
  logic rst_q;

  ims_reset_sync u_reset_sync (
    .clk        (clk),
    .pin_rst_n  (rst_n),
    .sync_rst_n (rst_q)
  );

  // The partitions take the reset one edge later, from a register beside the spine. From the
  // synchronizer in the west strip to all four partition pins the reset missed setup by 84 ps.
  logic part_rst_q;

  always_ff @(posedge clk) begin
    part_rst_q <= rst_q;
  end

  // REGISTER RING
  logic [12:0] cfg_width;
  logic [15:0] cfg_height;
  logic        cfg_enable;
  logic        cfg_far;
  logic [15:0] stat_ctu_count;
  logic        stat_err_tuser;
  logic        stat_err_tlast;
  logic [11:0] stat_far_waits;

  ims_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_frame_in  (ring_frame_in),
    .ring_in        (ring_in),
    .ring_frame_out (ring_frame_out),
    .ring_out       (ring_out),
    .clk            (clk),
    .rst_n          (rst_q),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_enable     (cfg_enable),
    .cfg_far        (cfg_far),
    .stat_ctu_count (stat_ctu_count),
    .stat_err_tuser (stat_err_tuser),
    .stat_err_tlast (stat_err_tlast),
    .stat_far_waits (stat_far_waits)
  );

  // LUMA INGEST
  logic         ingest_fill_req;
  logic         ingest_fill_grant;
  logic         ingest_fill_bank;
  logic [7:0]   ingest_fill_addr;
  logic [127:0] ingest_fill_data;
  logic         edge_wr_req;
  logic         edge_wr_grant;
  logic [7:0]   edge_wr_addr;
  logic [63:0]  edge_wr_data;
  logic [1:0]   bank_release;
  logic         ctu_refs_done;
  logic         row_push;
  logic [9:0]   row_width8;
  logic         row_first;
  logic         row_last;
  logic         row_full;
  logic [1:0]   row_tag;
  logic         quad_valid;
  logic         quad_ready;
  logic [4:0]   quad_ctu_x;
  logic         quad_ctu_y_nz;
  logic [1:0]   quad_q;
  logic         quad_bank;
  logic [9:0]   quad_width8;
  logic [4:0]   quad_ctu_w8;
  logic [4:0]   quad_ctu_h8;
  logic         quad_far;
  logic         quad_parity;
  logic [1:0]   quad_tag;
  logic         quad_first_pic;
  logic         quad_last_q;

  ims_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_q),
    .luma_tdata     (luma_tdata),
    .luma_tvalid    (luma_tvalid),
    .luma_tready    (luma_tready),
    .luma_tlast     (luma_tlast),
    .luma_tuser     (luma_tuser),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_enable     (cfg_enable),
    .cfg_far        (cfg_far),
    .fill_req       (ingest_fill_req),
    .fill_grant     (ingest_fill_grant),
    .fill_bank      (ingest_fill_bank),
    .fill_addr      (ingest_fill_addr),
    .fill_data      (ingest_fill_data),
    .edge_req       (edge_wr_req),
    .edge_grant     (edge_wr_grant),
    .edge_addr      (edge_wr_addr),
    .edge_data      (edge_wr_data),
    .bank_release   (bank_release),
    .ctu_refs_done  (ctu_refs_done),
    .row_push       (row_push),
    .row_width8     (row_width8),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_full       (row_full),
    .row_tag        (row_tag),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_ctu_x     (quad_ctu_x),
    .quad_ctu_y_nz  (quad_ctu_y_nz),
    .quad_q         (quad_q),
    .quad_bank      (quad_bank),
    .quad_width8    (quad_width8),
    .quad_ctu_w8    (quad_ctu_w8),
    .quad_ctu_h8    (quad_ctu_h8),
    .quad_far       (quad_far),
    .quad_parity    (quad_parity),
    .quad_tag       (quad_tag),
    .quad_first_pic (quad_first_pic),
    .quad_last_q    (quad_last_q),
    .err_tuser      (stat_err_tuser),
    .err_tlast      (stat_err_tlast)
  );

  // CU SCHEDULER
  logic        ref_valid;
  logic        ref_pop;
  logic        ref_started;
  logic [3:0]  ref_x;
  logic [3:0]  ref_y;
  logic [1:0]  ref_q;
  logic [4:0]  ref_ctu_x;
  logic        ref_parity;
  logic [1:0]  ref_tag;
  logic        ref_gate;
  logic [9:0]  ref_gate_end;
  logic        ref_corner_load;
  logic        ref_ctu_first;
  logic        ref_ctu_last;
  logic        ref_above_a0;
  logic [5:0]  ref_above_n;
  logic [5:0]  ref_left_n;
  logic        cu_ready_all;
  logic        dispatch_room;
  logic        disp_valid;
  logic [3:0]  disp_x;
  logic [3:0]  disp_y;
  logic [1:0]  disp_size;
  logic        disp_bank;
  logic        disp_far;
  logic        disp_left_avail;
  logic        disp_above_avail;
  logic [3:0]  disp_ar_count;
  logic [3:0]  disp_bl_count;
  logic [6:0]  disp_ref_count;
  logic        disp_first_pic;
  logic        disp_last_q;
  logic        disp_last_ctu;
  logic        word_avail;
  logic        word_send;

  ims_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_q),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_ctu_x      (quad_ctu_x),
    .quad_ctu_y_nz   (quad_ctu_y_nz),
    .quad_q          (quad_q),
    .quad_bank       (quad_bank),
    .quad_width8     (quad_width8),
    .quad_ctu_w8     (quad_ctu_w8),
    .quad_ctu_h8     (quad_ctu_h8),
    .quad_far        (quad_far),
    .quad_parity     (quad_parity),
    .quad_tag        (quad_tag),
    .quad_first_pic  (quad_first_pic),
    .quad_last_q     (quad_last_q),
    .ref_valid       (ref_valid),
    .ref_pop         (ref_pop),
    .ref_started     (ref_started),
    .ref_x           (ref_x),
    .ref_y           (ref_y),
    .ref_q           (ref_q),
    .ref_ctu_x       (ref_ctu_x),
    .ref_parity      (ref_parity),
    .ref_tag         (ref_tag),
    .ref_gate        (ref_gate),
    .ref_gate_end    (ref_gate_end),
    .ref_corner_load (ref_corner_load),
    .ref_ctu_first   (ref_ctu_first),
    .ref_ctu_last    (ref_ctu_last),
    .ref_above_a0    (ref_above_a0),
    .ref_above_n     (ref_above_n),
    .ref_left_n      (ref_left_n),
    .cu_ready_all    (cu_ready_all),
    .room            (dispatch_room),
    .cu_valid        (disp_valid),
    .cu_x            (disp_x),
    .cu_y            (disp_y),
    .cu_size         (disp_size),
    .cu_bank         (disp_bank),
    .cu_far          (disp_far),
    .cu_left_avail   (disp_left_avail),
    .cu_above_avail  (disp_above_avail),
    .cu_ar_count     (disp_ar_count),
    .cu_bl_count     (disp_bl_count),
    .cu_ref_count    (disp_ref_count),
    .cu_first_pic    (disp_first_pic),
    .cu_last_q       (disp_last_q),
    .cu_last_ctu     (disp_last_ctu),
    .word_avail      (word_avail),
    .word_send       (word_send)
  );

  // REFERENCE DISTRIBUTION
  logic         edge_rd;
  logic [7:0]   edge_rd_addr;
  logic [63:0]  edge_rd_data;
  logic         recon_rd;
  logic [8:0]   recon_rd_word;
  logic [63:0]  recon_rd_data;
  logic [1:0]   recon_tag;
  logic [9:0]   recon_beats;
  logic [1:0]   marker_tag;
  logic [4:0]   marker_col;
  logic [127:0] word_data;
  logic [6:0]   word_tag;

  ims_refdist u_refdist (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .cu_valid       (ref_valid),
    .cu_pop         (ref_pop),
    .cu_started     (ref_started),
    .cu_x           (ref_x),
    .cu_y           (ref_y),
    .cu_q           (ref_q),
    .cu_ctu_x       (ref_ctu_x),
    .cu_parity      (ref_parity),
    .cu_tag         (ref_tag),
    .cu_gate        (ref_gate),
    .cu_gate_end    (ref_gate_end),
    .cu_corner_load (ref_corner_load),
    .cu_ctu_first   (ref_ctu_first),
    .cu_ctu_last    (ref_ctu_last),
    .cu_above_a0    (ref_above_a0),
    .cu_above_n     (ref_above_n),
    .cu_left_n      (ref_left_n),
    .edge_rd        (edge_rd),
    .edge_rd_addr   (edge_rd_addr),
    .edge_rd_data   (edge_rd_data),
    .recon_rd       (recon_rd),
    .recon_rd_word  (recon_rd_word),
    .recon_rd_data  (recon_rd_data),
    .recon_tag      (recon_tag),
    .recon_beats    (recon_beats),
    .marker_tag     (marker_tag),
    .marker_col     (marker_col),
    .word_avail     (word_avail),
    .word_data      (word_data),
    .word_tag       (word_tag),
    .word_pop       (word_send),
    .ctu_refs_done  (ctu_refs_done)
  );

  // EDGE STORE
  ims_edge u_edge (
    .clk      (clk),
    .rd       (edge_rd),
    .rd_addr  (edge_rd_addr),
    .rd_data  (edge_rd_data),
    .wr_req   (edge_wr_req),
    .wr_grant (edge_wr_grant),
    .wr_addr  (edge_wr_addr),
    .wr_data  (edge_wr_data)
  );

  // RECONSTRUCTED ROW
  ims_recon u_recon (
    .clk         (clk),
    .rst_n       (rst_q),
    .recon_data  (recon_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .row_push    (row_push),
    .row_width8  (row_width8),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_full    (row_full),
    .row_tag     (row_tag),
    .recon_tag   (recon_tag),
    .recon_beats (recon_beats),
    .marker_tag  (marker_tag),
    .marker_col  (marker_col),
    .rd          (recon_rd),
    .rd_word     (recon_rd_word),
    .rd_data     (recon_rd_data)
  );

  // FILL BUS
  // Reference words go first, so a partition never waits for its next CU's references.
  assign ingest_fill_grant = ingest_fill_req && !word_send;

  // MPM
  logic              best_valid;
  logic [MODE_W-1:0] best_mode;
  logic              mpm_room;
  logic              mpm_valid_d;
  logic [4*MODE_W-1:0] mpm_modes_d;

  ims_mpm u_mpm (
    .clk              (clk),
    .rst_n            (rst_q),
    .push             (disp_valid),
    .push_x           (disp_x),
    .push_y           (disp_y),
    .push_size        (disp_size),
    .push_left_planar (!disp_left_avail),
    .room             (mpm_room),
    .best_valid       (best_valid),
    .best_mode        (best_mode),
    .mpm_valid        (mpm_valid_d),
    .mpm_modes        (mpm_modes_d)
  );

  // SPINE REGISTERS OUT
  // One register stage on every bus to the partitions, shared by all four. Fill words
  // come from the ingest and staging registers, descriptors and MPM lists from their
  // dispatch registers.
  logic                fill_valid_s;
  logic                fill_ref_s;
  logic                fill_bank_s;
  logic [7:0]          fill_addr_s;
  logic [127:0]        fill_data_s;
  logic                cu_valid_s;
  logic [3:0]          cu_x_s;
  logic [3:0]          cu_y_s;
  logic [1:0]          cu_size_s;
  logic                cu_bank_s;
  logic                cu_far_s;
  logic                cu_left_avail_s;
  logic                cu_above_avail_s;
  logic [3:0]          cu_ar_count_s;
  logic [3:0]          cu_bl_count_s;
  logic [6:0]          cu_ref_count_s;
  logic                mpm_valid_s;
  logic [4*MODE_W-1:0] mpm_modes_s;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_valid_s <= 1'b0;
      cu_valid_s   <= 1'b0;
      mpm_valid_s  <= 1'b0;
    end else begin
      fill_valid_s <= word_send || ingest_fill_req;
      cu_valid_s   <= disp_valid;
      mpm_valid_s  <= mpm_valid_d;
    end
    fill_ref_s       <= word_send;
    fill_bank_s      <= ingest_fill_bank;
    fill_addr_s      <= word_send ? {1'b0, word_tag} : ingest_fill_addr;
    fill_data_s      <= word_send ? word_data : ingest_fill_data;
    cu_x_s           <= disp_x;
    cu_y_s           <= disp_y;
    cu_size_s        <= disp_size;
    cu_bank_s        <= disp_bank;
    cu_far_s         <= disp_far;
    cu_left_avail_s  <= disp_left_avail;
    cu_above_avail_s <= disp_above_avail;
    cu_ar_count_s    <= disp_ar_count;
    cu_bl_count_s    <= disp_bl_count;
    cu_ref_count_s   <= disp_ref_count;
    mpm_modes_s      <= mpm_modes_d;
  end

  // PARTITIONS
  logic [3:0]          part_cu_ready;
  logic [3:0]          part_rank_valid;
  logic [3:0]          part_rank_first;
  logic [4*COST_W-1:0] part_rank_cost;
  logic [4*MODE_W-1:0] part_rank_mode;
  logic [4*LINE_W-1:0] part_rank_line;
  logic [4*SLOT_W-1:0] part_rank_slot;
  logic [3:0]          part_far_wait;

  ims_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_q),
    .part_id        (2'd0),
    .fill_valid     (fill_valid_s),
    .fill_ref       (fill_ref_s),
    .fill_bank      (fill_bank_s),
    .fill_addr      (fill_addr_s),
    .fill_data      (fill_data_s),
    .cu_valid       (cu_valid_s),
    .cu_ready       (part_cu_ready[0]),
    .cu_x           (cu_x_s),
    .cu_y           (cu_y_s),
    .cu_size        (cu_size_s),
    .cu_bank        (cu_bank_s),
    .cu_far         (cu_far_s),
    .cu_left_avail  (cu_left_avail_s),
    .cu_above_avail (cu_above_avail_s),
    .cu_ar_count    (cu_ar_count_s),
    .cu_bl_count    (cu_bl_count_s),
    .cu_ref_count   (cu_ref_count_s),
    .mpm_valid      (mpm_valid_s),
    .mpm_modes      (mpm_modes_s),
    .rank_valid     (part_rank_valid[0]),
    .rank_first     (part_rank_first[0]),
    .rank_cost      (part_rank_cost[0*COST_W +: COST_W]),
    .rank_mode      (part_rank_mode[0*MODE_W +: MODE_W]),
    .rank_line      (part_rank_line[0*LINE_W +: LINE_W]),
    .rank_slot      (part_rank_slot[0*SLOT_W +: SLOT_W]),
    .stat_far_wait  (part_far_wait[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: PART_SCAN_CHAINS])
  );

  ims_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_q),
    .part_id        (2'd1),
    .fill_valid     (fill_valid_s),
    .fill_ref       (fill_ref_s),
    .fill_bank      (fill_bank_s),
    .fill_addr      (fill_addr_s),
    .fill_data      (fill_data_s),
    .cu_valid       (cu_valid_s),
    .cu_ready       (part_cu_ready[1]),
    .cu_x           (cu_x_s),
    .cu_y           (cu_y_s),
    .cu_size        (cu_size_s),
    .cu_bank        (cu_bank_s),
    .cu_far         (cu_far_s),
    .cu_left_avail  (cu_left_avail_s),
    .cu_above_avail (cu_above_avail_s),
    .cu_ar_count    (cu_ar_count_s),
    .cu_bl_count    (cu_bl_count_s),
    .cu_ref_count   (cu_ref_count_s),
    .mpm_valid      (mpm_valid_s),
    .mpm_modes      (mpm_modes_s),
    .rank_valid     (part_rank_valid[1]),
    .rank_first     (part_rank_first[1]),
    .rank_cost      (part_rank_cost[1*COST_W +: COST_W]),
    .rank_mode      (part_rank_mode[1*MODE_W +: MODE_W]),
    .rank_line      (part_rank_line[1*LINE_W +: LINE_W]),
    .rank_slot      (part_rank_slot[1*SLOT_W +: SLOT_W]),
    .stat_far_wait  (part_far_wait[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2 +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[2 +: PART_SCAN_CHAINS])
  );

  ims_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_q),
    .part_id        (2'd2),
    .fill_valid     (fill_valid_s),
    .fill_ref       (fill_ref_s),
    .fill_bank      (fill_bank_s),
    .fill_addr      (fill_addr_s),
    .fill_data      (fill_data_s),
    .cu_valid       (cu_valid_s),
    .cu_ready       (part_cu_ready[2]),
    .cu_x           (cu_x_s),
    .cu_y           (cu_y_s),
    .cu_size        (cu_size_s),
    .cu_bank        (cu_bank_s),
    .cu_far         (cu_far_s),
    .cu_left_avail  (cu_left_avail_s),
    .cu_above_avail (cu_above_avail_s),
    .cu_ar_count    (cu_ar_count_s),
    .cu_bl_count    (cu_bl_count_s),
    .cu_ref_count   (cu_ref_count_s),
    .mpm_valid      (mpm_valid_s),
    .mpm_modes      (mpm_modes_s),
    .rank_valid     (part_rank_valid[2]),
    .rank_first     (part_rank_first[2]),
    .rank_cost      (part_rank_cost[2*COST_W +: COST_W]),
    .rank_mode      (part_rank_mode[2*MODE_W +: MODE_W]),
    .rank_line      (part_rank_line[2*LINE_W +: LINE_W]),
    .rank_slot      (part_rank_slot[2*SLOT_W +: SLOT_W]),
    .stat_far_wait  (part_far_wait[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4 +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[4 +: PART_SCAN_CHAINS])
  );

  ims_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_q),
    .part_id        (2'd3),
    .fill_valid     (fill_valid_s),
    .fill_ref       (fill_ref_s),
    .fill_bank      (fill_bank_s),
    .fill_addr      (fill_addr_s),
    .fill_data      (fill_data_s),
    .cu_valid       (cu_valid_s),
    .cu_ready       (part_cu_ready[3]),
    .cu_x           (cu_x_s),
    .cu_y           (cu_y_s),
    .cu_size        (cu_size_s),
    .cu_bank        (cu_bank_s),
    .cu_far         (cu_far_s),
    .cu_left_avail  (cu_left_avail_s),
    .cu_above_avail (cu_above_avail_s),
    .cu_ar_count    (cu_ar_count_s),
    .cu_bl_count    (cu_bl_count_s),
    .cu_ref_count   (cu_ref_count_s),
    .mpm_valid      (mpm_valid_s),
    .mpm_modes      (mpm_modes_s),
    .rank_valid     (part_rank_valid[3]),
    .rank_first     (part_rank_first[3]),
    .rank_cost      (part_rank_cost[3*COST_W +: COST_W]),
    .rank_mode      (part_rank_mode[3*MODE_W +: MODE_W]),
    .rank_line      (part_rank_line[3*LINE_W +: LINE_W]),
    .rank_slot      (part_rank_slot[3*SLOT_W +: SLOT_W]),
    .stat_far_wait  (part_far_wait[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6 +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[6 +: PART_SCAN_CHAINS])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*PART_SCAN_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_in_top;
  assign scan_in_top = ^scan_in[SCAN_CHAINS-1:4*PART_SCAN_CHAINS];
  /* verilator lint_on UNUSEDSIGNAL */

  // SPINE REGISTERS IN
  logic [3:0]          rank_valid_s;
  logic [3:0]          rank_first_s;
  logic [4*COST_W-1:0] rank_cost_s;
  logic [4*MODE_W-1:0] rank_mode_s;
  logic [4*LINE_W-1:0] rank_line_s;
  logic [4*SLOT_W-1:0] rank_slot_s;
  logic [3:0]          cu_ready_s;
  logic [3:0]          far_wait_s;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rank_valid_s <= '0;
      rank_first_s <= '0;
      cu_ready_s   <= '0;
      far_wait_s   <= '0;
    end else begin
      rank_valid_s <= part_rank_valid;
      rank_first_s <= part_rank_first;
      cu_ready_s   <= part_cu_ready;
      far_wait_s   <= part_far_wait;
    end
    rank_cost_s <= part_rank_cost;
    rank_mode_s <= part_rank_mode;
    rank_line_s <= part_rank_line;
    rank_slot_s <= part_rank_slot;
  end

  assign cu_ready_all = &cu_ready_s;

  // MERGE
  logic              list_valid_o;
  logic [53:0]       pairs;
  logic [COST_W-1:0] cost0;
  logic [34:0]       diffs;

  ims_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_q),
    .rank_valid   (rank_valid_s),
    .rank_first   (rank_first_s),
    .rank_cost    (rank_cost_s),
    .rank_mode    (rank_mode_s),
    .rank_line    (rank_line_s),
    .rank_slot    (rank_slot_s),
    .best_valid   (best_valid),
    .best_mode    (best_mode),
    .list_valid_o (list_valid_o),
    .pairs        (pairs),
    .cost0        (cost0),
    .diffs        (diffs)
  );

  // CUS IN FLIGHT
  // Position and flags of every dispatched CU until its merged list comes back.
  logic [3:0] flight_x [4];
  logic [3:0] flight_y [4];
  logic [1:0] flight_size [4];
  logic [3:0] flight_first_pic;
  logic [3:0] flight_last_ctu;
  logic [3:0] flight_last_q;
  logic [3:0] flight_bank;
  logic [2:0] flight_wr;
  logic [2:0] flight_rd;
  logic [2:0] flight_count;
  logic [1:0] head;

  assign flight_count = flight_wr - flight_rd;
  assign head         = flight_rd[1:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flight_wr <= '0;
      flight_rd <= '0;
    end else begin
      if (disp_valid) begin
        flight_x[flight_wr[1:0]]         <= disp_x;
        flight_y[flight_wr[1:0]]         <= disp_y;
        flight_size[flight_wr[1:0]]      <= disp_size;
        flight_first_pic[flight_wr[1:0]] <= disp_first_pic;
        flight_last_ctu[flight_wr[1:0]]  <= disp_last_ctu;
        flight_last_q[flight_wr[1:0]]    <= disp_last_q;
        flight_bank[flight_wr[1:0]]      <= disp_bank;
        flight_wr                        <= flight_wr + 3'd1;
      end
      if (list_valid_o) begin
        flight_rd <= flight_rd + 3'd1;
      end
    end
  end

  // Every CU in flight must find room in the list FIFO
  logic [FREE_W-1:0] list_free;

  assign dispatch_room = ({{(FREE_W > 3 ? FREE_W - 3 : 0){1'b0}}, flight_count} < list_free)
                         && (flight_count != 3'd4) && mpm_room;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bank_release <= 2'b00;
    end else begin
      bank_release <= '0;
      if (list_valid_o && flight_last_q[head]) begin
        bank_release[flight_bank[head]] <= 1'b1;
      end
    end
  end

  // CU LIST
  logic [LIST_W-1:0] list_word;

  assign list_word = {6'b0, flight_last_ctu[head], flight_first_pic[head], flight_size[head],
                      flight_y[head], flight_x[head], diffs, cost0, pairs};

  ims_list_fifo #(
    .DEPTH (LIST_DEPTH)
  ) u_list_fifo (
    .clk        (clk),
    .rst_n      (rst_q),
    .push       (list_valid_o),
    .push_data  (list_word),
    .free       (list_free),
    .list_data  (list_data),
    .list_valid (list_valid),
    .list_ready (list_ready)
  );

  // STATUS
  logic        list_ready_q;
  logic        list_valid_q;
  logic        list_last_q;
  logic [15:0] ctu_count;
  logic [11:0] far_waits;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      list_ready_q <= 1'b0;
      list_valid_q <= 1'b0;
      list_last_q  <= 1'b0;
      ctu_count    <= '0;
      far_waits    <= '0;
    end else begin
      list_ready_q <= list_ready;
      list_valid_q <= list_valid;
      list_last_q  <= list_data[121];
      if (list_ready_q && list_valid_q && list_last_q) begin
        ctu_count <= ctu_count + 16'd1;
      end
      if ((|far_wait_s) && (far_waits != 12'hfff)) begin
        far_waits <= far_waits + 12'd1;
      end
    end
  end

  assign stat_ctu_count = ctu_count;
  assign stat_far_waits = far_waits;

endmodule
