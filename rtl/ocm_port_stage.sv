module ocm_port_stage
  import ocm_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,
  input  logic                  noc_req_valid,
  output logic                  noc_req_ready,
  input  logic                  noc_req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           noc_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]  noc_req_data,
  output logic [SLICES-1:0]     head_request,
  output logic                  head_write,
  output logic                  head_error,
  output logic [1:0]            head_slice,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [WORD_BITS-1:0]  head_data,
  input  logic                  head_grant,
  input  logic                  test_arm,
  input  logic [1:0]            test_lane,
  input  logic [2:0]            test_bit,
  output logic                  evt_valid,
  output logic [EVT_BITS-1:0]   evt_info
);

  localparam int ENTRY_BITS = 2 + WORD_ADDR_BITS + WORD_BITS;

  logic                      address_error;
  logic [ENTRY_BITS-1:0]     incoming;
  logic                      request_fire;
  logic                      head_valid;
  logic                      head_free;
  logic                      skid_empty;
  logic                      head_from_skid;
  logic                      head_from_input;
  logic                      head_load;
  logic                      skid_push;
  logic                      head_valid_next;
  logic [1:0]                skid_count;
  logic [1:0]                skid_count_next;
  logic                      skid_write_pointer;
  logic                      skid_read_pointer;
  logic                      head_fresh;
  logic [1:0]                load_slice;
  logic                      skid_full_next;
  logic [ENTRY_BITS-1:0]     skid_word [2];
  logic [ENTRY_BITS-1:0]     head_entry;
  logic [WORD_ADDR_BITS-1:0] head_word_address;
  logic                      head_clk;

  // address decode
  assign address_error = (|noc_req_addr[31:17]) || ({30'd0, noc_req_addr[8:7]} >= BANKS);
  assign incoming = {noc_req_write, address_error, noc_req_addr[16:5], noc_req_data};

  // head register and skid control
  assign request_fire = noc_req_valid & noc_req_ready;
  assign skid_empty = skid_count == 2'd0;
  assign head_free = ~head_valid | head_grant;
  assign head_from_skid = head_free & ~skid_empty;
  assign head_from_input = head_free & skid_empty & request_fire;
  assign head_load = head_from_skid | head_from_input;
  assign skid_push = request_fire & ~head_from_input;
  assign head_valid_next = head_load | (head_valid & ~head_grant);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, head_from_skid};

  // The grant arrives late, so the next ready and the next slice request are worked out for
  // a free head and a held head, and the grant only picks one. A skid at two entries can
  // have no push, because ready was low.
  assign skid_full_next = (skid_count == 2'd2) | ((skid_count == 2'd1) & request_fire);
  assign load_slice = skid_empty ? noc_req_addr[6:5] : skid_word[skid_read_pointer][WORD_BITS +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= '0;
      head_fresh <= 1'b0;
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      noc_req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      if (head_free) begin
        for (int s = 0; s < SLICES; s++) begin
          head_request[s] <= (~skid_empty | request_fire) & (load_slice == 2'(s));
        end
      end
      head_fresh <= head_load;
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (head_from_skid) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      noc_req_ready <= core_ready & (head_free | ~skid_full_next);
    end
  end

  // skid entries
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ocm_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign skid_word[i] = entry;
  end

  // port stage register
  ocm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= skid_empty ? incoming : skid_word[skid_read_pointer];
  end

  assign {head_write, head_error, head_word_address, head_data} = head_entry;
  assign head_slice = head_word_address[1:0];
  assign head_index = {head_word_address[BANK_BITS+1:2], head_word_address[WORD_ADDR_BITS-1:BANK_BITS+2]};

  // crossbar input checker
  ocm_hop_checker u_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_valid  (head_fresh & head_write & ~head_error),
    .word         (head_data),
    .word_address (head_word_address),
    .port         (PORT),
    .test_arm     (test_arm),
    .test_lane    (test_lane),
    .test_bit     (test_bit),
    .evt_valid    (evt_valid),
    .evt_info     (evt_info)
  );

endmodule
