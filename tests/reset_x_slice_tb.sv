`timescale 1ns/1ps

module reset_x_slice_tb;
  import ocm_pkg::*;

  localparam real CLK_PERIOD = 0.714;
  localparam int RESET_CYCLES = 40;
  localparam int WATCH_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_credit;
  logic rsp_valid;
  logic [1:0] rsp_port;
  logic rsp_error;
  logic [WORD_BITS-1:0] rsp_data;
  logic [SLICE_CHECKERS-1:0] evt_valid;
  logic [SLICE_CHECKERS*EVT_BITS-1:0] evt_info;
  logic init_done;
  logic [SLICE_CHAINS-1:0] scan_out;
  int unknown = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // idle requester; the data buses carry no value while nothing is valid
  ocm_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (1'b0),
    .req_write          (1'b0),
    .req_error          (1'b0),
    .req_port           (2'b00),
    .req_index          ('0),
    .req_data           ('x),
    .req_credit         (req_credit),
    .rsp_valid          (rsp_valid),
    .rsp_port           (rsp_port),
    .rsp_error          (rsp_error),
    .rsp_data           (rsp_data),
    .rsp_credit         (1'b0),
    .evt_valid          (evt_valid),
    .evt_info           (evt_info),
    .cfg_scrub_enable   (1'b0),
    .cfg_scrub_interval (16'h0100),
    .cfg_test_arm       (1'b0),
    .cfg_test_checker   (3'd0),
    .cfg_test_lane      (2'd0),
    .cfg_test_bit       (3'd0),
    .init_done          (init_done),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  wire [SLICE_CHAINS+SLICE_CHECKERS+5:0] controls = {req_credit, rsp_valid, rsp_port, rsp_error, evt_valid, init_done, scan_out};

  task automatic watch(input string after);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("%s, cycle %0d: req_credit %b rsp_valid %b rsp_port %b rsp_error %b evt_valid %b init_done %b scan_out %b",
            after, cycle, req_credit, rsp_valid, rsp_port, rsp_error, evt_valid, init_done, scan_out);
        end
      end
    end
  endtask

  // from an unknown start, then again from a running state
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watch("first reset");
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watch("second reset");
    if (unknown == 0) begin
      $display("PASS reset_x       ocm_slice: no control output unknown in %0d cycles after each reset of %0d cycles",
        WATCH_CYCLES, RESET_CYCLES);
    end else begin
      $display("FAIL reset_x       ocm_slice: control outputs unknown in %0d cycles", unknown);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
