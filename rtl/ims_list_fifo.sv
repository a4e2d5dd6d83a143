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

  // The oldest word waits in list_data, the others in the store
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // PORT
  // A transfer is seen a cycle late in ready_q, too late to change list_data in the next
  // cycle. list_valid is therefore dropped for one cycle after each transfer, and held
  // while the word waits. A word leaves at most every second cycle.
  logic ready_q;
  logic shown_q;
  logic taken;
  logic head_full;

  assign taken = shown_q && ready_q;
  assign list_valid = head_full && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= list_ready;
      shown_q <= list_valid;
    end
  end

  // STORE
  logic [127:0]         store [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   store_count;
  logic                 head_busy;
  logic                 accept;
  logic                 load_store;
  logic                 load_push;
  logic                 write_store;

  assign head_busy = head_full && !taken;
  assign accept = push && free != '0;
  assign load_store = !head_busy && store_count != '0;
  assign load_push = !head_busy && store_count == '0 && accept;
  assign write_store = accept && !load_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      head_full <= 1'b0;
      free <= COUNT_W'(DEPTH);
    end else begin
      if (write_store) write_pointer <= advance(write_pointer);
      if (load_store) read_pointer <= advance(read_pointer);
      store_count <= store_count + COUNT_W'(write_store) - COUNT_W'(load_store);
      head_full <= head_busy || load_store || load_push;
      free <= free - COUNT_W'(accept) + COUNT_W'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (write_store) store[write_pointer] <= push_data;
    if (load_store) list_data <= store[read_pointer];
    else if (load_push) list_data <= push_data;
  end

endmodule
