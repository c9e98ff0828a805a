module ocm_order_queue
  import ocm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [1:0]        push_slice,
  input  logic              pop,
  output logic [1:0]        head_slice,
  output logic [LANES-1:0][1:0] lane_slice,
  output logic [SLICES-1:0] head_target,
  output logic              ready
);

  localparam int POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              slot [ORDER_DEPTH];
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic                    empty;
  logic                    single;
  logic                    full;
  logic                    almost_full;
  logic                    head_valid_next;
  logic [1:0]              head_slice_next;

  // Push comes from the arbiters and pop from the response take, both late in the cycle,
  // so the flags of the next cycle are decoded from the count and only gated by them.
  assign empty = count == '0;
  assign single = count == COUNT_BITS'(1);
  assign full = count == COUNT_BITS'(ORDER_DEPTH);
  assign almost_full = count == COUNT_BITS'(ORDER_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
      ready <= pop | ~(full | (almost_full & push));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_slice;
    end
  end

  // The head slice is registered as a code for the wide response mux and as a one-hot
  // target, qualified by valid, for the take decision.
  assign next_read_pointer = read_pointer + 1'b1;
  assign head_valid_next = push | ~(empty | (single & pop));

  always_comb begin
    head_slice_next = head_slice;
    if (empty | (single & pop)) begin
      if (push) begin
        head_slice_next = push_slice;
      end
    end else if (pop) begin
      head_slice_next = slot[next_read_pointer];
    end
  end

  // The wide response mux of each lane takes a copy of its own.
  always_ff @(posedge clk) begin
    head_slice <= head_slice_next;
    for (int l = 0; l < LANES; l++) begin
      lane_slice[l] <= head_slice_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        head_target[s] <= head_valid_next & (head_slice_next == 2'(s));
      end
    end
  end

endmodule
