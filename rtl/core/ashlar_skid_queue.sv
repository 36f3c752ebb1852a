// Result register with two skids

module ashlar_skid_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] skid_one;
  logic [WIDTH-1:0] skid_two;

  // shift toward the head, the new entry lands behind the last one kept
  always_ff @(posedge clk) begin
    if (pop) begin
      if (count >= 2'd2) begin
        head <= skid_one;
      end else if (push) begin
        head <= push_data;
      end
      if (count == 2'd3) begin
        skid_one <= skid_two;
      end else if (push) begin
        skid_one <= push_data;
      end
      if (push) begin
        skid_two <= push_data;
      end
    end else if (push) begin
      if (count == 2'd0) begin
        head <= push_data;
      end
      if (count == 2'd1) begin
        skid_one <= push_data;
      end
      if (count == 2'd2) begin
        skid_two <= push_data;
      end
    end
  end

  // The head's valid flag is a register of its own, equal to count != 0, so that the arbiters
  // that read it start from a flop rather than from a decode of the count.
  logic [1:0] count_next;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      valid <= 1'b0;
    end else begin
      count <= count_next;
      valid <= (count_next != 2'd0);
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  // issue rule keeps three places enough
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == 2'd3));
      assert (!(pop && count == 2'd0));
      assert (valid == (count != 2'd0));
    end
  end
`endif

endmodule
