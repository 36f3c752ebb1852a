// Lookup pipeline

module ashlar_lookup #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic [2:0]         port_id,
  input  logic               request_valid,
  output logic               request_ready,
  input  logic [37:0]        request_data,
  input  logic               credit_return,
  input  logic               core_ready,
  input  logic               inv_request,
  input  logic [28:0]        inv_hash,
  output logic               inv_ack,
  output logic               lkp_valid,
  output logic [28:0]        lkp_hash,
  output logic [3:0]         lkp_id,
  output logic [28:0]        compare_hash,
  input  logic [ENTRIES-1:0] compare_match,
  output logic [ENTRIES-1:0] read_select,
  input  logic               read_hit,
  input  logic [13:0]        read_block,
  input  logic               read_writable,
  input  logic [2:0]         read_attr,
  output logic               clear_valid,
  output logic [ENTRIES-1:0] clear_select,
  input  logic [ENTRIES-1:0] entry_changed,
  input  logic               free_any,
  input  logic [3:0]         free_id,
  output logic               allocate,
  output logic [28:0]        allocate_hash,
  output logic [9:0]         allocate_tag,
  output logic               allocate_write,
  input  logic               local_free,
  output logic               local_load,
  output logic [31:0]        local_data
);

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_NO_WRITE = 3'd3;
  localparam logic [2:0] CODE_BAD_OPCODE = 3'd4;

  localparam logic [2:0] CREDITS = 3'd5;

  logic [28:0]        key;
  logic [28:0]        key_hash;

  logic               stage1_valid;
  logic [28:0]        stage1_hash;
  logic [9:0]         stage1_tag;
  logic               stage1_write;
  logic               stage1_bad;

  logic               stage2_valid;
  logic [ENTRIES-1:0] stage2_match;
  logic [28:0]        stage2_hash;
  logic [9:0]         stage2_tag;
  logic               stage2_write;
  logic               stage2_bad;

  logic               inv_pending;
  logic               answer_local;
  logic               send_miss;
  logic               miss_ok;
  logic               advance3;
  logic               load2;
  logic               load1;
  logic               refused;
  logic [2:0]         local_code;
  logic [2:0]         credit_count;

  // Hash stage
  assign key = {port_id, request_data[25:0]};

  ashlar_hash u_hash (
    .key  (key),
    .hash (key_hash)
  );

  // Let a pending invalidation take the lookup compare port
  assign inv_pending = inv_request & !inv_ack & !clear_valid;
  assign compare_hash = inv_pending ? inv_hash : stage1_hash;

  // Decide hit, miss or local answer
  assign read_select = stage2_match;
  assign answer_local = stage2_valid & (stage2_bad | read_hit);
  assign send_miss = stage2_valid & !stage2_bad & !read_hit;
  assign miss_ok = (credit_count != 3'd0) & free_any & core_ready;
  assign advance3 = !(answer_local & !local_free) & !(send_miss & !miss_ok);
  assign local_load = answer_local & local_free & !flush;
  assign allocate = send_miss & miss_ok & !flush;

  // Advance the stages
  assign load2 = stage1_valid & advance3 & !inv_pending;
  assign request_ready = core_ready & (!stage1_valid | load2);
  assign load1 = request_valid & request_ready;

  always_ff @(posedge clk) begin
    stage1_valid <= rst_n & !flush & (load1 | (stage1_valid & !load2));
    stage2_valid <= rst_n & !flush & (load2 | (stage2_valid & !advance3));
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      stage1_hash <= key_hash;
      stage1_tag <= request_data[35:26];
      stage1_write <= request_data[37:36] == 2'd1;
      stage1_bad <= request_data[37];
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      stage2_hash <= stage1_hash;
      stage2_tag <= stage1_tag;
      stage2_write <= stage1_write;
      stage2_bad <= stage1_bad;
    end
  end

  // Drop matches on entries rewritten since the compare
  always_ff @(posedge clk) begin
    if (load2) begin
      stage2_match <= compare_match & ~entry_changed;
    end else begin
      stage2_match <= stage2_match & ~entry_changed;
    end
  end

  // Format a local answer
  assign refused = stage2_bad | (stage2_write & !read_writable);

  always_comb begin
    if (stage2_bad) begin
      local_code = CODE_BAD_OPCODE;
    end else if (refused) begin
      local_code = CODE_NO_WRITE;
    end else begin
      local_code = CODE_OK;
    end
  end

  assign local_data = {refused ? 3'd0 : read_attr, 2'b00, local_code, refused ? 14'd0 : read_block, stage2_tag};

  // Send the miss
  assign allocate_hash = stage2_hash;
  assign allocate_tag = stage2_tag;
  assign allocate_write = stage2_write;

  always_ff @(posedge clk) begin
    lkp_valid <= rst_n & allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      lkp_hash <= stage2_hash;
      lkp_id <= free_id;
    end
  end

  // Count lookup credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
    end else begin
      credit_count <= credit_count + 3'(credit_return) - 3'(allocate);
    end
  end

  // Invalidate, then acknowledge until the request falls
  always_ff @(posedge clk) begin
    clear_valid <= rst_n & inv_pending;
    inv_ack <= rst_n & inv_request & (inv_ack | clear_valid);
  end

  always_ff @(posedge clk) begin
    if (inv_pending) begin
      clear_select <= compare_match & ~entry_changed;
    end
  end

endmodule
