module ocm_secded_correct
  import ocm_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic [WORD_BITS-1:0]     word,
  input  logic [SYNDROME_BITS-1:0] syndrome,
  output logic [WORD_BITS-1:0]     corrected,
  output logic [LANES-1:0]         sbe_mask,
  output logic [LANES-1:0]         ue_mask
);

  logic [WORD_BITS-1:0] corrected_next;
  logic [LANES-1:0]     sbe_next;
  logic [LANES-1:0]     ue_next;
  logic [LANE_BITS-1:0] location [LANES];

  // one-hot error location per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < DATA_BITS; j++) begin
        location[lane][j] = syndrome[lane*CHECK_BITS +: CHECK_BITS] == HSIAO_COL[j];
      end
      for (int i = 0; i < CHECK_BITS; i++) begin
        location[lane][DATA_BITS+i] = syndrome[lane*CHECK_BITS +: CHECK_BITS] == CHECK_BITS'(1 << i);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      corrected_next[lane*LANE_BITS +: LANE_BITS] = word[lane*LANE_BITS +: LANE_BITS] ^ location[lane];
      sbe_next[lane] = |location[lane];
      ue_next[lane] = (|syndrome[lane*CHECK_BITS +: CHECK_BITS]) & ~(|location[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      corrected <= corrected_next;
      sbe_mask <= sbe_next;
      ue_mask <= ue_next;
    end
  end

endmodule
