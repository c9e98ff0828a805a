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
  output logic [PORTS-1:0]     head_owner,
  output logic                 head_error,
  output logic [WORD_BITS-1:0] head_data,
  output logic                 credit
);

  localparam int ENTRY_BITS = 3 + WORD_BITS;
  localparam int POINTER_BITS = $clog2(RSP_ENTRIES);
  localparam int COUNT_BITS = $clog2(RSP_ENTRIES + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [ENTRY_BITS-1:0]   entry_word [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0]  read_select;
  logic [LANES-1:0][RSP_ENTRIES-1:0] lane_select;
  logic [RSP_ENTRIES-1:0]  after_read_select;
  logic                    empty;
  logic                    single;
  logic                    full;
  logic [1:0]              port_at_read;
  logic [1:0]              port_after_read;
  logic                    head_valid_next;
  logic [1:0]              head_port_next;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RSP_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign after_read_select = {read_select[RSP_ENTRIES-2:0], read_select[RSP_ENTRIES-1]};
  assign empty = count == '0;
  assign single = count == COUNT_BITS'(1);

  always_comb begin
    count_next = count;
    if (in_valid & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~in_valid) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and response credit
  // Each lane reads its bits with a copy of the read select of its own, which stands in the
  // lane's half of the spine, since one select would have to reach across the whole spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= RSP_ENTRIES'(1);
      for (int l = 0; l < LANES; l++) begin
        lane_select[l] <= RSP_ENTRIES'(1);
      end
      count <= '0;
      full <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_select <= after_read_select;
        for (int l = 0; l < LANES; l++) begin
          lane_select[l] <= {lane_select[l][RSP_ENTRIES-2:0], lane_select[l][RSP_ENTRIES-1]};
        end
      end
      count <= count_next;
      full <= count_next == COUNT_BITS'(RSP_ENTRIES);
      credit <= pop;
    end
  end

  // entries
  // The entry at the write pointer loads in every cycle while the buffer has room, so that
  // its clock gate is enabled from registers alone and not by the slice's rsp_valid, which
  // arrives late across the boundary. That entry holds no response until the pointer moves on,
  // and the full flag is registered because the gates are clocked ahead of their entries.
  for (genvar i = 0; i < RSP_ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ocm_clock_gate u_gate (
      .clk         (clk),
      .enable      (~full & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_port, in_error, in_data};
    end

    assign entry_word[i] = entry;
  end

  // head read
  // The read pointer is one-hot, since it selects 289 bits of six entries.
  always_comb begin
    {head_error, head_data} = '0;
    port_at_read = '0;
    port_after_read = '0;
    for (int i = 0; i < RSP_ENTRIES; i++) begin
      head_error = head_error | (entry_word[i][WORD_BITS] & read_select[i]);
      for (int l = 0; l < LANES; l++) begin
        head_data[LANE_BITS*l +: LANE_BITS] = head_data[LANE_BITS*l +: LANE_BITS]
                                            | (entry_word[i][LANE_BITS*l +: LANE_BITS] & {LANE_BITS{lane_select[l][i]}});
      end
      port_at_read = port_at_read | (entry_word[i][WORD_BITS+2:WORD_BITS+1] & {2{read_select[i]}});
      port_after_read = port_after_read | (entry_word[i][WORD_BITS+2:WORD_BITS+1] & {2{after_read_select[i]}});
    end
  end

  // The owner of the next head is registered one-hot, because the take decision of every
  // port reads it. The pop only picks between two precomputed ports.
  assign head_valid_next = in_valid | ~(empty | (single & pop));

  always_comb begin
    if (pop) begin
      head_port_next = (empty | single) ? in_port : port_after_read;
    end else begin
      head_port_next = empty ? in_port : port_at_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_owner <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        head_owner[p] <= head_valid_next & (head_port_next == 2'(p));
      end
    end
  end

endmodule
