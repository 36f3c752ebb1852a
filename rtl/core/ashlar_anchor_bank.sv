// Anchor bank

module ashlar_anchor_bank
  import ashlar_core_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch,
  // router side
  input  logic        lookup_valid,
  input  lookup_t     lookup,
  output logic        room,
  // update engine
  input  logic        engine_write,
  input  logic [7:0]  engine_row,
  input  logic [63:0] engine_write_data,
  input  logic        walk_request,
  input  lookup_t     walk,
  output logic        walk_issued,
  output logic        report_valid,
  output logic [63:0] report_word,
  // probe credits
  output logic        credit_need,
  input  logic        credit_give,
  // crossbar side
  output logic        head_ready,
  output head_t       head,
  input  logic        head_taken,
  // epoch accounting
  output logic        issued_lookup,
  output logic        issued_epoch
);

  typedef struct packed {
    logic    valid;
    logic    engine;
    logic    epoch;
    lookup_t lookup;
  } anchor_read_t;

  lookup_t      queue [4];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   queue_count;
  logic         queue_busy;
  logic         can_probe;
  logic         issue_walk;
  logic         issue_queue;
  logic         issue_bypass;
  logic         push;
  lookup_t      issued;
  anchor_read_t read_stage;
  logic [63:0]  read_data;
  lane_t        selected_lane;
  head_t        arriving;
  logic         head_valid;
  logic [1:0]   skid_count;
  logic         skids_empty;
  logic [1:0]   credit_count;
  logic [2:0]   held_probes;

  // choose this cycle's read: engine, then queue, then the router's winner
  assign queue_busy = (queue_count != 3'd0);
  assign room = (queue_count != 3'd4);
  assign can_probe = !engine_write && skids_empty;
  assign issue_walk = can_probe && walk_request;
  assign issue_queue = can_probe && !walk_request && queue_busy;
  assign issue_bypass = can_probe && !walk_request && !queue_busy && lookup_valid;
  assign push = lookup_valid && !issue_bypass;
  assign walk_issued = issue_walk;

  always_comb begin
    if (issue_walk) begin
      issued = walk;
    end else if (issue_queue) begin
      issued = queue[read_pointer];
    end else begin
      issued = lookup;
    end
  end

  // queue lookups that could not read at once
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= lookup;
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
      queue_count <= queue_count + {2'b00, push} - {2'b00, issue_queue};
    end
  end

  // drive the SRAM
  ashlar_sram_anchor u_sram (
    .clk          (clk),
    .chip_enable  (engine_write || issue_walk || issue_queue || issue_bypass),
    .write_enable (engine_write),
    .address      (engine_write ? engine_row : issued.row),
    .write_data   (engine_write_data),
    .read_data    (read_data)
  );

  // carry the read's lookup beside the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage.valid <= 1'b0;
    end else begin
      read_stage.valid <= issue_walk || issue_queue || issue_bypass;
    end
  end

  always_ff @(posedge clk) begin
    read_stage.engine <= issue_walk;
    read_stage.epoch <= epoch;
    read_stage.lookup <= issued;
  end

  // select the lane and build the probe; an empty bucket passes through its own inverted bank
  assign selected_lane = read_data[16 * read_stage.lookup.lane +: 16];

  always_comb begin
    arriving.bank = selected_lane.valid ? selected_lane.entry[2:0] : BANK[2:0];
    arriving.probe.row = selected_lane.entry[13:3];
    arriving.probe.port = read_stage.lookup.port;
    arriving.probe.id = read_stage.lookup.id;
    arriving.probe.tag = read_stage.lookup.tag;
    arriving.probe.hops = '0;
    arriving.probe.epoch = read_stage.epoch;
    arriving.probe.engine = read_stage.engine;
    arriving.probe.pass = !selected_lane.valid;
  end

  ashlar_skid_queue #(.WIDTH(HEAD_BITS)) u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (read_stage.valid),
    .push_data   (arriving),
    .pop         (head_taken),
    .head        (head),
    .valid       (head_valid),
    .count       (skid_count)
  );

  assign skids_empty = (skid_count <= 2'd1);

  // report the anchor word of an engine walk
  assign report_valid = read_stage.valid && read_stage.engine;
  assign report_word = read_data;

  // count lookups for the epochs
  assign issued_lookup = read_stage.valid && !read_stage.engine;
  assign issued_epoch = read_stage.epoch;

  // hold one credit for each probe in the stage, oldest first
  assign held_probes = {1'b0, skid_count} + {2'b00, read_stage.valid};
  assign credit_need = ({1'b0, credit_count} < held_probes);
  assign head_ready = head_valid && (credit_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + {1'b0, credit_give} - {1'b0, head_taken};
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && !room));
      assert (!(head_taken && !head_ready));
      assert (!(credit_give && !credit_need));
      assert (held_probes <= 3'd3);
      assert (!(read_stage.valid && selected_lane.reserved));
    end
  end
`endif

endmodule
