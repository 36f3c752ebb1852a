// Outstanding miss tracker

module ashlar_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        allocate,
  input  logic [28:0] allocate_hash,
  input  logic [9:0]  allocate_tag,
  input  logic        allocate_write,
  output logic        free_any,
  output logic [3:0]  free_id,
  input  logic        response_valid,
  input  logic [3:0]  response_id,
  input  logic [1:0]  response_status,
  input  logic [13:0] response_block,
  input  logic        response_writable,
  input  logic [2:0]  response_attr,
  output logic        fill_valid,
  output logic [28:0] fill_hash,
  output logic [13:0] fill_block,
  output logic        fill_writable,
  output logic [2:0]  fill_attr,
  output logic        done_any,
  output logic [31:0] done_data,
  input  logic        done_take
);

  localparam int ENTRIES = 16;

  localparam logic [1:0] LOOKUP_FOUND = 2'd0;
  localparam logic [1:0] LOOKUP_UNMAPPED = 2'd1;

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_UNMAPPED = 3'd1;
  localparam logic [2:0] CODE_HOP_LIMIT = 3'd2;
  localparam logic [2:0] CODE_NO_WRITE = 3'd3;

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] flushed;
  logic [ENTRIES-1:0] done;
  logic [28:0]        entry_hash [ENTRIES];
  logic [9:0]         entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_older;
  logic [2:0]         entry_code [ENTRIES];
  logic [13:0]        entry_block [ENTRIES];
  logic [2:0]         entry_attr [ENTRIES];

  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] older_match;
  logic               older;
  logic [ENTRIES-1:0] update_select;
  logic [ENTRIES-1:0] drop_select;
  logic [ENTRIES-1:0] done_select;
  logic [ENTRIES-1:0] take_select;
  logic [ENTRIES-1:0] busy_next;

  logic               selected_busy;
  logic               selected_flushed;
  logic               selected_older;
  logic               selected_write;
  logic [28:0]        selected_hash;
  logic               found;
  logic               no_write;
  logic               answer_ok;
  logic [2:0]         response_code;
  logic [13:0]        stored_block;
  logic [2:0]         stored_attr;

  // Pick the lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    free_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_select[i] = !busy[i] & !taken;
      if (free_select[i]) begin
        free_id = 4'(i);
      end
      taken = taken | !busy[i];
    end
  end

  assign free_any = !(&busy);
  assign allocate_select = free_select & {ENTRIES{allocate}};

  // Mark a miss whose key is already outstanding
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      older_match[i] = busy[i] & !flushed[i] & (entry_hash[i] == allocate_hash);
    end
  end

  assign older = |older_match;

  // Read the entry that a response names
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      update_select[i] = response_valid & (response_id == 4'(i));
    end
  end

  always_comb begin
    selected_busy = 1'b0;
    selected_flushed = 1'b0;
    selected_older = 1'b0;
    selected_write = 1'b0;
    selected_hash = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_busy = selected_busy | (busy[i] & update_select[i]);
      selected_flushed = selected_flushed | (flushed[i] & update_select[i]);
      selected_older = selected_older | (entry_older[i] & update_select[i]);
      selected_write = selected_write | (entry_write[i] & update_select[i]);
      selected_hash = selected_hash | (entry_hash[i] & {29{update_select[i]}});
    end
  end

  // Format the response status
  assign found = response_status == LOOKUP_FOUND;
  assign no_write = found & selected_write & !response_writable;
  assign answer_ok = found & !no_write;
  assign stored_block = answer_ok ? response_block : '0;
  assign stored_attr = answer_ok ? response_attr : '0;

  always_comb begin
    if (no_write) begin
      response_code = CODE_NO_WRITE;
    end else if (found) begin
      response_code = CODE_OK;
    end else if (response_status == LOOKUP_UNMAPPED) begin
      response_code = CODE_UNMAPPED;
    end else begin
      response_code = CODE_HOP_LIMIT;
    end
  end

  // Register the fill candidate
  always_ff @(posedge clk) begin
    fill_valid <= rst_n & response_valid & selected_busy & !selected_flushed & !selected_older & !flush & found;
    fill_hash <= selected_hash;
    fill_block <= response_block;
    fill_writable <= response_writable;
    fill_attr <= response_attr;
  end

  // Select a finished entry for egress
  always_comb begin
    logic taken;
    taken = 1'b0;
    done_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_select[i] = done[i] & !taken;
      taken = taken | done[i];
      if (done_select[i]) begin
        done_data = {entry_attr[i], 2'b00, entry_code[i], entry_block[i], entry_tag[i]};
      end
    end
  end

  assign done_any = |done;
  assign take_select = done_select & {ENTRIES{done_take}};

  // A response to a flushed entry frees it without an answer
  assign drop_select = update_select & (flushed | {ENTRIES{flush}});

  // Track entry state
  assign busy_next = allocate_select | (busy & ~take_select & ~drop_select & ~(done & {ENTRIES{flush}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      flushed <= '0;
      done <= '0;
    end else begin
      busy <= busy_next;
      flushed <= busy_next & ~allocate_select & (flushed | {ENTRIES{flush}});
      done <= busy_next & ~allocate_select & ~{ENTRIES{flush}} & ((update_select & ~flushed) | (done & ~take_select));
    end
  end

  // Store request and response halves behind their own clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        request_clk;
    logic        response_clk;
    logic [28:0] hash;
    logic [9:0]  tag;
    logic        write;
    logic        older_miss;
    logic [2:0]  code;
    logic [13:0] block;
    logic [2:0]  attr;

    ashlar_icg u_request_icg (
      .clk         (clk),
      .enable      (allocate_select[i]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    ashlar_icg u_response_icg (
      .clk         (clk),
      .enable      (update_select[i]),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge request_clk) begin
      hash <= allocate_hash;
      tag <= allocate_tag;
      write <= allocate_write;
      older_miss <= older;
    end

    always_ff @(posedge response_clk) begin
      code <= response_code;
      block <= stored_block;
      attr <= stored_attr;
    end

    assign entry_hash[i] = hash;
    assign entry_tag[i] = tag;
    assign entry_write[i] = write;
    assign entry_older[i] = older_miss;
    assign entry_code[i] = code;
    assign entry_block[i] = block;
    assign entry_attr[i] = attr;
  end

endmodule
