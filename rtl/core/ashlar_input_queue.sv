// Port input queue

module ashlar_input_queue
  import ashlar_core_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     arrival_valid,
  input  request_t arrival,
  output logic     head_valid,
  output request_t head,
  input  logic     head_taken
);

  localparam int DEPTH = 5;

  request_t   entries [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] count;
  logic       stored_empty;
  logic       push;
  logic       pop;

  // present the oldest request, the boundary register when nothing is stored
  assign stored_empty = (count == 3'd0);
  assign head_valid = !stored_empty || arrival_valid;
  assign head = stored_empty ? arrival : entries[read_pointer];

  // store an arrival unless it leaves at once
  assign pop = head_taken && !stored_empty;
  assign push = arrival_valid && !(head_taken && stored_empty);

  // Write every arrival into the free place at the write pointer, so that the router's grant
  // does not reach the entries' enables. An arrival that leaves at once does not move the
  // pointer, and its copy is overwritten later.
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entries[write_pointer] <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  // port holds five credits, so the queue never overflows
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
    end
  end
`endif

endmodule
