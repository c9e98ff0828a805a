module ocm_hop_checker
  import ocm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      check_valid,
  input  logic [WORD_BITS-1:0]      word,
  input  logic [WORD_ADDR_BITS-1:0] word_address,
  input  logic [1:0]                port,
  input  logic                      test_arm,
  input  logic [1:0]                test_lane,
  input  logic [2:0]                test_bit,
  output logic                      evt_valid,
  output logic [EVT_BITS-1:0]       evt_info
);

  logic                      armed;
  logic [1:0]                armed_lane;
  logic [2:0]                armed_bit;
  logic                      test_apply;
  logic [SYNDROME_BITS-1:0]  flip;
  logic [SYNDROME_BITS-1:0]  syndrome_first;
  logic [SYNDROME_BITS-1:0]  syndrome_second;
  logic                      check_q;
  logic                      test_q;
  logic [SYNDROME_BITS-1:0]  flip_q;
  logic [WORD_ADDR_BITS-1:0] address_q;
  logic [1:0]                port_q;
  logic [LANES-1:0]          sbe_mask;
  logic [LANES-1:0]          ue_mask;
  logic                      disagree;
  logic                      event_next;

  // self-test arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (test_arm) begin
      armed <= 1'b1;
    end else if (check_valid) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (test_arm) begin
      armed_lane <= test_lane;
      armed_bit <= test_bit;
    end
  end

  assign test_apply = check_valid & armed;
  assign flip = test_apply ? SYNDROME_BITS'(1) << {armed_lane, armed_bit} : '0;

  // two independent decoders
  ocm_secded_syndrome u_decoder_first (
    .clk      (clk),
    .enable   (check_valid),
    .word     (word),
    .flip     ('0),
    .syndrome (syndrome_first)
  );

  ocm_secded_syndrome u_decoder_second (
    .clk      (clk),
    .enable   (check_valid),
    .word     (word),
    .flip     (flip),
    .syndrome (syndrome_second)
  );

  // syndrome stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      test_q <= 1'b0;
    end else begin
      check_q <= check_valid;
      test_q <= test_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      flip_q <= flip;
      address_q <= word_address;
      port_q <= port;
    end
  end

  // classify and compare
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sbe_mask[lane] = ecc_is_column(syndrome_first[lane*CHECK_BITS +: CHECK_BITS]);
      ue_mask[lane] = (|syndrome_first[lane*CHECK_BITS +: CHECK_BITS]) & ~sbe_mask[lane];
    end
  end

  assign disagree = |(syndrome_first ^ syndrome_second ^ flip_q);
  // every nonzero syndrome is a single or an uncorrectable error, so the event is decided
  // without the column match
  assign event_next = check_q & ((|syndrome_first) | disagree | test_q);

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_info <= '0;
    end else begin
      evt_valid <= event_next;
      if (event_next) begin
        evt_info[EVT_SBE +: LANES] <= sbe_mask;
        evt_info[EVT_UE +: LANES] <= ue_mask;
        evt_info[EVT_DISAGREE] <= disagree;
        evt_info[EVT_TEST] <= test_q;
        evt_info[EVT_SCRUB] <= 1'b0;
        evt_info[EVT_PORT +: 2] <= port_q;
        evt_info[EVT_WORD +: WORD_ADDR_BITS] <= address_q;
      end
    end
  end

endmodule
