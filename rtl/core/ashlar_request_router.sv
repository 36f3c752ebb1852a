// Request router

module ashlar_request_router
  import ashlar_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic     [PORTS-1:0]   head_valid,
  input  request_t [PORTS-1:0]   head,
  output logic     [PORTS-1:0]   head_taken,
  input  logic     [BANKS-1:0]   bank_room,
  output logic     [BANKS-1:0]   lookup_valid,
  output lookup_t  [BANKS-1:0]   lookup
);

  logic [PORTS-1:0] request [BANKS];
  logic [PORTS-1:0] grant [BANKS];
  logic [BANKS-1:0] grant_by_port [PORTS];

  // encode a one-hot grant
  function automatic logic [2:0] port_number(input logic [PORTS-1:0] onehot);
    port_number = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_number = port_number | ({3{onehot[p]}} & p[2:0]);
    end
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // request the bank named by bucket bits 2 to 0, kept one-hot
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[b][p] = head_valid[p] && head[p].bank[b] && bank_room[b];
    end

    ashlar_round_robin #(.WIDTH(PORTS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (1'b1),
      .request (request[b]),
      .grant   (grant[b])
    );

    // select the winner, one-hot AND-OR
    always_comb begin
      request_t selected;
      selected = '0;
      for (int p = 0; p < PORTS; p++) begin
        selected = selected | ({REQUEST_BITS{grant[b][p]}} & head[p]);
      end
      lookup_valid[b] = |grant[b];
      lookup[b].port = port_number(grant[b]);
      lookup[b].id = selected.id;
      lookup[b].tag = selected.hash[28:13];
      lookup[b].lane = selected.hash[12:11];
      lookup[b].row = selected.hash[10:3];
    end

  end

  // return the grant to its port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar b = 0; b < BANKS; b++) begin : g_gather
      assign grant_by_port[p][b] = grant[b][p];
    end
    assign head_taken[p] = |grant_by_port[p];
  end

endmodule
