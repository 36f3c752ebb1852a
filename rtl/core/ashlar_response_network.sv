// Response network

module ashlar_response_network
  import ashlar_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BANKS-1:0]     result_valid,
  input  result_t [BANKS-1:0]  result,
  output logic [BANKS-1:0]     response_taken,
  output logic [PORTS-1:0]     lrsp_valid,
  output logic [PORTS*4-1:0]   lrsp_id,
  output logic [PORTS*2-1:0]   lrsp_status,
  output logic [PORTS*14-1:0]  lrsp_block,
  output logic [PORTS-1:0]     lrsp_writable,
  output logic [PORTS*3-1:0]   lrsp_attr,
  output logic [PORTS-1:0]     lrsp_epoch
);

  logic [BANKS-1:0] request [PORTS];
  logic [BANKS-1:0] grant [PORTS];
  logic [PORTS-1:0] grant_by_bank [BANKS];
  result_t [PORTS-1:0] selected;

  for (genvar p = 0; p < PORTS; p++) begin : g_slice

    // request the slice of the result's port
    for (genvar s = 0; s < BANKS; s++) begin : g_request
      assign request[p][s] = result_valid[s] && result[s].done && !result[s].engine && (result[s].port == p[2:0]);
    end

    ashlar_round_robin #(.WIDTH(BANKS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (1'b1),
      .request (request[p]),
      .grant   (grant[p])
    );

    // select the winner, one-hot AND-OR
    always_comb begin
      selected[p] = '0;
      for (int s = 0; s < BANKS; s++) begin
        selected[p] = selected[p] | ({RESULT_BITS{grant[p][s]}} & result[s]);
      end
    end

    // register the response beside the port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lrsp_valid[p] <= 1'b0;
      end else begin
        lrsp_valid[p] <= |grant[p];
      end
    end

    always_ff @(posedge clk) begin
      lrsp_id[4*p +: 4] <= selected[p].id;
      lrsp_status[2*p +: 2] <= selected[p].detail.outcome.status;
      lrsp_block[14*p +: 14] <= selected[p].pointer;
      lrsp_writable[p] <= selected[p].detail.outcome.writable;
      lrsp_attr[3*p +: 3] <= selected[p].detail.outcome.attr;
      lrsp_epoch[p] <= selected[p].epoch;
    end

  end

  // return the grants to their banks; a loser holds
  for (genvar s = 0; s < BANKS; s++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_gather
      assign grant_by_bank[s][p] = grant[p][s];
    end
    assign response_taken[s] = |grant_by_bank[s];
  end

endmodule
