module ocm_bank
  import ocm_pkg::*;
#(
  parameter logic [BANK_BITS-1:0] BANK = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_active,
  input  logic [ROW_BITS-1:0]  init_row,
  input  logic                 request_target,
  input  logic                 request_go,
  input  logic                 request_write,
  input  logic [ROW_BITS-1:0]  request_row,
  input  logic [1:0]           request_port,
  input  logic [WORD_BITS-1:0] request_data,
  input  logic                 scrub_enable,
  input  logic [15:0]          scrub_interval,
  input  logic                 test_arm,
  input  logic [1:0]           test_lane,
  input  logic [2:0]           test_bit,
  output logic                 writeback_busy,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_bad,
  output logic                 evt_valid,
  output logic [EVT_BITS-1:0]  evt_info
);

  logic                     scrub_go;
  logic [ROW_BITS-1:0]      scrub_row;
  logic                     read_issue;
  logic                     write_issue;
  logic                     macro_ce;
  logic                     macro_we;
  logic [ROW_BITS-1:0]      macro_addr;
  logic [WORD_BITS-1:0]     macro_wdata;
  logic [WORD_BITS-1:0]     macro_rdata;

  logic                     wb_valid;
  logic [ROW_BITS-1:0]      wb_row;
  logic [WORD_BITS-1:0]     wb_data;
  logic                     wb_next;

  logic                     s2_valid;
  logic                     s2_scrub;
  logic [ROW_BITS-1:0]      s2_row;
  logic [1:0]               s2_port;
  logic                     s3_valid;
  logic                     s3_scrub;
  logic [ROW_BITS-1:0]      s3_row;
  logic [1:0]               s3_port;
  logic                     s3_cancel;
  logic                     s4_valid;
  logic                     s4_scrub;
  logic [ROW_BITS-1:0]      s4_row;
  logic [1:0]               s4_port;
  logic                     s4_cancel;
  logic                     s4_test;
  logic [4:0]               s4_test_position;
  logic                     s5_valid;
  logic                     s5_scrub;
  logic [ROW_BITS-1:0]      s5_row;
  logic [1:0]               s5_port;
  logic                     s5_cancel;
  logic                     s5_test;
  logic [1:0]               s5_test_lane;
  logic                     s5_syndrome_disagree;
  logic                     s5_request;

  logic                     armed;
  logic [4:0]               armed_position;
  logic                     test_apply;
  logic [SYNDROME_BITS-1:0] flip;
  logic [SYNDROME_BITS-1:0] expected_flip;

  logic [WORD_BITS-1:0]     read_q;
  logic [WORD_BITS-1:0]     word_q;
  logic [SYNDROME_BITS-1:0] syndrome_first;
  logic [SYNDROME_BITS-1:0] syndrome_second;
  logic [WORD_BITS-1:0]     corrected_first;
  logic [WORD_BITS-1:0]     corrected_second;
  logic [LANES-1:0]         sbe_first;
  logic [LANES-1:0]         sbe_second;
  logic [LANES-1:0]         ue_first;
  logic [LANES-1:0]         ue_second;
  logic [LANES-1:0]         lane_differs;
  logic [LANES-1:0]         lane_compared;
  logic                     disagree;
  logic                     event_next;

  // scrubber
  ocm_scrubber u_scrubber (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (scrub_enable & ~init_active),
    .interval (scrub_interval),
    .idle     (~init_active & ~wb_valid & ~request_target),
    .go       (scrub_go),
    .row      (scrub_row)
  );

  // macro access
  assign read_issue = (request_go & ~request_write) | scrub_go;
  assign write_issue = request_go & request_write;
  assign macro_ce = init_active | wb_valid | request_go | scrub_go;
  assign macro_we = init_active | wb_valid | write_issue;

  always_comb begin
    if (init_active) begin
      macro_addr = init_row;
    end else if (wb_valid) begin
      macro_addr = wb_row;
    end else if (request_target) begin
      macro_addr = request_row;
    end else begin
      macro_addr = scrub_row;
    end
  end

  always_comb begin
    if (wb_valid) begin
      macro_wdata = wb_data;
    end else if (init_active) begin
      macro_wdata = '0;
    end else begin
      macro_wdata = request_data;
    end
  end

  sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[127:0]),
    .rdata (macro_rdata[127:0])
  );

  sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[255:128]),
    .rdata (macro_rdata[255:128])
  );

  sram_256x32 u_sram_check (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[287:256]),
    .rdata (macro_rdata[287:256])
  );

  // read pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_request <= 1'b0;
    end else begin
      s2_valid <= read_issue;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s5_request <= s4_valid & ~s4_scrub;
    end
  end

  // a write to the row after its read drops the pending write-back, so the new data wins
  always_ff @(posedge clk) begin
    s2_scrub <= scrub_go;
    s2_row <= macro_addr;
    s2_port <= scrub_go ? 2'd0 : request_port;
    s3_scrub <= s2_scrub;
    s3_row <= s2_row;
    s3_port <= s2_port;
    s3_cancel <= write_issue & (request_row == s2_row);
    s4_scrub <= s3_scrub;
    s4_row <= s3_row;
    s4_port <= s3_port;
    s4_cancel <= s3_cancel | (write_issue & (request_row == s3_row));
    s4_test <= test_apply;
    s4_test_position <= armed_position;
    s5_scrub <= s4_scrub;
    s5_row <= s4_row;
    s5_port <= s4_port;
    s5_cancel <= s4_cancel | (write_issue & (request_row == s4_row));
    s5_test <= s4_test;
    s5_test_lane <= s4_test_position[4:3];
    s5_syndrome_disagree <= |(syndrome_first ^ syndrome_second ^ expected_flip);
  end

  // read register beside the macros
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      read_q <= macro_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      word_q <= read_q;
    end
  end

  // self-test arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (test_arm) begin
      armed <= 1'b1;
    end else if (s3_valid) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (test_arm) begin
      armed_position <= {test_lane, test_bit};
    end
  end

  assign test_apply = s3_valid & armed;
  assign flip = test_apply ? SYNDROME_BITS'(1) << armed_position : '0;
  assign expected_flip = s4_test ? SYNDROME_BITS'(1) << s4_test_position : '0;

  // decoder copies
  ocm_secded_syndrome u_decoder_first (
    .clk      (clk),
    .enable   (s3_valid),
    .word     (read_q),
    .flip     ('0),
    .syndrome (syndrome_first)
  );

  ocm_secded_syndrome u_decoder_second (
    .clk      (clk),
    .enable   (s3_valid),
    .word     (read_q),
    .flip     (flip),
    .syndrome (syndrome_second)
  );

  // corrector copies
  ocm_secded_correct u_corrector_first (
    .clk       (clk),
    .enable    (s4_valid),
    .word      (word_q),
    .syndrome  (syndrome_first),
    .corrected (corrected_first),
    .sbe_mask  (sbe_first),
    .ue_mask   (ue_first)
  );

  ocm_secded_correct u_corrector_second (
    .clk       (clk),
    .enable    (s4_valid),
    .word      (word_q),
    .syndrome  (syndrome_second),
    .corrected (corrected_second),
    .sbe_mask  (sbe_second),
    .ue_mask   (ue_second)
  );

  // comparator
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_differs[lane] = (|(corrected_first[lane*LANE_BITS +: LANE_BITS] ^ corrected_second[lane*LANE_BITS +: LANE_BITS]))
                         | (sbe_first[lane] ^ sbe_second[lane])
                         | (ue_first[lane] ^ ue_second[lane]);
    end
  end

  // the tested lane is covered by the exact syndrome compare, its corrected words differ by design
  assign lane_compared = s5_test ? ~(LANES'(1) << s5_test_lane) : '1;
  assign disagree = s5_syndrome_disagree | (|(lane_differs & lane_compared));

  // only a request read drives the response, so the slice can merge the banks with an or
  assign read_word = corrected_first & {WORD_BITS{s5_request}};
  assign read_bad = ((|ue_first) | disagree) & s5_request;

  // write-back
  assign wb_next = s5_valid & (|sbe_first) & ~disagree & ~s5_test & ~s5_cancel & ~(write_issue & (request_row == s5_row));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_next;
    end
  end

  // the data load leaves out the late cancel terms, only wb_valid needs them
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      wb_row <= s5_row;
      wb_data <= corrected_first;
    end
  end

  assign writeback_busy = wb_valid;

  // event register
  assign event_next = s5_valid & ((|sbe_first) | (|ue_first) | disagree | s5_test);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_info <= '0;
    end else begin
      evt_valid <= event_next;
      if (event_next) begin
        evt_info[EVT_SBE +: LANES] <= sbe_first;
        evt_info[EVT_UE +: LANES] <= ue_first;
        evt_info[EVT_DISAGREE] <= disagree;
        evt_info[EVT_TEST] <= s5_test;
        evt_info[EVT_SCRUB] <= s5_scrub;
        evt_info[EVT_PORT +: 2] <= s5_port;
        evt_info[EVT_WORD +: WORD_ADDR_BITS] <= {s5_row, BANK, 2'b00};
      end
    end
  end

endmodule
