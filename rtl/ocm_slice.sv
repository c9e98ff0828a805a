module ocm_slice
  import ocm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               req_valid,
  input  logic                               req_write,
  input  logic                               req_error,
  input  logic [1:0]                         req_port,
  input  logic [INDEX_BITS-1:0]              req_index,
  input  logic [WORD_BITS-1:0]               req_data,
  output logic                               req_credit,
  output logic                               rsp_valid,
  output logic [1:0]                         rsp_port,
  output logic                               rsp_error,
  output logic [WORD_BITS-1:0]               rsp_data,
  input  logic                               rsp_credit,
  output logic [SLICE_CHECKERS-1:0]          evt_valid,
  output logic [SLICE_CHECKERS*EVT_BITS-1:0] evt_info,
  input  logic                               cfg_scrub_enable,
  input  logic [15:0]                        cfg_scrub_interval,
  input  logic                               cfg_test_arm,
  input  logic [2:0]                         cfg_test_checker,
  input  logic [1:0]                         cfg_test_lane,
  input  logic [2:0]                         cfg_test_bit,
  output logic                               init_done,
  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]            scan_out
);

  localparam int CREDIT_BITS = $clog2(RSP_ENTRIES + 1);
  localparam int OCCUPANCY_BITS = $clog2(OUT_QUEUE + 1);

  logic                              reset_n;
  logic                              scrub_enable_q;
  logic [15:0]                       scrub_interval_q;
  logic                              test_arm_q;
  logic [2:0]                        test_checker_q;
  logic [1:0]                        test_lane_q;
  logic [2:0]                        test_bit_q;
  logic                              rsp_credit_q;

  logic                              init_active;
  logic [ROW_BITS-1:0]               init_row;

  logic                              in_fresh;
  logic                              in_write;
  logic                              in_error;
  logic [1:0]                        in_port;
  logic [INDEX_BITS-1:0]             in_index;
  logic [WORD_BITS-1:0]              in_data;
  logic                              head_valid;
  logic                              head_write;
  logic                              head_error;
  logic [1:0]                        head_port;
  logic [INDEX_BITS-1:0]             head_index;
  logic [WORD_BITS-1:0]              head_data;
  logic [BANK_BITS-1:0]              head_bank;
  logic [ROW_BITS-1:0]               head_row;

  logic                              bank_blocked;
  logic                              room;
  logic                              issue;
  logic [BANKS-1:0]                  request_target;
  logic [BANKS-1:0]                  request_go;
  logic [BANKS-1:0]                  writeback_busy;
  logic [WORD_BITS-1:0]              read_word [BANKS];
  logic [BANKS-1:0]                  read_bad;
  logic [BANKS-1:0]                  bank_evt_valid;
  logic [EVT_BITS-1:0]               bank_evt_info [BANKS];
  logic                              input_evt_valid;
  logic [EVT_BITS-1:0]               input_evt_info;

  logic                              r2_valid;
  logic                              r3_valid;
  logic                              r4_valid;
  logic                              r5_valid;
  logic [1:0]                        r2_port;
  logic [1:0]                        r3_port;
  logic [1:0]                        r4_port;
  logic [1:0]                        r5_port;
  logic                              r2_error;
  logic                              r3_error;
  logic                              r4_error;
  logic                              r5_error;
  logic [WORD_BITS-1:0]              response_data;
  logic                              response_error;

  logic [CREDIT_BITS-1:0]            credit_count;
  logic [OCCUPANCY_BITS-1:0]         occupancy;
  logic                              have_credit;
  logic                              queue_empty;
  logic                              queue_push;
  logic                              send;
  logic [1:0]                        queue_port;
  logic                              queue_error;
  logic [WORD_BITS-1:0]              queue_data;
  logic                              rsp_clk;

  // reset and configuration registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_enable_q <= 1'b0;
      test_arm_q <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      scrub_enable_q <= cfg_scrub_enable;
      test_arm_q <= cfg_test_arm;
      rsp_credit_q <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    scrub_interval_q <= cfg_scrub_interval;
    test_checker_q <= cfg_test_checker;
    test_lane_q <= cfg_test_lane;
    test_bit_q <= cfg_test_bit;
  end

  // initializer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= ~init_active;
    end
  end

  // input stage and slots
  ocm_slice_input u_input (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_error  (req_error),
    .req_port   (req_port),
    .req_index  (req_index),
    .req_data   (req_data),
    .pop        (issue),
    .in_fresh   (in_fresh),
    .in_write   (in_write),
    .in_error   (in_error),
    .in_port    (in_port),
    .in_index   (in_index),
    .in_data    (in_data),
    .head_valid (head_valid),
    .head_write (head_write),
    .head_error (head_error),
    .head_port  (head_port),
    .head_index (head_index),
    .head_data  (head_data)
  );

  // slice input checker, checker 0
  // a request held in the input register is checked once, in the cycle it arrives
  ocm_hop_checker u_input_checker (
    .clk          (clk),
    .rst_n        (reset_n),
    .check_valid  (in_fresh & in_write & ~in_error),
    .word         (in_data),
    .word_address ({in_index[ROW_BITS-1:0], in_index[INDEX_BITS-1 -: BANK_BITS], 2'b00}),
    .port         (in_port),
    .test_arm     (test_arm_q & (test_checker_q == 3'd0)),
    .test_lane    (test_lane_q),
    .test_bit     (test_bit_q),
    .evt_valid    (input_evt_valid),
    .evt_info     (input_evt_info)
  );

  // in-order issue
  assign head_bank = head_index[INDEX_BITS-1 -: BANK_BITS];
  assign head_row = head_index[ROW_BITS-1:0];

  always_comb begin
    bank_blocked = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (head_bank == BANK_BITS'(b)) begin
        bank_blocked = writeback_busy[b];
      end
    end
  end

  assign room = occupancy < OCCUPANCY_BITS'(OUT_QUEUE);
  assign issue = head_valid & ~init_active & room & (head_error | ~bank_blocked);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_target[b] = head_valid & ~head_error & (head_bank == BANK_BITS'(b));
      request_go[b] = issue & request_target[b];
    end
  end

  // banks, checkers 1 to BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ocm_bank #(
      .BANK (BANK_BITS'(b))
    ) u_bank (
      .clk            (clk),
      .rst_n          (reset_n),
      .init_active    (init_active),
      .init_row       (init_row),
      .request_target (request_target[b]),
      .request_go     (request_go[b]),
      .request_write  (head_write),
      .request_row    (head_row),
      .request_port   (head_port),
      .request_data   (head_data),
      .scrub_enable   (scrub_enable_q),
      .scrub_interval (scrub_interval_q),
      .test_arm       (test_arm_q & (test_checker_q == 3'(b + 1))),
      .test_lane      (test_lane_q),
      .test_bit       (test_bit_q),
      .writeback_busy (writeback_busy[b]),
      .read_word      (read_word[b]),
      .read_bad       (read_bad[b]),
      .evt_valid      (bank_evt_valid[b]),
      .evt_info       (bank_evt_info[b])
    );
  end

  // response pipeline, fixed latency keeps responses in issue order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r2_valid <= issue;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_port <= head_port;
    r3_port <= r2_port;
    r4_port <= r3_port;
    r5_port <= r4_port;
    r2_error <= head_error;
    r3_error <= r2_error;
    r4_error <= r3_error;
    r5_error <= r4_error;
  end

  always_comb begin
    response_data = '0;
    response_error = r5_error | (|read_bad);
    for (int b = 0; b < BANKS; b++) begin
      response_data = response_data | read_word[b];
    end
  end

  // credits and output queue occupancy
  assign have_credit = credit_count != '0;
  assign send = have_credit & (~queue_empty | r5_valid);
  assign queue_push = r5_valid & (~queue_empty | ~have_credit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= CREDIT_BITS'(RSP_ENTRIES);
      occupancy <= '0;
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(rsp_credit_q) - CREDIT_BITS'(send);
      occupancy <= occupancy + OCCUPANCY_BITS'(issue) - OCCUPANCY_BITS'(send);
    end
  end

  ocm_output_queue u_output_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_port  (r5_port),
    .push_error (response_error),
    .push_data  (response_data),
    .pop        (send & ~queue_empty),
    .empty      (queue_empty),
    .head_port  (queue_port),
    .head_error (queue_error),
    .head_data  (queue_data)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_port <= '0;
      rsp_error <= 1'b0;
    end else begin
      req_credit <= issue;
      rsp_valid <= send;
      if (send) begin
        rsp_port <= queue_empty ? r5_port : queue_port;
        rsp_error <= queue_empty ? response_error : queue_error;
      end
    end
  end

  ocm_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= queue_empty ? response_data : queue_data;
  end

  // event port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= '0;
      evt_info <= '0;
    end else begin
      evt_valid[0] <= input_evt_valid;
      evt_info[0 +: EVT_BITS] <= input_evt_info;
      for (int b = 0; b < BANKS; b++) begin
        evt_valid[b + 1] <= bank_evt_valid[b];
        evt_info[(b + 1)*EVT_BITS +: EVT_BITS] <= bank_evt_info[b];
      end
    end
  end

  assign scan_out = '0;

endmodule
