module ocm_order_queue
  import ocm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_slice,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_slice,
  output logic       ready
);

  localparam int POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              slot [ORDER_DEPTH];
  logic [POINTER_BITS-1:0] next_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_slice;
    end
  end

  // the head is kept in its own register because it selects the wide response mux
  assign next_read_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (count == '0 || (count == COUNT_BITS'(1) && pop)) begin
      if (push) begin
        head_slice <= push_slice;
      end
    end else if (pop) begin
      head_slice <= slot[next_read_pointer];
    end
  end

  assign head_valid = count != '0;
  assign ready = count != COUNT_BITS'(ORDER_DEPTH);

endmodule
