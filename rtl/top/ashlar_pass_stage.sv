// Pass-through stage

module ashlar_pass_stage (
  input  logic         mclk,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  // Register the beat without reset, so every beat keeps its slot
  always_ff @(posedge mclk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
