module ocm_response_buffer
  import ocm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [1:0]           in_port,
  input  logic                 in_error,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [1:0]           head_port,
  output logic                 head_error,
  output logic [WORD_BITS-1:0] head_data,
  output logic                 credit
);

  localparam int ENTRY_BITS = 3 + WORD_BITS;
  localparam int POINTER_BITS = $clog2(RSP_ENTRIES);
  localparam int COUNT_BITS = $clog2(RSP_ENTRIES + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [ENTRY_BITS-1:0]   entry_word [RSP_ENTRIES];

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RSP_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers and response credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
      credit <= pop;
    end
  end

  // entries
  for (genvar i = 0; i < RSP_ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ocm_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_port, in_error, in_data};
    end

    assign entry_word[i] = entry;
  end

  assign head_valid = count != '0;

  always_comb begin
    {head_port, head_error, head_data} = '0;
    for (int i = 0; i < RSP_ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        {head_port, head_error, head_data} = entry_word[i];
      end
    end
  end

endmodule
