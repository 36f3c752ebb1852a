// Response merge

module ashlar_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        local_load,
  input  logic [31:0] local_data,
  output logic        local_free,
  input  logic        done_any,
  input  logic [31:0] done_data,
  output logic        done_take,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [31:0] fifo_data
);

  logic        local_valid;
  logic [31:0] local_held;
  logic        local_drain;

  // Give tracker answers priority over local answers
  assign fifo_valid = !flush & (done_any | local_valid);
  assign fifo_data = done_any ? done_data : local_held;
  assign done_take = !flush & done_any & fifo_ready;
  assign local_drain = !flush & !done_any & local_valid & fifo_ready;
  assign local_free = !local_valid | local_drain;

  // Hold one local answer
  always_ff @(posedge clk) begin
    local_valid <= rst_n & !flush & (local_load | (local_valid & !local_drain));
  end

  always_ff @(posedge clk) begin
    if (local_load) begin
      local_held <= local_data;
    end
  end

endmodule
