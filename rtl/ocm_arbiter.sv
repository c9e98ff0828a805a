module ocm_arbiter
  import ocm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [1:0] last;
  logic [1:0] candidate;

  // the port after the last winner goes first
  always_comb begin
    grant = '0;
    candidate = last;
    for (int offset = 1; offset <= PORTS; offset++) begin
      candidate = last + offset[1:0];
      if (grant == '0 && request[candidate]) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'(PORTS - 1);
    end else if (|grant) begin
      last <= {grant[3] | grant[2], grant[3] | grant[1]};
    end
  end

endmodule
