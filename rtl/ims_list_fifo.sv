// CU list FIFO and list port, with list_ready taken through a flop.
module ims_list_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [127:0]               push_data,
  output logic [$clog2(DEPTH+1)-1:0] free,
  output logic [127:0]               list_data,
  output logic                       list_valid,
  input  logic                       list_ready
);

  // The two oldest words wait in head registers, the others in the store
  localparam int STORE = DEPTH - 2;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // PORT
  // The word shown in the last cycle was taken if ready_q and shown_q are both high. The port
  // then shows the second head at once, so list_valid stays high until a word is taken and a
  // word can leave in every cycle. This costs one 2:1 mux behind the head flops.
  logic         ready_q;
  logic         shown_q;
  logic         pop;
  logic [127:0] head [2];
  logic         have_one;
  logic         have_two;

  assign pop = shown_q && ready_q;
  assign list_valid = pop ? have_two : have_one;
  assign list_data = pop ? head[1] : head[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= list_ready;
      shown_q <= list_valid;
    end
  end

  // QUEUE
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   remaining;
  logic [COUNT_W-1:0]   count_next;
  logic                 accept;
  logic [127:0]         store [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 to_head0;
  logic                 to_head1;
  logic                 to_store;
  logic                 from_store;

  assign count = COUNT_W'(DEPTH) - free;
  assign remaining = count - COUNT_W'(pop);
  assign accept = push && free != '0;
  assign count_next = remaining + COUNT_W'(accept);
  assign to_head0 = accept && remaining == '0;
  assign to_head1 = accept && remaining == COUNT_W'(1);
  assign to_store = accept && remaining > COUNT_W'(1);
  assign from_store = pop && remaining > COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= COUNT_W'(DEPTH);
      have_one <= 1'b0;
      have_two <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      free <= COUNT_W'(DEPTH) - count_next;
      have_one <= count_next != '0;
      have_two <= count_next > COUNT_W'(1);
      if (to_store) write_pointer <= advance(write_pointer);
      if (from_store) read_pointer <= advance(read_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (to_head0) head[0] <= push_data;
    else if (pop) head[0] <= head[1];
    if (to_head1) head[1] <= push_data;
    else if (pop) head[1] <= store[read_pointer];
    if (to_store) store[write_pointer] <= push_data;
  end

endmodule
