module ocm_regfile
  import ocm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_request,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           reg_done,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_error,
  output logic                           fault_clear,
  output logic                           log_pop,
  output logic                           log_read,
  output logic [1:0]                     log_read_select,
  input  logic                           log_read_done,
  input  logic [31:0]                    log_read_data,
  input  logic [STAMP_BITS-1:0]          time_stamp,
  input  logic                           fault,
  input  logic                           fault_uncorrectable,
  input  logic                           fault_disagree,
  input  logic                           fault_lost,
  input  logic [15:0]                    lost_count,
  input  logic [8:0]                     log_count,
  input  logic [CHECKERS-1:0]            test_done,
  output logic                           scrub_enable,
  output logic [15:0]                    scrub_interval,
  output logic [PORTS+SLICES-1:0]        top_test_arm,
  output logic [SLICES-1:0]              slice_test_arm,
  output logic [SLICES-1:0][2:0]         slice_test_checker,
  output logic [1:0]                     test_lane,
  output logic [2:0]                     test_bit
);

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_FAULT     = 12'h008;
  localparam logic [11:0] ADDRESS_LOST      = 12'h00C;
  localparam logic [11:0] ADDRESS_LOG_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_LOG_POP   = 12'h014;
  localparam logic [11:0] ADDRESS_TIME      = 12'h018;
  localparam logic [11:0] ADDRESS_LOG_DATA0 = 12'h020;
  localparam logic [11:0] ADDRESS_LOG_DATA1 = 12'h024;
  localparam logic [11:0] ADDRESS_LOG_DATA2 = 12'h028;
  localparam logic [11:0] ADDRESS_LOG_DATA3 = 12'h02C;
  localparam logic [11:0] ADDRESS_SCRUB     = 12'h030;
  localparam logic [11:0] ADDRESS_SELFTEST  = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h4F43_4D01;
  localparam int TOP_CHECKERS = PORTS + SLICES;

  logic [4:0]          test_checker;
  logic [CHECKERS-1:0] armed;
  logic [CHECKERS-1:0] arm_set;
  logic [SLICES-1:0]   slice_arm;
  logic                selected_armed;
  logic [4:0]          arm_checker;
  logic [31:0]         armed_by_id;

  assign arm_checker = reg_wdata[4:0];
  assign armed_by_id = 32'(armed);
  assign selected_armed = armed_by_id[test_checker];

  // self-test arm decode
  always_comb begin
    arm_set = '0;
    for (int i = 0; i < CHECKERS; i++) begin
      arm_set[i] = reg_request && reg_write && reg_address == ADDRESS_SELFTEST && reg_wdata[31]
                   && arm_checker == 5'(i);
    end
  end

  always_comb begin
    slice_arm = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_arm[s] = arm_set[TOP_CHECKERS + s];
      for (int b = 0; b < BANKS; b++) begin
        slice_arm[s] = slice_arm[s] | arm_set[TOP_CHECKERS + SLICES + BANKS*s + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
      top_test_arm <= '0;
      slice_test_arm <= '0;
    end else begin
      armed <= arm_set | (armed & ~test_done);
      top_test_arm <= arm_set[TOP_CHECKERS-1:0];
      slice_test_arm <= slice_arm;
    end
  end

  // register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      fault_clear <= 1'b0;
      log_pop <= 1'b0;
      log_read <= 1'b0;
      log_read_select <= '0;
      scrub_enable <= 1'b0;
      scrub_interval <= 16'h0100;
      test_checker <= '0;
      test_lane <= '0;
      test_bit <= '0;
      slice_test_checker <= '0;
    end else begin
      reg_done <= 1'b0;
      fault_clear <= 1'b0;
      log_pop <= 1'b0;
      log_read <= 1'b0;

      if (reg_request) begin
        reg_rdata <= '0;
        reg_error <= 1'b0;
        reg_done <= 1'b1;
        case (reg_address)
          ADDRESS_ID: begin
            reg_rdata <= reg_write ? '0 : ID_VALUE;
          end
          ADDRESS_FAULT: begin
            if (reg_write) begin
              fault_clear <= reg_wdata[0];
            end else begin
              reg_rdata <= {28'd0, fault_lost, fault_disagree, fault_uncorrectable, fault};
            end
          end
          ADDRESS_LOST: begin
            reg_rdata <= reg_write ? '0 : {16'd0, lost_count};
          end
          ADDRESS_LOG_COUNT: begin
            reg_rdata <= reg_write ? '0 : {23'd0, log_count};
          end
          ADDRESS_LOG_POP: begin
            log_pop <= reg_write;
          end
          ADDRESS_TIME: begin
            reg_rdata <= reg_write ? '0 : time_stamp;
          end
          ADDRESS_LOG_DATA0, ADDRESS_LOG_DATA1, ADDRESS_LOG_DATA2, ADDRESS_LOG_DATA3: begin
            if (!reg_write && log_count != '0) begin
              reg_done <= 1'b0;
              log_read <= 1'b1;
              log_read_select <= reg_address[3:2];
            end
          end
          ADDRESS_SCRUB: begin
            if (reg_write) begin
              scrub_enable <= reg_wdata[0];
              scrub_interval <= reg_wdata[31:16];
            end else begin
              reg_rdata <= {scrub_interval, 15'd0, scrub_enable};
            end
          end
          ADDRESS_SELFTEST: begin
            if (reg_write) begin
              test_checker <= reg_wdata[4:0];
              test_lane <= reg_wdata[6:5];
              test_bit <= reg_wdata[10:8];
              for (int s = 0; s < SLICES; s++) begin
                if (int'(arm_checker) == TOP_CHECKERS + s) begin
                  slice_test_checker[s] <= 3'd0;
                end
                for (int b = 0; b < BANKS; b++) begin
                  if (int'(arm_checker) == TOP_CHECKERS + SLICES + BANKS*s + b) begin
                    slice_test_checker[s] <= 3'(1 + b);
                  end
                end
              end
            end else begin
              reg_rdata <= {selected_armed, 20'd0, test_bit, 1'b0, test_lane, test_checker};
            end
          end
          default: begin
            reg_error <= 1'b1;
          end
        endcase
      end

      if (log_read_done) begin
        reg_rdata <= log_read_data;
        reg_done <= 1'b1;
      end
    end
  end

endmodule
