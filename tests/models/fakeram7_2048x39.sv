// Behavioural model of fakeram7_2048x39

// Writes replace the whole word. A read returns the word as it was before the edge, also when it is written in the
// same cycle. The output changes only on an enabled edge and holds otherwise. The macro itself guarantees its output
// for one cycle after a read only, so the design must never rely on the held value.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // read old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
