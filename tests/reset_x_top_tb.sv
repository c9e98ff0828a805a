`timescale 1ns/1ps

module reset_x_top_tb;
  import ocm_pkg::*;

  localparam real CLK_PERIOD = 0.714;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 5;
  localparam int WATCH_CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_error;
  logic [PORTS-1:0][WORD_BITS-1:0] rsp_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic fault;
  logic [SCAN_CHAINS-1:0] scan_out;
  int unknown = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // idle requesters and an idle APB master; address and data buses carry
  // no value while nothing is valid or selected
  ocm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .noc0_req_valid (1'b0),
    .noc0_req_ready (req_ready[0]),
    .noc0_req_write (1'b0),
    .noc0_req_addr  ('x),
    .noc0_req_data  ('x),
    .noc0_rsp_valid (rsp_valid[0]),
    .noc0_rsp_ready (1'b1),
    .noc0_rsp_error (rsp_error[0]),
    .noc0_rsp_data  (rsp_data[0]),
    .noc1_req_valid (1'b0),
    .noc1_req_ready (req_ready[1]),
    .noc1_req_write (1'b0),
    .noc1_req_addr  ('x),
    .noc1_req_data  ('x),
    .noc1_rsp_valid (rsp_valid[1]),
    .noc1_rsp_ready (1'b1),
    .noc1_rsp_error (rsp_error[1]),
    .noc1_rsp_data  (rsp_data[1]),
    .noc2_req_valid (1'b0),
    .noc2_req_ready (req_ready[2]),
    .noc2_req_write (1'b0),
    .noc2_req_addr  ('x),
    .noc2_req_data  ('x),
    .noc2_rsp_valid (rsp_valid[2]),
    .noc2_rsp_ready (1'b1),
    .noc2_rsp_error (rsp_error[2]),
    .noc2_rsp_data  (rsp_data[2]),
    .noc3_req_valid (1'b0),
    .noc3_req_ready (req_ready[3]),
    .noc3_req_write (1'b0),
    .noc3_req_addr  ('x),
    .noc3_req_data  ('x),
    .noc3_rsp_valid (rsp_valid[3]),
    .noc3_rsp_ready (1'b1),
    .noc3_rsp_error (rsp_error[3]),
    .noc3_rsp_data  (rsp_data[3]),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('x),
    .apb_pwdata     ('x),
    .apb_pstrb      ('x),
    .apb_pprot      ('x),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fault          (fault),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  wire [3*PORTS+SCAN_CHAINS+2:0] controls = {req_ready, rsp_valid, rsp_error, apb_pready, apb_pslverr, fault, scan_out};

  task automatic watch(input string after);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("%s, cycle %0d: req_ready %b rsp_valid %b rsp_error %b pready %b pslverr %b fault %b scan_out %b",
            after, cycle, req_ready, rsp_valid, rsp_error, apb_pready, apb_pslverr, fault, scan_out);
        end
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // both resets from an unknown start, which the core's minimum covers, then
  // each alone from a running state
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    watch("both resets");
    core_reset();
    watch("core reset");
    apb_reset();
    watch("apb reset");
    if (unknown == 0) begin
      $display("PASS reset_x       ocm_top: no control output unknown in %0d clk cycles after each reset (rst_n %0d clk, presetn %0d pclk)",
        WATCH_CYCLES, RESET_CYCLES, APB_RESET_CYCLES);
    end else begin
      $display("FAIL reset_x       ocm_top: control outputs unknown in %0d cycles", unknown);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
