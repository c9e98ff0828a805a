module ocm_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_clk_n,
  input  logic        core_busy,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CORE,
    WAIT_ACK,
    WAIT_ERROR,
    RESPOND
  } bridge_state_t;

  localparam logic [11:0] ADDRESS_STATUS = 12'h004;

  bridge_state_t state;
  logic          request_toggle;
  logic          acknowledge_toggle;
  logic          acknowledge_seen;
  logic          request_seen;
  logic          pending;
  logic          core_busy_pclk;
  logic          core_down;
  logic          mapped;
  logic [31:0]   status_word;
  logic          hold_write;
  logic [11:0]   hold_address;
  logic [31:0]   hold_wdata;
  logic          core_waiting;
  logic [31:0]   response_rdata;
  logic          response_error;
  logic          handshake_rst_n;

  // core state seen from pclk
  ocm_sync u_busy_sync (
    .clk (pclk),
    .d   (core_busy),
    .q   (core_busy_pclk)
  );

  ocm_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign core_down = ~core_rst_pclk_n;
  assign status_word = {30'd0, pending, core_down | core_busy_pclk};

  always_comb begin
    case (apb_paddr)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // apb slave
  // The core reset is checked before the acknowledge: its synchronizer sees the reset no later than
  // the cleared acknowledge arrives, so an interrupted access is never taken as answered.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable) begin
            if (!mapped) begin
              apb_prdata <= '0;
              apb_pslverr <= 1'b1;
              apb_pready <= 1'b1;
              state <= RESPOND;
            end else if (apb_paddr == ADDRESS_STATUS) begin
              apb_prdata <= apb_pwrite ? '0 : status_word;
              apb_pslverr <= 1'b0;
              apb_pready <= 1'b1;
              state <= RESPOND;
            end else if (core_down) begin
              state <= WAIT_CORE;
            end else begin
              request_toggle <= ~request_toggle;
              state <= WAIT_ACK;
            end
          end
        end
        WAIT_CORE: begin
          if (!core_down) begin
            request_toggle <= ~request_toggle;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (core_down) begin
            pending <= 1'b1;
            state <= WAIT_ERROR;
          end else if (acknowledge_seen == request_toggle) begin
            apb_prdata <= hold_write ? '0 : response_rdata;
            apb_pslverr <= response_error;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end
        end
        WAIT_ERROR: begin
          if (!core_down) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
      if (core_down) begin
        request_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && apb_penable) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // core side of the handshake
  ocm_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign handshake_rst_n = core_rst_n & apb_rst_clk_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
      core_waiting <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      if (!core_waiting && request_seen != acknowledge_toggle) begin
        reg_request <= 1'b1;
        core_waiting <= 1'b1;
      end
      if (core_waiting && reg_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        core_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_waiting && reg_done) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

  assign reg_write = hold_write;
  assign reg_address = hold_address;
  assign reg_wdata = hold_wdata;

endmodule
