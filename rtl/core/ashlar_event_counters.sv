// Lookup event counters

module ashlar_event_counters
  import ashlar_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PORTS-1:0]   lookup_arrived,
  input  logic [PORTS-1:0]   response_valid,
  input  logic [PORTS*2-1:0] response_status,
  output logic [31:0]        probe_count,
  output logic [31:0]        unmapped_count,
  output logic [31:0]        hop_limit_count
);

  logic [PORTS-1:0] unmapped;
  logic [PORTS-1:0] hop_limit;
  logic [3:0]       probe_step;
  logic [3:0]       unmapped_step;
  logic [3:0]       hop_limit_step;

  // count a vector's ones
  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'b000, bits[i]};
    end
  endfunction

  // classify the responses
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign unmapped[p] = response_valid[p] && (response_status[2*p +: 2] == STATUS_UNMAPPED);
    assign hop_limit[p] = response_valid[p] && (response_status[2*p +: 2] == STATUS_HOP_LIMIT);
  end

  // add each cycle's events a cycle later, to keep the adders short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_step <= '0;
      unmapped_step <= '0;
      hop_limit_step <= '0;
      probe_count <= '0;
      unmapped_count <= '0;
      hop_limit_count <= '0;
    end else begin
      probe_step <= ones(lookup_arrived);
      unmapped_step <= ones(unmapped);
      hop_limit_step <= ones(hop_limit);
      probe_count <= probe_count + {28'd0, probe_step};
      unmapped_count <= unmapped_count + {28'd0, unmapped_step};
      hop_limit_count <= hop_limit_count + {28'd0, hop_limit_step};
    end
  end

endmodule
