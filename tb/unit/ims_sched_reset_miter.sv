// Miter of the scheduler against its copy whose cu_valid has lost its reset.
module ims_sched_reset_miter #(
  parameter bit RESET_HELD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quad_valid,
  input  logic [4:0]  quad_ctu_x,
  input  logic        quad_ctu_y_nz,
  input  logic [1:0]  quad_q,
  input  logic        quad_bank,
  input  logic [9:0]  quad_width8,
  input  logic [4:0]  quad_ctu_w8,
  input  logic [4:0]  quad_ctu_h8,
  input  logic        quad_far,
  input  logic        quad_parity,
  input  logic [1:0]  quad_tag,
  input  logic        quad_first_pic,
  input  logic        quad_last_q,
  input  logic        ref_pop,
  input  logic        ref_started,
  input  logic        cu_ready_all,
  input  logic        room,
  input  logic        word_avail,
  output logic        bad
);

  localparam int OUT_W = 1 + 1 + 4 + 4 + 2 + 5 + 1 + 2 + 1 + 10 + 1 + 1 + 1 + 1 + 6 + 6
                       + 4 + 4 + 2 + 1 + 1 + 1 + 1 + 4 + 4 + 7 + 1 + 1 + 1 + 1;

  logic [OUT_W-1:0] out_design, out_fault;
  logic             valid_design, valid_fault;

  ims_sched u_design (
    .quad_ready (out_design[0]), .ref_valid (out_design[1]), .ref_x (out_design[5:2]),
    .ref_y (out_design[9:6]), .ref_q (out_design[11:10]), .ref_ctu_x (out_design[16:12]),
    .ref_parity (out_design[17]), .ref_tag (out_design[19:18]), .ref_gate (out_design[20]),
    .ref_gate_end (out_design[30:21]), .ref_corner_load (out_design[31]),
    .ref_ctu_first (out_design[32]), .ref_ctu_last (out_design[33]), .ref_above_a0 (out_design[34]),
    .ref_above_n (out_design[40:35]), .ref_left_n (out_design[46:41]), .cu_x (out_design[50:47]),
    .cu_y (out_design[54:51]), .cu_size (out_design[56:55]), .cu_bank (out_design[57]),
    .cu_far (out_design[58]), .cu_left_avail (out_design[59]), .cu_above_avail (out_design[60]),
    .cu_ar_count (out_design[64:61]), .cu_bl_count (out_design[68:65]),
    .cu_ref_count (out_design[75:69]), .cu_first_pic (out_design[76]), .cu_last_q (out_design[77]),
    .cu_last_ctu (out_design[78]), .word_send (out_design[79]), .cu_valid (valid_design), .*);

  ims_sched_fault u_fault (
    .quad_ready (out_fault[0]), .ref_valid (out_fault[1]), .ref_x (out_fault[5:2]),
    .ref_y (out_fault[9:6]), .ref_q (out_fault[11:10]), .ref_ctu_x (out_fault[16:12]),
    .ref_parity (out_fault[17]), .ref_tag (out_fault[19:18]), .ref_gate (out_fault[20]),
    .ref_gate_end (out_fault[30:21]), .ref_corner_load (out_fault[31]),
    .ref_ctu_first (out_fault[32]), .ref_ctu_last (out_fault[33]), .ref_above_a0 (out_fault[34]),
    .ref_above_n (out_fault[40:35]), .ref_left_n (out_fault[46:41]), .cu_x (out_fault[50:47]),
    .cu_y (out_fault[54:51]), .cu_size (out_fault[56:55]), .cu_bank (out_fault[57]),
    .cu_far (out_fault[58]), .cu_left_avail (out_fault[59]), .cu_above_avail (out_fault[60]),
    .cu_ar_count (out_fault[64:61]), .cu_bl_count (out_fault[68:65]),
    .cu_ref_count (out_fault[75:69]), .cu_first_pic (out_fault[76]), .cu_last_q (out_fault[77]),
    .cu_last_ctu (out_fault[78]), .word_send (out_fault[79]), .cu_valid (valid_fault), .*);

  // ENVIRONMENT
  // A reset lasts two cycles or more, the specification's eight included. Every
  // register that takes cu_valid is reset by the same rst_n, so cu_valid counts
  // only while rst_n is high.
  logic [1:0] low_before;
  logic       kept;
  logic       broken = 1'b0;

  assign kept = !RESET_HELD || !rst_n || !low_before[0] || low_before[1];

  always_ff @(posedge clk) begin
    low_before <= {low_before[0], !rst_n};
    broken <= broken || !kept;
  end

  assign bad = kept && !broken && (out_design != out_fault || (rst_n && valid_design != valid_fault));

endmodule
