// Round-robin arbiter

module ashlar_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // pick the lowest requester above the last winner
  // The choice does not wait for enable, which only gates the grant at the end, so that a
  // late enable passes one gate instead of the whole arbiter.
  assign masked_request = request & mask;
  assign masked_grant = masked_request & (-masked_request);
  assign plain_grant = request & (-request);
  assign grant = enable ? ((masked_request != '0) ? masked_grant : plain_grant) : '0;

  // move the mask past the winner; every grant is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (enable && (request != '0)) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
