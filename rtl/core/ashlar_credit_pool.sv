// Probe credit pool

module ashlar_credit_pool
  import ashlar_core_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] need,
  output logic [BANKS-1:0] give,
  input  logic [PORTS-1:0] port_returned,
  input  logic             engine_returned
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [3:0]       free;
  logic [3:0]       need_count;
  logic [3:0]       give_count;
  logic [3:0]       return_count;
  logic             plenty;
  logic [BANKS-1:0] scarce_request;
  logic [BANKS-1:0] scarce_grant;

  // count a vector's ones
  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'b000, bits[i]};
    end
  endfunction

  // give every bank in need one credit, or one bank in turn when short
  assign need_count = ones(need);
  assign plenty = (free >= need_count);
  assign scarce_request = (!plenty && free != 4'd0) ? need : '0;

  ashlar_round_robin #(.WIDTH(BANKS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (scarce_request),
    .grant   (scarce_grant)
  );

  assign give = plenty ? need : scarce_grant;

  // take back the credits of finished probes
  assign give_count = plenty ? need_count : {3'b000, scarce_grant != '0};
  assign return_count = ones(port_returned) + {3'b000, engine_returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= CREDITS;
    end else begin
      free <= free - give_count + return_count;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) free <= CREDITS);

endmodule
