// Update engine

module ashlar_update_engine
  import ashlar_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  // commands
  output logic               cmd_ready,
  input  logic               cmd_start,
  input  logic [1:0]         cmd_op,
  input  logic [28:0]        cmd_key,
  input  logic [13:0]        cmd_block,
  input  logic               cmd_writable,
  input  logic [2:0]         cmd_attr,
  output logic               cmd_done,
  output logic [2:0]         cmd_result,
  output logic [13:0]        cmd_result_block,
  output logic               clear_active,
  output logic               core_ready,
  // victim invalidation
  output logic               inv_req,
  output logic [28:0]        inv_hash,
  input  logic [PORTS-1:0]   inv_ack,
  // epochs
  output logic               epoch,
  input  logic [1:0]         epoch_idle,
  // anchor banks
  output logic [BANKS-1:0]   anchor_write,
  output logic [7:0]         anchor_row,
  output logic [63:0]        anchor_write_data,
  output logic [BANKS-1:0]   walk_request,
  output lookup_t            walk,
  input  logic [BANKS-1:0]   walk_issued,
  input  logic [BANKS-1:0]   anchor_report_valid,
  input  logic [63:0]        anchor_report_word [BANKS],
  // inverted banks
  output logic [BANKS-1:0]   entry_enable,
  output logic               entry_write,
  output logic [10:0]        entry_row,
  output logic [38:0]        entry_write_data,
  input  logic [BANKS-1:0]   entry_report_valid,
  input  logic [13:0]        entry_report_entry [BANKS],
  input  logic [38:0]        entry_report_word [BANKS]
);

  // a port decides a fill two cycles after lrsp leaves the core; wait one more to be safe
  localparam int FILL_DECISION_DELAY = 3;

  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_NOT_FOUND = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
  localparam logic [2:0] RESULT_IN_USE = 3'd3;
  localparam logic [2:0] RESULT_CHAIN_FULL = 3'd4;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_RAISE,
    STATE_WALK_ISSUE,
    STATE_WALK_ANCHOR,
    STATE_WALK_HEAD,
    STATE_WALK_CHAIN,
    STATE_DECIDE,
    STATE_CHECK_READ,
    STATE_CHECK_WAIT,
    STATE_WRITE_ENTRY,
    STATE_WRITE_HEAD,
    STATE_UNLINK,
    STATE_SETTLE,
    STATE_DRAIN,
    STATE_DELAY,
    STATE_INVALIDATE,
    STATE_RELEASE,
    STATE_DONE,
    STATE_CLEAR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  op;
  logic [2:0]  owner;
  logic [13:0] block;
  logic        writable;
  logic [2:0]  attr;
  logic [28:0] hash_value;
  logic [28:0] hash;
  logic [2:0]  bucket_bank;
  logic [1:0]  bucket_lane;
  logic [63:0] anchor_word;
  lane_t       head_lane;
  logic        clear_command;
  logic [10:0] clear_row;
  logic [1:0]  delay;
  logic [4:0]  length;
  logic        found;
  logic [13:0] found_entry;
  logic [13:0] found_next;
  logic        found_end;
  logic [2:0]  found_attr;
  logic        found_writable;
  logic        predecessor_valid;
  logic [13:0] predecessor_entry;
  entry_t      predecessor_word;
  logic [PORTS-1:0] ack;
  logic        report_valid;
  logic [13:0] report_entry;
  entry_t      report_word;
  logic        report_match;
  logic        report_last;
  logic [63:0] anchor_selected;
  logic        report_valid_next;
  logic [13:0] report_entry_next;
  logic [38:0] report_word_next;

  // hash the key as the command starts; only the hash and the owner are kept
  ashlar_hash u_hash (
    .key  (cmd_key),
    .hash (hash_value)
  );

  assign bucket_bank = hash[2:0];
  assign bucket_lane = hash[12:11];
  assign head_lane = anchor_word[16 * bucket_lane +: 16];
  assign inv_hash = hash;

  // gather the reports, at most one bank at a time
  always_comb begin
    anchor_selected = '0;
    report_valid_next = 1'b0;
    report_entry_next = '0;
    report_word_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      anchor_selected = anchor_selected | ({64{anchor_report_valid[b]}} & anchor_report_word[b]);
      report_valid_next = report_valid_next | entry_report_valid[b];
      report_entry_next = report_entry_next | ({14{entry_report_valid[b]}} & entry_report_entry[b]);
      report_word_next = report_word_next | ({39{entry_report_valid[b]}} & entry_report_word[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      ack <= '0;
    end else begin
      report_valid <= report_valid_next;
      ack <= inv_ack;
    end
  end

  always_ff @(posedge clk) begin
    report_entry <= report_entry_next;
    report_word <= report_word_next;
  end

  // judge each entry of the walk as the probe pipeline does
  assign report_match = report_word.valid && (report_word.owner == owner) && (report_word.tag == hash[28:13]);
  assign report_last = !report_word.valid || report_word.chain_end || (length == 5'(HOP_LIMIT - 1));

  // step the command
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (cmd_start) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        case (op)
          OP_INSERT: state_next = STATE_WALK_ISSUE;
          OP_DELETE: state_next = STATE_RAISE;
          OP_CLEAR: state_next = STATE_CLEAR;
          default: state_next = STATE_DONE;
        endcase
      end
      STATE_RAISE: begin
        if (&ack) begin
          state_next = STATE_WALK_ISSUE;
        end
      end
      STATE_WALK_ISSUE: begin
        if (walk_issued[bucket_bank]) begin
          state_next = STATE_WALK_ANCHOR;
        end
      end
      STATE_WALK_ANCHOR: state_next = STATE_WALK_HEAD;
      STATE_WALK_HEAD: begin
        if (head_lane.valid) begin
          state_next = STATE_WALK_CHAIN;
        end else begin
          state_next = STATE_DECIDE;
        end
      end
      STATE_WALK_CHAIN: begin
        if (report_valid && (report_match || report_last)) begin
          state_next = STATE_DECIDE;
        end
      end
      STATE_DECIDE: begin
        if (op == OP_DELETE && found) begin
          state_next = STATE_UNLINK;
        end else if (op == OP_DELETE) begin
          state_next = STATE_RELEASE;
        end else if (found || length == 5'(HOP_LIMIT)) begin
          state_next = STATE_DONE;
        end else begin
          state_next = STATE_CHECK_READ;
        end
      end
      STATE_CHECK_READ: state_next = STATE_CHECK_WAIT;
      STATE_CHECK_WAIT: begin
        if (report_valid && report_word.valid) begin
          state_next = STATE_DONE;
        end else if (report_valid) begin
          state_next = STATE_WRITE_ENTRY;
        end
      end
      STATE_WRITE_ENTRY: state_next = STATE_WRITE_HEAD;
      STATE_WRITE_HEAD: state_next = STATE_DONE;
      STATE_UNLINK: state_next = STATE_SETTLE;
      STATE_SETTLE: state_next = STATE_DRAIN;
      STATE_DRAIN: begin
        if (epoch_idle[!epoch]) begin
          state_next = STATE_DELAY;
        end
      end
      STATE_DELAY: begin
        if (delay == 2'(FILL_DECISION_DELAY - 1)) begin
          state_next = STATE_INVALIDATE;
        end
      end
      STATE_INVALIDATE: state_next = STATE_RELEASE;
      STATE_RELEASE: begin
        if (ack == '0) begin
          state_next = STATE_DONE;
        end
      end
      STATE_DONE: state_next = STATE_IDLE;
      STATE_CLEAR: begin
        if (clear_row == 11'd2047 && clear_command) begin
          state_next = STATE_DONE;
        end else if (clear_row == 11'd2047) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear_command <= 1'b0;
      clear_row <= '0;
      cmd_ready <= 1'b0;
      cmd_done <= 1'b0;
      clear_active <= 1'b1;
      core_ready <= 1'b0;
      inv_req <= 1'b0;
      epoch <= 1'b0;
    end else begin
      state <= state_next;
      cmd_ready <= (state_next == STATE_IDLE);
      cmd_done <= (state == STATE_DONE);
      clear_active <= (state_next == STATE_CLEAR);
      core_ready <= (state_next != STATE_CLEAR);
      if (state == STATE_DECODE && op == OP_CLEAR) begin
        clear_command <= 1'b1;
        clear_row <= '0;
      end else if (state == STATE_CLEAR) begin
        clear_row <= clear_row + 1'b1;
      end
      if (state == STATE_RAISE) begin
        inv_req <= 1'b1;
      end else if (state == STATE_RELEASE) begin
        inv_req <= 1'b0;
      end
      if (state == STATE_UNLINK) begin
        epoch <= !epoch;
      end
    end
  end

  // copy the operands at the start
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && cmd_start) begin
      op <= cmd_op;
      owner <= cmd_key[28:26];
      hash <= hash_value;
      block <= cmd_block;
      writable <= cmd_writable;
      attr <= cmd_attr;
    end
    if (state == STATE_WALK_ANCHOR) begin
      anchor_word <= anchor_selected;
    end
    if (state == STATE_DELAY) begin
      delay <= delay + 1'b1;
    end else begin
      delay <= '0;
    end
  end

  // follow the walk: length, predecessor and the entry found
  always_ff @(posedge clk) begin
    if (state == STATE_WALK_ISSUE) begin
      length <= '0;
      found <= 1'b0;
      predecessor_valid <= 1'b0;
    end else if (state == STATE_WALK_CHAIN && report_valid) begin
      length <= length + 1'b1;
      if (report_match) begin
        found <= 1'b1;
        found_entry <= report_entry;
        found_next <= report_word.next;
        found_end <= report_word.chain_end;
        found_attr <= report_word.attr;
        found_writable <= report_word.writable;
      end else begin
        predecessor_valid <= 1'b1;
        predecessor_entry <= report_entry;
        predecessor_word <= report_word;
      end
    end
  end

  // record the result
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (cmd_start) begin
          cmd_result_block <= cmd_block;
        end
      end
      STATE_DECODE: cmd_result <= RESULT_DONE;
      STATE_DECIDE: begin
        if (op == OP_DELETE) begin
          cmd_result <= found ? RESULT_DONE : RESULT_NOT_FOUND;
        end else if (found) begin
          cmd_result <= RESULT_DUPLICATE;
        end else if (length == 5'(HOP_LIMIT)) begin
          cmd_result <= RESULT_CHAIN_FULL;
        end
      end
      STATE_CHECK_WAIT: begin
        if (report_valid && report_word.valid) begin
          cmd_result <= RESULT_IN_USE;
        end
      end
      STATE_INVALIDATE: cmd_result_block <= found_entry;
      default: ;
    endcase
  end

  // drive the SRAMs; the engine goes ahead of every probe
  always_comb begin
    lane_t  new_lane;
    entry_t new_entry;

    anchor_write = '0;
    anchor_row = hash[10:3];
    anchor_write_data = anchor_word;
    entry_enable = '0;
    entry_write = 1'b0;
    entry_row = block[13:3];
    entry_write_data = '0;
    new_lane = '0;
    new_entry = '0;

    case (state)
      STATE_CHECK_READ: begin
        entry_enable[block[2:0]] = 1'b1;
      end
      STATE_WRITE_ENTRY: begin
        new_entry.valid = 1'b1;
        new_entry.owner = owner;
        new_entry.tag = hash[28:13];
        new_entry.next = head_lane.valid ? head_lane.entry : 14'd0;
        new_entry.attr = attr;
        new_entry.writable = writable;
        new_entry.chain_end = !head_lane.valid;
        entry_enable[block[2:0]] = 1'b1;
        entry_write = 1'b1;
        entry_write_data = new_entry;
      end
      STATE_WRITE_HEAD: begin
        new_lane.valid = 1'b1;
        new_lane.entry = block;
        anchor_write[bucket_bank] = 1'b1;
        // Write the lane through constant part-selects, because a variable part-select on the
        // left becomes a negative shift in the netlist, which simulators read as zero.
        for (int lane = 0; lane < 4; lane++) begin
          if (bucket_lane == 2'(lane)) begin
            anchor_write_data[16 * lane +: 16] = new_lane;
          end
        end
      end
      STATE_UNLINK: begin
        if (predecessor_valid) begin
          new_entry = predecessor_word;
          new_entry.next = found_next;
          new_entry.chain_end = found_end;
          entry_enable[predecessor_entry[2:0]] = 1'b1;
          entry_write = 1'b1;
          entry_row = predecessor_entry[13:3];
          entry_write_data = new_entry;
        end else begin
          new_lane.valid = !found_end;
          new_lane.entry = found_end ? 14'd0 : found_next;
          anchor_write[bucket_bank] = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            if (bucket_lane == 2'(lane)) begin
              anchor_write_data[16 * lane +: 16] = new_lane;
            end
          end
        end
      end
      STATE_INVALIDATE: begin
        // rebuild the matched word from the key, with its valid bit cleared
        new_entry.valid = 1'b0;
        new_entry.owner = owner;
        new_entry.tag = hash[28:13];
        new_entry.next = found_next;
        new_entry.attr = found_attr;
        new_entry.writable = found_writable;
        new_entry.chain_end = found_end;
        entry_enable[found_entry[2:0]] = 1'b1;
        entry_write = 1'b1;
        entry_row = found_entry[13:3];
        entry_write_data = new_entry;
      end
      STATE_CLEAR: begin
        anchor_write = {BANKS{clear_row[10:8] == 3'd0}};
        anchor_row = clear_row[7:0];
        anchor_write_data = '0;
        entry_enable = '1;
        entry_write = 1'b1;
        entry_row = clear_row;
      end
      default: ;
    endcase
  end

  // walk through the probe pipeline, as a ninth requester with its own credit
  assign walk_request = (state == STATE_WALK_ISSUE) ? (8'd1 << bucket_bank) : '0;
  assign walk.port = owner;
  assign walk.id = '0;
  assign walk.tag = hash[28:13];
  assign walk.lane = bucket_lane;
  assign walk.row = hash[10:3];

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(state == STATE_WALK_ANCHOR && !anchor_report_valid[bucket_bank]));
      assert ((entry_report_valid & (entry_report_valid - 1'b1)) == '0);
      assert (!(state == STATE_WALK_HEAD && head_lane.reserved));
    end
  end
`endif

endmodule
