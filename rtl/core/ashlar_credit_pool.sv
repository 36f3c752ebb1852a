// Probe credit pool

module ashlar_credit_pool
  import ashlar_core_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] need,
  output logic [BANKS-1:0] give,
  input  logic [BANKS-1:0] returned
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [3:0]       free;
  logic [2:0]       first;
  logic [3:0]       need_count;
  logic [3:0]       give_count;
  logic [BANKS-1:0] rotated_need;
  logic [BANKS-1:0] rotated_give;

  // count a vector's ones
  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'b000, bits[i]};
    end
  endfunction

  // give one credit to each bank in need, as many as are free, starting from a rotating bank
  always_comb begin
    logic [3:0] granted;
    granted = '0;
    for (int i = 0; i < BANKS; i++) begin
      rotated_need[i] = need[(i + int'(first)) % BANKS];
    end
    for (int i = 0; i < BANKS; i++) begin
      rotated_give[i] = rotated_need[i] && (granted < free);
      granted = granted + {3'b000, rotated_need[i]};
    end
    for (int i = 0; i < BANKS; i++) begin
      give[i] = rotated_give[(i + BANKS - int'(first)) % BANKS];
    end
  end

  assign need_count = ones(need);
  assign give_count = (free >= need_count) ? need_count : free;

  // take back the credits of finished probes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= CREDITS;
      first <= '0;
    end else begin
      free <= free - give_count + ones(returned);
      first <= first + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (free <= CREDITS);
    end
  end
`endif

endmodule
