module ocm_fcu
  import ocm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [PORTS+SLICES-1:0]                       top_evt_valid,
  input  logic [PORTS+SLICES-1:0][EVT_BITS-1:0]         top_evt_info,
  input  logic [SLICES-1:0][SLICE_CHECKERS-1:0]         slice_evt_valid,
  input  logic [SLICES-1:0][SLICE_CHECKERS*EVT_BITS-1:0] slice_evt_info,
  input  logic                                          fault_clear,
  input  logic                                          log_pop,
  input  logic                                          log_read,
  input  logic [1:0]                                    log_read_select,
  output logic                                          log_read_done,
  output logic [31:0]                                   log_read_data,
  output logic [STAMP_BITS-1:0]                         time_stamp,
  output logic                                          fault,
  output logic                                          fault_uncorrectable,
  output logic                                          fault_disagree,
  output logic                                          fault_lost,
  output logic [15:0]                                   lost_count,
  output logic [8:0]                                    log_count,
  output logic [CHECKERS-1:0]                           test_done
);

  localparam int TOP_CHECKERS = PORTS + SLICES;
  localparam int ID_BITS = $clog2(CHECKERS);
  localparam int LOG_BITS = $clog2(LOG_RECORDS);

  // time stamp
  // The stamp counter runs two cycles behind the time stamp, which undoes the capture delay.
  logic [STAMP_BITS-1:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_stamp <= '0;
      stamp <= STAMP_BITS'(-2);
    end else begin
      time_stamp <= time_stamp + 1'b1;
      stamp <= stamp + 1'b1;
    end
  end

  // event capture, top checkers delayed to match the slice boundary registers
  logic [TOP_CHECKERS-1:0]               top_delay_valid;
  logic [TOP_CHECKERS-1:0][EVT_BITS-1:0] top_delay_info;
  logic [CHECKERS-1:0]                   arrival_valid;
  logic [CHECKERS-1:0][EVT_BITS-1:0]     arrival_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_delay_valid <= '0;
      arrival_valid <= '0;
    end else begin
      top_delay_valid <= top_evt_valid;
      arrival_valid[TOP_CHECKERS-1:0] <= top_delay_valid;
      for (int s = 0; s < SLICES; s++) begin
        arrival_valid[TOP_CHECKERS + s] <= slice_evt_valid[s][0];
        for (int b = 0; b < BANKS; b++) begin
          arrival_valid[TOP_CHECKERS + SLICES + BANKS*s + b] <= slice_evt_valid[s][1 + b];
        end
      end
    end
  end

  // a slice leaves the slice field of its word addresses at zero, so the top fills it in
  always_ff @(posedge clk) begin
    top_delay_info <= top_evt_info;
    arrival_info[TOP_CHECKERS-1:0] <= top_delay_info;
    for (int s = 0; s < SLICES; s++) begin
      arrival_info[TOP_CHECKERS + s] <= slice_evt_info[s][0 +: EVT_BITS] | (EVT_BITS'(s) << EVT_WORD);
      for (int b = 0; b < BANKS; b++) begin
        arrival_info[TOP_CHECKERS + SLICES + BANKS*s + b] <= slice_evt_info[s][(1 + b)*EVT_BITS +: EVT_BITS]
                                                            | (EVT_BITS'(s) << EVT_WORD);
      end
    end
  end

  // fault causes and self-test completion
  logic event_uncorrectable;
  logic event_disagree;

  always_comb begin
    event_uncorrectable = 1'b0;
    event_disagree = 1'b0;
    for (int i = 0; i < CHECKERS; i++) begin
      event_uncorrectable = event_uncorrectable | (arrival_valid[i] & (|arrival_info[i][EVT_UE +: LANES]));
      event_disagree = event_disagree | (arrival_valid[i] & arrival_info[i][EVT_DISAGREE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_done <= '0;
    end else begin
      for (int i = 0; i < CHECKERS; i++) begin
        test_done[i] <= arrival_valid[i] & arrival_info[i][EVT_TEST];
      end
    end
  end

  // event queue
  logic                  log_read_pending;
  logic                  queue_pop;
  logic [STAMP_BITS-1:0] head_stamp;
  logic [ID_BITS-1:0]    head_checker;
  logic [EVT_BITS-1:0]   head_info;
  logic [ID_BITS-1:0]    queue_lost;

  ocm_event_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .event_valid  (arrival_valid),
    .event_info   (arrival_info),
    .event_stamp  (stamp),
    .pop_enable   (~log_read_pending),
    .pop          (queue_pop),
    .head_stamp   (head_stamp),
    .head_checker (head_checker),
    .head_info    (head_info),
    .lost         (queue_lost)
  );

  // log writer
  logic                log_full;
  logic                record_write;
  logic                record_lost;
  logic                log_pop_effective;
  logic [LOG_BITS-1:0] log_write_pointer;
  logic [LOG_BITS-1:0] log_read_pointer;
  logic [15:0]         sequence_number;
  logic                macro_ce;
  logic                macro_we;
  logic [LOG_BITS-1:0] macro_address;
  logic [63:0]         macro_record;
  logic [15:0]         macro_sequence;
  logic [63:0]         log_rdata_low;
  logic [63:0]         log_rdata_high;
  logic                read_wait;
  logic                read_capture;

  assign log_full = log_count == 9'(LOG_RECORDS);
  assign record_write = queue_pop & ~log_full;
  assign record_lost = queue_pop & log_full;
  assign log_pop_effective = log_pop & (log_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_pointer <= '0;
      log_read_pointer <= '0;
      log_count <= '0;
      sequence_number <= '0;
      log_read_pending <= 1'b0;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      log_read_done <= 1'b0;
    end else begin
      if (record_write) begin
        log_write_pointer <= log_write_pointer + 1'b1;
        sequence_number <= sequence_number + 1'b1;
      end
      if (log_pop_effective) begin
        log_read_pointer <= log_read_pointer + 1'b1;
      end
      if (record_write & ~log_pop_effective) begin
        log_count <= log_count + 1'b1;
      end else if (log_pop_effective & ~record_write) begin
        log_count <= log_count - 1'b1;
      end
      log_read_pending <= log_read;
      macro_ce <= record_write | log_read_pending;
      macro_we <= record_write;
      read_wait <= log_read_pending;
      read_capture <= read_wait;
      log_read_done <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= log_read_pending ? log_read_pointer : log_write_pointer;
    if (record_write) begin
      macro_record <= {2'b00, head_info, head_checker, head_stamp};
      macro_sequence <= sequence_number;
    end
    if (read_capture) begin
      case (log_read_select)
        2'd0: log_read_data <= log_rdata_low[31:0];
        2'd1: log_read_data <= log_rdata_low[63:32];
        2'd2: log_read_data <= log_rdata_high[31:0];
        default: log_read_data <= log_rdata_high[63:32];
      endcase
    end
  end

  sram_256x64 u_log_low (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_record),
    .rdata (log_rdata_low)
  );

  sram_256x64 u_log_high (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata ({48'd0, macro_sequence}),
    .rdata (log_rdata_high)
  );

  // fault line and causes
  // The two kinds of loss are registered apart and added after the register, which keeps
  // the sum out of the admission cycle.
  logic [ID_BITS-1:0] queue_lost_events;
  logic               record_lost_event;
  logic [ID_BITS:0]   lost_events;
  logic [16:0]        lost_sum;
  logic               lost_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_lost_events <= '0;
      record_lost_event <= 1'b0;
    end else begin
      queue_lost_events <= queue_lost;
      record_lost_event <= record_lost;
    end
  end

  assign lost_events = (ID_BITS+1)'(queue_lost_events) + (ID_BITS+1)'(record_lost_event);
  assign lost_sum = {1'b0, lost_count} + 17'(lost_events);
  assign lost_any = (queue_lost_events != '0) | record_lost_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
      fault_uncorrectable <= 1'b0;
      fault_disagree <= 1'b0;
      fault_lost <= 1'b0;
      lost_count <= '0;
    end else begin
      fault <= event_uncorrectable | event_disagree | lost_any | (fault & ~fault_clear);
      fault_uncorrectable <= event_uncorrectable | (fault_uncorrectable & ~fault_clear);
      fault_disagree <= event_disagree | (fault_disagree & ~fault_clear);
      fault_lost <= lost_any | (fault_lost & ~fault_clear);
      if (fault_clear) begin
        lost_count <= 16'(lost_events);
      end else if (lost_sum[16]) begin
        lost_count <= '1;
      end else begin
        lost_count <= lost_sum[15:0];
      end
    end
  end

endmodule
