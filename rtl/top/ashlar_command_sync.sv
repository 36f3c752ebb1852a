// Engine command handshake

module ashlar_command_sync (
  input  logic        fclk,
  input  logic        fclk_reset_n,
  input  logic        mclk,
  input  logic        mclk_reset_n,

  // fclk side
  input  logic        command_issue,
  input  logic [1:0]  command_op,
  output logic        command_pending,
  output logic        command_finish,
  output logic        engine_busy,
  output logic [2:0]  finish_result,
  output logic [13:0] finish_block,
  output logic        finish_delete,

  // mclk side
  input  logic        cmd_ready,
  output logic        cmd_start,
  input  logic        cmd_done,
  input  logic [2:0]  cmd_result,
  input  logic [13:0] cmd_result_block
);

  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [2:0] RESULT_ABORTED = 3'd5;

  logic request_toggle;
  logic request_seen;
  logic done_toggle;
  logic done_seen;
  logic fclk_reset_seen;
  logic mclk_reset_seen;
  logic request_event;
  logic accept_request;
  logic engine_finish;
  logic abort_command;
  logic running_delete;

  // Send requests and take completions on fclk
  // An mclk reset alone never resets the completion toggle, so done_seen follows it in every cycle
  // and only a completion that finds a pending command is acted on.
  assign command_finish = (done_toggle != done_seen) && command_pending;

  always_ff @(posedge fclk) begin
    fclk_reset_seen <= !fclk_reset_n;
    done_seen <= done_toggle;
    // Keep a command that the engine runs pending through an fclk reset, so that its end is
    // still reported and a delete still writes ENTRY once the reset is over.
    if (!fclk_reset_n) begin
      request_toggle <= 1'b0;
      command_pending <= engine_busy;
    end else if (command_issue) begin
      request_toggle <= !request_toggle;
      command_pending <= 1'b1;
    end else if (command_finish) begin
      command_pending <= 1'b0;
    end
  end

  // Decode mclk events
  assign request_event = request_toggle != request_seen;
  assign accept_request = mclk_reset_n && !fclk_reset_seen && request_event && !engine_busy && cmd_ready;
  assign engine_finish = engine_busy && cmd_done;
  // A toggle change that comes with fclk_reset_seen is the fclk reset clearing the toggle, not a
  // command, so it aborts nothing.
  assign abort_command = !mclk_reset_n && !engine_finish
                         && (engine_busy || (request_event && !fclk_reset_seen));

  // Follow the request toggle
  // While either reset is active the request is copied without starting the engine.
  always_ff @(posedge mclk) begin
    if (!mclk_reset_n || fclk_reset_seen || accept_request) begin
      request_seen <= request_toggle;
    end
  end

  // Start and track the engine
  always_ff @(posedge mclk) begin
    cmd_start <= accept_request;
    if (!mclk_reset_n) begin
      engine_busy <= 1'b0;
    end else if (accept_request) begin
      engine_busy <= 1'b1;
    end else if (engine_finish) begin
      engine_busy <= 1'b0;
    end
  end

  // Report completion or abort
  // A command that an mclk reset cuts off, or one that arrives during it, completes
  // with the aborted result, so the fclk side is never left waiting.
  always_ff @(posedge mclk) begin
    if (!mclk_reset_n && fclk_reset_seen) begin
      done_toggle <= 1'b0;
    end else if (engine_finish || abort_command) begin
      done_toggle <= !done_toggle;
    end
  end

  // Keep the result of the last command
  // An mclk reset clears it in its first cycle, unless it cuts a command off. The aborted
  // result then stays through the reset, also while ahb_hresetn is low.
  always_ff @(posedge mclk) begin
    mclk_reset_seen <= !mclk_reset_n;
    if (engine_finish) begin
      finish_result <= cmd_result;
    end else if (abort_command) begin
      finish_result <= RESULT_ABORTED;
    end else if (!mclk_reset_n && !mclk_reset_seen) begin
      finish_result <= 3'd0;
    end
  end

  always_ff @(posedge mclk) begin
    if (engine_finish) begin
      finish_block <= cmd_result_block;
    end
  end

  // Note whether the command is a delete, because an fclk reset clears CMD while it runs
  always_ff @(posedge mclk) begin
    if (accept_request) begin
      running_delete <= (command_op == OP_DELETE);
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_reset_n) begin
      finish_delete <= 1'b0;
    end else if (engine_finish) begin
      finish_delete <= running_delete;
    end
  end

endmodule
