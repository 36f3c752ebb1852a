// Probe pipeline and update engine

module ashlar_core
  import ashlar_core_pkg::*;
(
  input  logic           mclk,
  input  logic           mrst_n,
  // ports
  input  logic [7:0]     lkp_valid,
  input  logic [231:0]   lkp_hash,
  input  logic [31:0]    lkp_id,
  output logic [7:0]     lkp_credit,
  output logic           core_ready,
  output logic [7:0]     lrsp_valid,
  output logic [31:0]    lrsp_id,
  output logic [15:0]    lrsp_status,
  output logic [111:0]   lrsp_block,
  output logic [7:0]     lrsp_writable,
  output logic [23:0]    lrsp_attr,
  output logic           inv_req,
  output logic [28:0]    inv_hash,
  input  logic [7:0]     inv_ack,
  // update engine
  output logic           cmd_ready,
  input  logic           cmd_start,
  input  logic [1:0]     cmd_op,
  input  logic [28:0]    cmd_key,
  input  logic [13:0]    cmd_block,
  input  logic           cmd_writable,
  input  logic [2:0]     cmd_attr,
  output logic           cmd_done,
  output logic [2:0]     cmd_result,
  output logic [13:0]    cmd_result_block,
  output logic           clear_active,
  output logic [31:0]    probe_count,
  output logic [31:0]    unmapped_count,
  output logic [31:0]    hop_limit_count
);

  logic [PORTS-1:0] arrival_valid;
  logic [PORTS-1:0] request_valid;
  request_t [PORTS-1:0] request;
  logic [PORTS-1:0] request_taken;

  logic [BANKS-1:0] lookup_valid;
  lookup_t [BANKS-1:0] lookup;
  logic [BANKS-1:0] anchor_room;

  logic             epoch;
  logic [1:0]       epoch_idle;
  logic [BANKS-1:0] anchor_write;
  logic [7:0]       anchor_row;
  logic [63:0]      anchor_write_data;
  logic [BANKS-1:0] walk_request;
  lookup_t          walk;
  logic [BANKS-1:0] walk_issued;
  logic [BANKS-1:0] anchor_report_valid;
  logic [63:0]      anchor_report_word [BANKS];
  logic [BANKS-1:0] entry_enable;
  logic             entry_write;
  logic [10:0]      entry_row;
  logic [38:0]      entry_write_data;
  logic [BANKS-1:0] entry_report_valid;
  logic [13:0]      entry_report_entry [BANKS];
  logic [38:0]      entry_report_word [BANKS];

  logic [BANKS-1:0] credit_need;
  logic [BANKS-1:0] credit_give;
  logic [BANKS-1:0] head_ready;
  head_t [BANKS-1:0] head;
  logic [BANKS-1:0] head_taken;
  logic [BANKS-1:0] issued_lookup;
  logic [BANKS-1:0] issued_epoch;

  logic [BANKS-1:0] probe_valid;
  probe_t [BANKS-1:0] probe;

  logic [BANKS-1:0] result_valid;
  result_t [BANKS-1:0] result;
  logic [BANKS-1:0][BANKS-1:0] hop_destination;
  logic [BANKS-1:0] hop_taken;
  logic [BANKS-1:0] response_taken;
  logic [BANKS-1:0] engine_retire;
  logic [BANKS-1:0] result_taken;
  logic [BANKS-1:0] credit_return;
  logic [PORTS-1:0] lrsp_epoch;

  // register lookups beside each port, then queue them
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    request_t arrival;

    always_ff @(posedge mclk) begin
      if (!mrst_n) begin
        arrival_valid[p] <= 1'b0;
      end else begin
        arrival_valid[p] <= lkp_valid[p];
      end
    end

    always_ff @(posedge mclk) begin
      arrival.bank <= BANKS'(1) << lkp_hash[29*p +: 3];
      arrival.id <= lkp_id[4*p +: 4];
      arrival.hash <= lkp_hash[29*p +: 29];
    end

    ashlar_input_queue u_input_queue (
      .clk           (mclk),
      .rst_n         (mrst_n),
      .arrival_valid (arrival_valid[p]),
      .arrival       (arrival),
      .head_valid    (request_valid[p]),
      .head          (request[p]),
      .head_taken    (request_taken[p])
    );
  end

  // return a credit for each request that leaves its queue
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      lkp_credit <= '0;
    end else begin
      lkp_credit <= request_taken;
    end
  end

  ashlar_request_router u_router (
    .clk          (mclk),
    .rst_n        (mrst_n),
    .head_valid   (request_valid),
    .head         (request),
    .head_taken   (request_taken),
    .bank_room    (anchor_room),
    .lookup_valid (lookup_valid),
    .lookup       (lookup)
  );

  // anchor stage
  for (genvar b = 0; b < BANKS; b++) begin : g_anchor
    ashlar_anchor_bank #(.BANK(b)) u_bank (
      .clk               (mclk),
      .rst_n             (mrst_n),
      .epoch             (epoch),
      .lookup_valid      (lookup_valid[b]),
      .lookup            (lookup[b]),
      .room              (anchor_room[b]),
      .engine_write      (anchor_write[b]),
      .engine_row        (anchor_row),
      .engine_write_data (anchor_write_data),
      .walk_request      (walk_request[b]),
      .walk              (walk),
      .walk_issued       (walk_issued[b]),
      .report_valid      (anchor_report_valid[b]),
      .report_word       (anchor_report_word[b]),
      .credit_need       (credit_need[b]),
      .credit_give       (credit_give[b]),
      .head_ready        (head_ready[b]),
      .head              (head[b]),
      .head_taken        (head_taken[b]),
      .issued_lookup     (issued_lookup[b]),
      .issued_epoch      (issued_epoch[b])
    );
  end

  ashlar_credit_pool u_credit_pool (
    .clk             (mclk),
    .rst_n           (mrst_n),
    .need            (credit_need),
    .give            (credit_give),
    .returned        (credit_return)
  );

  ashlar_crossbar u_crossbar (
    .clk          (mclk),
    .rst_n        (mrst_n),
    .head_ready   (head_ready),
    .head         (head),
    .head_taken   (head_taken),
    .result       (result),
    .hop_destination (hop_destination),
    .hop_taken    (hop_taken),
    .probe_valid  (probe_valid),
    .probe        (probe)
  );

  // inverted stage
  for (genvar b = 0; b < BANKS; b++) begin : g_inverted
    ashlar_inverted_bank #(.BANK(b)) u_bank (
      .clk               (mclk),
      .rst_n             (mrst_n),
      .probe_valid       (probe_valid[b]),
      .probe             (probe[b]),
      .engine_enable     (entry_enable[b]),
      .engine_write      (entry_write),
      .engine_row        (entry_row),
      .engine_write_data (entry_write_data),
      .report_valid      (entry_report_valid[b]),
      .report_entry      (entry_report_entry[b]),
      .report_word       (entry_report_word[b]),
      .result_valid      (result_valid[b]),
      .result            (result[b]),
      .hop_destination   (hop_destination[b]),
      .result_taken      (result_taken[b]),
      .credit_return     (credit_return[b])
    );

    // retire a finished engine walk at once
    assign engine_retire[b] = result_valid[b] && result[b].done && result[b].engine;
    assign result_taken[b] = hop_taken[b] || response_taken[b] || engine_retire[b];
  end

  ashlar_response_network u_response (
    .clk            (mclk),
    .rst_n          (mrst_n),
    .result_valid   (result_valid),
    .result         (result),
    .response_taken (response_taken),
    .lrsp_valid     (lrsp_valid),
    .lrsp_id        (lrsp_id),
    .lrsp_status    (lrsp_status),
    .lrsp_block     (lrsp_block),
    .lrsp_writable  (lrsp_writable),
    .lrsp_attr      (lrsp_attr),
    .lrsp_epoch     (lrsp_epoch)
  );

  ashlar_epoch_tracker u_epochs (
    .clk           (mclk),
    .rst_n         (mrst_n),
    .issued        (issued_lookup),
    .issued_epoch  (issued_epoch),
    .retired       (lrsp_valid),
    .retired_epoch (lrsp_epoch),
    .epoch_idle    (epoch_idle)
  );

  ashlar_event_counters u_counters (
    .clk             (mclk),
    .rst_n           (mrst_n),
    .lookup_arrived  (arrival_valid),
    .response_valid  (lrsp_valid),
    .response_status (lrsp_status),
    .probe_count     (probe_count),
    .unmapped_count  (unmapped_count),
    .hop_limit_count (hop_limit_count)
  );

  ashlar_update_engine u_engine (
    .clk                 (mclk),
    .rst_n               (mrst_n),
    .cmd_ready           (cmd_ready),
    .cmd_start           (cmd_start),
    .cmd_op              (cmd_op),
    .cmd_key             (cmd_key),
    .cmd_block           (cmd_block),
    .cmd_writable        (cmd_writable),
    .cmd_attr            (cmd_attr),
    .cmd_done            (cmd_done),
    .cmd_result          (cmd_result),
    .cmd_result_block    (cmd_result_block),
    .clear_active        (clear_active),
    .core_ready          (core_ready),
    .inv_req             (inv_req),
    .inv_hash            (inv_hash),
    .inv_ack             (inv_ack),
    .epoch               (epoch),
    .epoch_idle          (epoch_idle),
    .anchor_write        (anchor_write),
    .anchor_row          (anchor_row),
    .anchor_write_data   (anchor_write_data),
    .walk_request        (walk_request),
    .walk                (walk),
    .walk_issued         (walk_issued),
    .anchor_report_valid (anchor_report_valid),
    .anchor_report_word  (anchor_report_word),
    .entry_enable        (entry_enable),
    .entry_write         (entry_write),
    .entry_row           (entry_row),
    .entry_write_data    (entry_write_data),
    .entry_report_valid  (entry_report_valid),
    .entry_report_entry  (entry_report_entry),
    .entry_report_word   (entry_report_word)
  );

`ifndef SYNTHESIS
  // Check only after the first reset, since gate-level runs start from random state
  logic reset_seen = 1'b0;

  // only one engine walk is ever in flight
  always @(posedge mclk) begin
    if (!mrst_n) begin
      reset_seen <= 1'b1;
    end
    if (mrst_n && reset_seen) begin
      assert ((engine_retire & (engine_retire - 1'b1)) == '0);
    end
  end
`endif

endmodule
