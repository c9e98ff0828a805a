module ocm_secded_syndrome
  import ocm_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic [WORD_BITS-1:0]     word,
  input  logic [SYNDROME_BITS-1:0] flip,
  output logic [SYNDROME_BITS-1:0] syndrome
);

  logic [SYNDROME_BITS-1:0] syndrome_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      syndrome_next[lane*CHECK_BITS +: CHECK_BITS] = ecc_check(word[lane*LANE_BITS +: DATA_BITS])
                                                   ^ word[lane*LANE_BITS+DATA_BITS +: CHECK_BITS]
                                                   ^ flip[lane*CHECK_BITS +: CHECK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      syndrome <= syndrome_next;
    end
  end

endmodule
