module ocm_slice_input
  import ocm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic                  req_error,
  input  logic [1:0]            req_port,
  input  logic [INDEX_BITS-1:0] req_index,
  input  logic [WORD_BITS-1:0]  req_data,
  input  logic                  pop,
  output logic                  in_fresh,
  output logic                  in_write,
  output logic                  in_error,
  output logic [1:0]            in_port,
  output logic [INDEX_BITS-1:0] in_index,
  output logic [WORD_BITS-1:0]  in_data,
  output logic                  head_valid,
  output logic                  head_write,
  output logic                  head_error,
  output logic [1:0]            head_port,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [WORD_BITS-1:0]  head_data
);

  localparam int WAIT_SLOTS = REQ_SLOTS - 1;
  localparam int POINTER_BITS = $clog2(WAIT_SLOTS);
  localparam int CONTROL_BITS = 4 + INDEX_BITS;
  localparam int PAYLOAD_BITS = CONTROL_BITS + WORD_BITS;

  logic                    in_valid;
  logic                    in_clk;
  logic [PAYLOAD_BITS-1:0] in_payload;
  logic [CONTROL_BITS-1:0] oldest_control;
  logic [WORD_BITS-1:0]    oldest_data;
  logic [PAYLOAD_BITS-1:0] slot [WAIT_SLOTS];
  logic [WAIT_SLOTS-1:0]   slot_clk;
  logic [WAIT_SLOTS-1:0]   slot_load;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [WAIT_SLOTS-1:0]   read_select;
  logic [WAIT_SLOTS-1:0]   read_select_data;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    waiting;
  logic                    waiting_data;
  logic                    full;
  logic                    push;
  logic                    slot_pop;

  // input register, holds its request while every slot is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
    end else begin
      in_valid <= req_valid | (in_valid & ~push & (waiting | ~pop));
      in_fresh <= req_valid;
    end
  end

  ocm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_write <= req_write;
    in_error <= req_error;
    in_port <= req_port;
    in_index <= req_index;
    in_data <= req_data;
  end

  assign in_payload = {in_write, in_error, in_port, in_index, in_data};

  // waiting slots, oldest first
  assign full = count == (POINTER_BITS+1)'(WAIT_SLOTS);
  assign push = in_valid & (waiting ? (~full | pop) : ~pop);
  assign slot_pop = pop & waiting;

  for (genvar i = 0; i < WAIT_SLOTS; i++) begin : g_slot
    assign slot_load[i] = push & (write_pointer == POINTER_BITS'(i));

    ocm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    logic [PAYLOAD_BITS-1:0] stored;

    always_ff @(posedge slot_clk[i]) begin
      stored <= in_payload;
    end

    assign slot[i] = stored;
  end

  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(slot_pop);

  // the read side is one-hot and held twice, so that the wide data select does not load the
  // select of the fields that the issue decision needs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= WAIT_SLOTS'(1);
      read_select_data <= WAIT_SLOTS'(1);
      count <= '0;
      waiting <= 1'b0;
      waiting_data <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(WAIT_SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (slot_pop) begin
        read_select <= {read_select[WAIT_SLOTS-2:0], read_select[WAIT_SLOTS-1]};
        read_select_data <= {read_select_data[WAIT_SLOTS-2:0], read_select_data[WAIT_SLOTS-1]};
      end
      count <= count_next;
      waiting <= count_next != '0;
      waiting_data <= count_next != '0;
    end
  end

  // head of the issue order
  always_comb begin
    oldest_control = '0;
    oldest_data = '0;
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      oldest_control = oldest_control | (slot[i][PAYLOAD_BITS-1:WORD_BITS] & {CONTROL_BITS{read_select[i]}});
      oldest_data = oldest_data | (slot[i][WORD_BITS-1:0] & {WORD_BITS{read_select_data[i]}});
    end
  end

  assign head_valid = waiting | in_valid;
  assign {head_write, head_error, head_port, head_index} = waiting ? oldest_control : in_payload[PAYLOAD_BITS-1:WORD_BITS];
  assign head_data = waiting_data ? oldest_data : in_data;

endmodule
