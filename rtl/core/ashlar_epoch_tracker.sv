// Probe epoch tracker

module ashlar_epoch_tracker
  import ashlar_core_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] issued,
  input  logic [BANKS-1:0] issued_epoch,
  input  logic [PORTS-1:0] retired,
  input  logic [PORTS-1:0] retired_epoch,
  output logic [1:0]       epoch_idle
);

  // count a vector's ones
  function automatic logic [5:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {5'b00000, bits[i]};
    end
  endfunction

  // count lookups from anchor read to response, per epoch
  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [7:0] issued_here;
    logic [7:0] retired_here;
    // at most 24 lookups in the anchor stages and 8 beyond them
    logic [5:0] outstanding;

    assign issued_here = issued & (e == 0 ? ~issued_epoch : issued_epoch);
    assign retired_here = retired & (e == 0 ? ~retired_epoch : retired_epoch);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + ones(issued_here) - ones(retired_here);
      end
    end

    assign epoch_idle[e] = (outstanding == 6'd0);

`ifndef SYNTHESIS
    // Check only after the first reset, since gate-level runs start from random state
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
      if (rst_n && reset_seen) begin
        assert (outstanding <= 6'd32);
      end
    end
`endif
  end

endmodule
