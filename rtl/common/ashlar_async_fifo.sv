// Asynchronous FIFO

module ashlar_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_hold,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_in_reset,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_in_reset
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0]        memory [DEPTH];

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_gray_next;
  logic [POINTER_BITS-1:0] wr_full_pattern;
  logic [POINTER_BITS-1:0] rd_gray_synced;
  logic                    wr_request;
  logic                    wr_acknowledge;
  logic                    wr_cleared;
  logic                    wr_stop_next;
  logic                    wr_clear;
  logic                    wr_fire;
  logic                    wr_full_next;
  logic [1:0]              rd_handshake_synced;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_synced;
  logic                    rd_request;
  logic                    rd_acknowledge;
  logic                    rd_cleared;
  logic                    rd_stop_next;
  logic                    rd_clear;
  logic                    rd_load;
  logic [1:0]              wr_handshake_synced;

  // Cross pointers and reset handshakes
  ashlar_sync #(.WIDTH(POINTER_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  ashlar_sync #(.WIDTH(2)) u_rd_handshake_sync (
    .clk (wr_clk),
    .d   ({rd_request, rd_acknowledge}),
    .q   (rd_handshake_synced)
  );

  ashlar_sync #(.WIDTH(POINTER_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  ashlar_sync #(.WIDTH(2)) u_wr_handshake_sync (
    .clk (rd_clk),
    .d   ({wr_request, wr_acknowledge}),
    .q   (wr_handshake_synced)
  );

  // Hold the write half while either half is in reset
  // A new reset request is raised only once the read half's acknowledgement of the last one is
  // seen low, so that the acknowledgement of one reset is never taken for that of the next. A
  // reset that comes again while it is still seen keeps the half stopped and asks again once it
  // has fallen; if the reset has ended by then, the pointers that the last handshake cleared
  // have not moved since. A half acknowledges only once its own reset has ended, so that at
  // power-up, with both resets active, both requests are raised from a known acknowledgement.
  assign wr_stop_next = !wr_rst_n | wr_request | wr_acknowledge | (|rd_handshake_synced);

  // Clear pointers only once the read half has stopped too
  assign wr_clear = wr_in_reset & (|rd_handshake_synced);

  // Advance the write pointer
  assign wr_fire = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + POINTER_BITS'(wr_fire);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
  assign wr_full_pattern = {~rd_gray_synced[POINTER_BITS-1:POINTER_BITS-2], rd_gray_synced[POINTER_BITS-3:0]};
  assign wr_full_next = wr_gray_next == wr_full_pattern;

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= wr_stop_next;
    wr_ready <= !wr_stop_next & !wr_full_next & !wr_hold;
    wr_request <= (!wr_rst_n & (wr_request | !rd_handshake_synced[0]))
                | (wr_request & !(rd_handshake_synced[0] & wr_cleared));
    wr_acknowledge <= rd_handshake_synced[1] & wr_in_reset & wr_rst_n;
    wr_cleared <= wr_clear;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
    end
  end

  // Write storage
  always_ff @(posedge wr_clk) begin
    if (wr_fire) begin
      memory[wr_binary[ADDRESS_BITS-1:0]] <= wr_data;
    end
  end

  // Hold the read half while either half is in reset, with the same rule for its requests
  assign rd_stop_next = !rd_rst_n | rd_request | rd_acknowledge | (|wr_handshake_synced);

  // Clear pointers only once the write half has stopped too
  assign rd_clear = rd_in_reset & (|wr_handshake_synced);

  // Load the output register
  assign rd_load = !rd_in_reset & (rd_gray != wr_gray_synced) & (!rd_valid | rd_ready);
  assign rd_binary_next = rd_binary + POINTER_BITS'(rd_load);

  always_ff @(posedge rd_clk) begin
    rd_in_reset <= rd_stop_next;
    rd_valid <= !rd_stop_next & (rd_load | (rd_valid & !rd_ready));
    rd_request <= (!rd_rst_n & (rd_request | !wr_handshake_synced[0]))
                | (rd_request & !(wr_handshake_synced[0] & rd_cleared));
    rd_acknowledge <= wr_handshake_synced[1] & rd_in_reset & rd_rst_n;
    rd_cleared <= rd_clear;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= memory[rd_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
