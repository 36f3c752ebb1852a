// Inverted table bank

module ashlar_inverted_bank
  import ashlar_core_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  // crossbar side
  input  logic        probe_valid,
  input  probe_t      probe,
  // update engine
  input  logic        engine_enable,
  input  logic        engine_write,
  input  logic [10:0] engine_row,
  input  logic [38:0] engine_write_data,
  output logic        report_valid,
  output logic [13:0] report_entry,
  output logic [38:0] report_word,
  // result side
  output logic             result_valid,
  output result_t          result,
  output logic [BANKS-1:0] hop_destination,
  input  logic        result_taken,
  output logic        credit_return
);

  typedef struct packed {
    logic   valid;
    logic   direct;
    probe_t probe;
  } entry_read_t;

  probe_t      queue [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  queue_count;
  logic        queue_busy;
  logic        can_probe;
  logic        issue_queue;
  logic        issue_probe;
  logic        issue;
  logic        push;
  probe_t      issued;
  entry_read_t read_stage;
  logic [38:0] read_data;
  entry_t      word;
  logic        match;
  logic        last_hop;
  result_t     arriving;
  logic [BANKS-1:0] arriving_destination;
  logic [BANKS-1:0] destination;
  logic [1:0]  skid_count;
  logic        skids_empty;

  // choose this cycle's read: engine, then queue, then the crossbar's probe
  assign queue_busy = (queue_count != 4'd0);
  assign can_probe = !engine_enable && skids_empty;
  assign issue_queue = can_probe && queue_busy;
  assign issue_probe = can_probe && !queue_busy && probe_valid;
  assign issue = issue_queue || issue_probe;
  assign push = probe_valid && !issue_probe;
  assign issued = queue_busy ? queue[read_pointer] : probe;

  // queue what could not read at once; credits leave room for every probe
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= probe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + {3'b000, push} - {3'b000, issue_queue};
    end
  end

  // drive the SRAM; a pass-through probe takes its slot without reading
  ashlar_sram_entry u_sram (
    .clk          (clk),
    .chip_enable  (engine_enable || (issue && !issued.pass)),
    .write_enable (engine_enable && engine_write),
    .address      (engine_enable ? engine_row : issued.row),
    .write_data   (engine_write_data),
    .read_data    (read_data)
  );

  // carry the read's probe beside the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage.valid <= 1'b0;
      read_stage.direct <= 1'b0;
    end else begin
      read_stage.valid <= issue;
      read_stage.direct <= engine_enable && !engine_write;
    end
  end

  always_ff @(posedge clk) begin
    read_stage.probe <= issued;
    if (engine_enable) begin
      read_stage.probe.row <= engine_row;
    end
  end

  // compare the entry with the probe
  assign word = read_data;
  assign match = word.valid && (word.owner == read_stage.probe.port) && (word.tag == read_stage.probe.tag);
  assign last_hop = (read_stage.probe.hops == 4'(HOP_LIMIT - 1));

  always_comb begin
    arriving.port = read_stage.probe.port;
    arriving.id = read_stage.probe.id;
    arriving.epoch = read_stage.probe.epoch;
    arriving.engine = read_stage.probe.engine;
    arriving.done = 1'b1;
    arriving.pointer = '0;
    arriving.detail = '0;
    arriving.detail.outcome.status = STATUS_UNMAPPED;
    if (read_stage.probe.pass) begin
      arriving.detail.outcome.status = STATUS_UNMAPPED;
    end else if (match) begin
      arriving.pointer = {read_stage.probe.row, BANK[2:0]};
      arriving.detail.outcome.status = STATUS_FOUND;
      arriving.detail.outcome.writable = word.writable;
      arriving.detail.outcome.attr = word.attr;
    end else if (!word.valid || word.chain_end) begin
      arriving.detail.outcome.status = STATUS_UNMAPPED;
    end else if (last_hop) begin
      arriving.detail.outcome.status = STATUS_HOP_LIMIT;
    end else begin
      arriving.done = 1'b0;
      arriving.pointer = word.next;
      arriving.detail.onward.tag = read_stage.probe.tag;
      arriving.detail.onward.hops = read_stage.probe.hops + 1'b1;
    end
  end

  // Keep the next entry's bank one-hot beside each result, so that the crossbar's requests
  // start at flops. It is decoded from the word alone, to keep the compare out of its path.
  assign arriving_destination = BANKS'(1) << word.next[2:0];

  ashlar_skid_queue #(.WIDTH(RESULT_BITS + BANKS)) u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (read_stage.valid),
    .push_data   ({arriving_destination, arriving}),
    .pop         (result_taken),
    .head        ({destination, result}),
    .valid       (result_valid),
    .count       (skid_count)
  );

  assign hop_destination = (result_valid && !result.done) ? destination : '0;
  assign skids_empty = (skid_count <= 2'd1);

  // free the credit once the probe has finished; it no longer needs a queue place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= read_stage.valid && arriving.done;
    end
  end

  // report engine reads and every read of an engine walk
  assign report_valid = read_stage.direct || (read_stage.valid && read_stage.probe.engine && !read_stage.probe.pass);
  assign report_entry = {read_stage.probe.row, BANK[2:0]};
  assign report_word = read_data;

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  // eight credits keep a queue from overflowing
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && !issue_queue && queue_count == 4'd8));
    end
  end
`endif

endmodule
