// Next-pointer crossbar

module ashlar_crossbar
  import ashlar_core_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // anchor heads
  input  logic    [BANKS-1:0]       head_ready,
  input  head_t   [BANKS-1:0]       head,
  output logic    [BANKS-1:0]       head_taken,
  // inverted results, with the bank of each one's next entry
  input  result_t [BANKS-1:0]       result,
  input  logic    [BANKS-1:0][BANKS-1:0] hop_destination,
  output logic    [BANKS-1:0]       hop_taken,
  // inverted bank queues
  output logic    [BANKS-1:0]       probe_valid,
  output probe_t  [BANKS-1:0]       probe
);

  logic   [BANKS-1:0] hop_request [BANKS];
  logic   [BANKS-1:0] hop_grant [BANKS];
  logic   [BANKS-1:0] start_request [BANKS];
  logic   [BANKS-1:0] start_grant [BANKS];
  logic   [BANKS-1:0] no_hop;
  logic   [BANKS-1:0] start_turn;
  logic   [3:0]       start_wait [BANKS];
  logic   [BANKS-1:0] hop_grant_by_source [BANKS];
  logic   [BANKS-1:0] start_grant_by_source [BANKS];
  probe_t [BANKS-1:0] hop_candidate;

  // turn each unfinished result into the probe of its next entry
  for (genvar s = 0; s < BANKS; s++) begin : g_candidate
    always_comb begin
      hop_candidate[s].row = result[s].pointer[13:3];
      hop_candidate[s].port = result[s].port;
      hop_candidate[s].id = result[s].id;
      hop_candidate[s].tag = result[s].detail.onward.tag;
      hop_candidate[s].hops = result[s].detail.onward.hops;
      hop_candidate[s].epoch = result[s].epoch;
      hop_candidate[s].engine = result[s].engine;
      hop_candidate[s].pass = 1'b0;
    end
  end

  // Each destination takes one probe a cycle, a hop ahead of a chain start.
  // A start that waits holds in its anchor bank, whose skids stop its reads.
  for (genvar d = 0; d < BANKS; d++) begin : g_destination

    // request the bank named by entry bits 2 to 0
    for (genvar s = 0; s < BANKS; s++) begin : g_request
      assign hop_request[d][s] = hop_destination[s][d] && !start_turn[d];
      assign start_request[d][s] = head_ready[s] && (head[s].bank == d[2:0]);
    end
    assign no_hop[d] = (hop_request[d] == '0);

    // Count the cycles in which hops hold the starts to this bank back, and give the starts the
    // sixteenth, so that a steady stream of hops into one bank cannot starve them. The held hops
    // wait in their result registers for that cycle.
    assign start_turn[d] = (start_wait[d] == 4'd15);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_wait[d] <= '0;
      end else if ((start_request[d] != '0) && !no_hop[d]) begin
        start_wait[d] <= start_wait[d] + 1'b1;
      end else begin
        start_wait[d] <= '0;
      end
    end

    ashlar_round_robin #(.WIDTH(BANKS)) u_hop_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (1'b1),
      .request (hop_request[d]),
      .grant   (hop_grant[d])
    );

    // The start arbiter chooses among the starts alone, and a hop to the same bank withholds
    // its grant and keeps its turn. The hop requests come from the far banks' result registers,
    // so they enter the start path at its last gate rather than ahead of the arbiter.
    ashlar_round_robin #(.WIDTH(BANKS)) u_start_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (no_hop[d]),
      .request (start_request[d]),
      .grant   (start_grant[d])
    );

    // select the winner, one-hot AND-OR
    always_comb begin
      probe[d] = '0;
      for (int s = 0; s < BANKS; s++) begin
        probe[d] = probe[d] | ({PROBE_BITS{hop_grant[d][s]}} & hop_candidate[s]) | ({PROBE_BITS{start_grant[d][s]}} & head[s].probe);
      end
    end

    assign probe_valid[d] = (hop_grant[d] != '0) || (start_grant[d] != '0);

  end

  // return the grants to their sources; a loser holds
  for (genvar s = 0; s < BANKS; s++) begin : g_source
    for (genvar d = 0; d < BANKS; d++) begin : g_gather
      assign hop_grant_by_source[s][d] = hop_grant[d][s];
      assign start_grant_by_source[s][d] = start_grant[d][s];
    end
    assign hop_taken[s] = |hop_grant_by_source[s];
    assign head_taken[s] = |start_grant_by_source[s];
  end

endmodule
