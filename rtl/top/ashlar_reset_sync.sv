// Reset synchronizer

module ashlar_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  // Sample the pin level through two flops
  ashlar_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(async_reset_n),
    .q(sync_reset_n)
  );

endmodule
