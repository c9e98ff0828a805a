module ocm_scrubber
  import ocm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [15:0]         interval,
  input  logic                idle,
  output logic                go,
  output logic [ROW_BITS-1:0] row
);

  logic [15:0] remaining;

  // counts down from the interval, so that the issue path sees only a zero test
  assign go = enable & (remaining == '0) & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      row <= '0;
    end else if (go) begin
      remaining <= (interval == '0) ? '0 : interval - 16'd1;
      row <= row + 1'b1;
    end else if (remaining != '0) begin
      remaining <= remaining - 16'd1;
    end
  end

endmodule
