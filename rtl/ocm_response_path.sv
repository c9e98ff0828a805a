module ocm_response_path
  import ocm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PORTS-1:0]                  head_grant,
  input  logic [PORTS-1:0][1:0]             head_slice,
  output logic [PORTS-1:0]                  order_ready,
  input  logic [SLICES-1:0]                 slice_rsp_valid,
  input  logic [SLICES-1:0][1:0]            slice_rsp_port,
  input  logic [SLICES-1:0]                 slice_rsp_error,
  input  logic [SLICES-1:0][WORD_BITS-1:0]  slice_rsp_data,
  output logic [SLICES-1:0]                 slice_rsp_credit,
  output logic [PORTS-1:0]                  noc_rsp_valid,
  input  logic [PORTS-1:0]                  noc_rsp_ready,
  output logic [PORTS-1:0]                  noc_rsp_error,
  output logic [PORTS-1:0][WORD_BITS-1:0]   noc_rsp_data
);

  logic [SLICES-1:0][PORTS-1:0]     buffer_owner;
  logic [SLICES-1:0]                buffer_error;
  logic [SLICES-1:0][WORD_BITS-1:0] buffer_data;
  logic [SLICES-1:0]                buffer_pop;
  logic [PORTS-1:0][1:0]            order_slice;
  logic [PORTS-1:0][LANES-1:0][1:0] order_lane_slice;
  logic [PORTS-1:0][SLICES-1:0]     order_target;
  logic [PORTS-1:0]                 take;

  // response buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    ocm_response_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (slice_rsp_valid[s]),
      .in_port    (slice_rsp_port[s]),
      .in_error   (slice_rsp_error[s]),
      .in_data    (slice_rsp_data[s]),
      .pop        (buffer_pop[s]),
      .head_owner (buffer_owner[s]),
      .head_error (buffer_error[s]),
      .head_data  (buffer_data[s]),
      .credit     (slice_rsp_credit[s])
    );
  end

  // a slice buffer pops for the port whose order queue names it
  always_comb begin
    buffer_pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        buffer_pop[s] = buffer_pop[s] | (take[p] & order_target[p][s]);
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                 output_valid;
    logic                 output_error;
    logic [WORD_BITS-1:0] output_data;
    logic                 skid_valid;
    logic [LANES-1:0]     lane_skid_valid;
    logic [LANES-1:0]     lane_skid_hold;
    logic                 ready_seen;
    logic                 skid_error;
    logic [WORD_BITS-1:0] skid_data;
    logic                 output_free;
    logic                 output_load;
    logic                 skid_load;
    logic                 output_clk;
    logic                 skid_clk;
    logic [SLICES-1:0]    slice_offers;

    // order queue
    ocm_order_queue u_order (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (head_grant[p]),
      .push_slice  (head_slice[p]),
      .pop         (take[p]),
      .head_slice  (order_slice[p]),
      .lane_slice  (order_lane_slice[p]),
      .head_target (order_target[p]),
      .ready       (order_ready[p])
    );

    // response take
    for (genvar s = 0; s < SLICES; s++) begin : g_offer
      assign slice_offers[s] = buffer_owner[s][p];
    end

    assign take[p] = (|(order_target[p] & slice_offers)) & ~skid_valid;

    // port output register with skid
    assign output_free = ~output_valid | noc_rsp_ready[p];
    assign output_load = output_free & (skid_valid | take[p]);
    assign skid_load = take[p] & ~output_free;

    // Each lane of the output and skid registers is steered by a copy of the skid flag and of
    // the order queue's head slice, which stand in the lane's half of the spine. The copies of
    // the skid flag are put together from the ready of the last cycle, registered at the pin,
    // so that the ready pin does not have to reach across the spine within its input budget.
    always_ff @(posedge clk) begin
      ready_seen <= noc_rsp_ready[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_valid <= 1'b0;
        output_error <= 1'b0;
        skid_valid <= 1'b0;
        lane_skid_hold <= '0;
      end else begin
        output_valid <= output_load | (output_valid & ~noc_rsp_ready[p]);
        if (output_load) begin
          output_error <= skid_valid ? skid_error : buffer_error[order_slice[p]];
        end
        skid_valid <= skid_load | (skid_valid & ~output_free);
        lane_skid_hold <= {LANES{output_valid & (take[p] | skid_valid)}};
      end
    end

    assign lane_skid_valid = lane_skid_hold & ~{LANES{ready_seen}};

    ocm_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gclk        (output_clk)
    );

    always_ff @(posedge output_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_skid_valid[l]) begin
          output_data[LANE_BITS*l +: LANE_BITS] <= skid_data[LANE_BITS*l +: LANE_BITS];
        end else begin
          output_data[LANE_BITS*l +: LANE_BITS] <= buffer_data[order_lane_slice[p][l]][LANE_BITS*l +: LANE_BITS];
        end
      end
    end

    ocm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_error <= buffer_error[order_slice[p]];
      for (int l = 0; l < LANES; l++) begin
        skid_data[LANE_BITS*l +: LANE_BITS] <= buffer_data[order_lane_slice[p][l]][LANE_BITS*l +: LANE_BITS];
      end
    end

    assign noc_rsp_valid[p] = output_valid;
    assign noc_rsp_error[p] = output_error;
    assign noc_rsp_data[p] = output_data;
  end

endmodule
