module ocm_arbiter
  import ocm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  // ahead[p][q] is set when port q goes before port p. The mask is kept ready for the next
  // cycle so that a grant is one level of masking after the requests.
  logic [PORTS-1:0][PORTS-1:0] ahead;
  logic [PORTS-1:0][PORTS-1:0] ahead_next;

  function automatic logic [PORTS-1:0][PORTS-1:0] order_after(input int winner);
    logic [PORTS-1:0][PORTS-1:0] order;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        order[p][q] = ((q - winner - 1 + PORTS) % PORTS) < ((p - winner - 1 + PORTS) % PORTS);
      end
    end
    return order;
  endfunction

  // the port after the last winner goes first
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p] & ~(|(request & ahead[p]));
    end
  end

  always_comb begin
    ahead_next = '0;
    for (int winner = 0; winner < PORTS; winner++) begin
      if (grant[winner]) begin
        ahead_next = ahead_next | order_after(winner);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= order_after(PORTS - 1);
    end else if (|grant) begin
      ahead <= ahead_next;
    end
  end

endmodule
