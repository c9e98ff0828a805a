`timescale 1ns/1ps
`include "scan_chains.svh"

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;
  localparam int CYCLES = LONGEST + EXTRA;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  // both clocks from the tester, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

`ifdef SCAN_PCLK
  `SCAN_DUT dut (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out));
`else
  `SCAN_DUT dut (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // a fresh bit a cycle on every chain, set up at the falling edge; the bit
  // sent before rising edge n must leave the chain before rising edge n + LENGTH
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);
            end
          end
        end
      end
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= EXTRA) begin
        $display("PASS scan_shift    chain %0d: %0d flops, %0d bits out as sent", chain, LENGTH[chain], checked[chain]);
      end else begin
        $display("FAIL scan_shift    chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors[chain],
          checked[chain], LENGTH[chain]);
        $error("scan chain %0d shifted wrongly", chain);
      end
    end
    $finish;
  end

endmodule
