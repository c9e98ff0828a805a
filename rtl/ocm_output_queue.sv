module ocm_output_queue
  import ocm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [1:0]           push_port,
  input  logic                 push_error,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic                 pop,
  output logic                 empty,
  output logic [1:0]           head_port,
  output logic                 head_error,
  output logic [WORD_BITS-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(OUT_QUEUE);
  localparam int PAYLOAD_BITS = 3 + WORD_BITS;

  logic [PAYLOAD_BITS-1:0] entry [OUT_QUEUE];
  logic [OUT_QUEUE-1:0]    entry_clk;
  logic [OUT_QUEUE-1:0]    entry_load;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [OUT_QUEUE-1:0]    read_select;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  for (genvar i = 0; i < OUT_QUEUE; i++) begin : g_entry
    assign entry_load[i] = push & (write_pointer == POINTER_BITS'(i));

    ocm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [PAYLOAD_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_port, push_error, push_data};
    end

    assign entry[i] = stored;
  end

  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= OUT_QUEUE'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(OUT_QUEUE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[OUT_QUEUE-2:0], read_select[OUT_QUEUE-1]};
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  always_comb begin
    {head_port, head_error, head_data} = '0;
    for (int i = 0; i < OUT_QUEUE; i++) begin
      {head_port, head_error, head_data} = {head_port, head_error, head_data} | (entry[i] & {PAYLOAD_BITS{read_select[i]}});
    end
  end

endmodule
