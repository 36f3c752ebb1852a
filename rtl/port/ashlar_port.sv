// Port partition

module ashlar_port #(
  parameter int VICTIM_ENTRIES = 48
) (
  input  logic        mclk,
  input  logic        pclk,
  input  logic [2:0]  port_id,
  input  logic        mrst_n,
  input  logic        host_rst_n,
  input  logic        scan_en,
  // Scan inputs are wired by chain stitching, and the low 26 address bits lie inside one pool block
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [63:0] host_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [31:0] host_rsp_data,
  output logic        lkp_valid,
  output logic [28:0] lkp_hash,
  output logic [3:0]  lkp_id,
  input  logic        lkp_credit,
  input  logic        core_ready,
  input  logic        lrsp_valid,
  input  logic [3:0]  lrsp_id,
  input  logic [1:0]  lrsp_status,
  input  logic [13:0] lrsp_block,
  input  logic        lrsp_writable,
  input  logic [2:0]  lrsp_attr,
  input  logic        inv_req,
  input  logic [28:0] inv_hash,
  output logic        inv_ack
);

  logic                      host_reset_synced_n;
  logic                      core_ready_synced;

  logic                      mclk_rst_n;
  logic                      credit_return;
  logic                      core_ready_held;
  logic                      inv_request;
  logic [28:0]               inv_hash_held;
  logic                      response_valid;
  logic [3:0]                response_id;
  logic [1:0]                response_status;
  logic [13:0]               response_block;
  logic                      response_writable;
  logic [2:0]                response_attr;

  logic                      request_valid;
  logic                      request_ready;
  logic [37:0]               request_data;
  logic                      host_flush;

  logic                      egress_valid;
  logic                      egress_ready;
  logic [31:0]               egress_data;

  logic [28:0]               compare_hash;
  logic [VICTIM_ENTRIES-1:0] compare_match;
  logic [VICTIM_ENTRIES-1:0] read_select;
  logic                      read_hit;
  logic [13:0]               read_block;
  logic                      read_writable;
  logic [2:0]                read_attr;
  logic                      clear_valid;
  logic [VICTIM_ENTRIES-1:0] clear_select;
  logic [VICTIM_ENTRIES-1:0] entry_changed;

  logic                      free_any;
  logic [3:0]                free_id;
  logic                      allocate;
  logic [28:0]               allocate_hash;
  logic [9:0]                allocate_tag;
  logic                      allocate_write;
  logic                      fill_valid;
  logic [28:0]               fill_hash;
  logic [13:0]               fill_block;
  logic                      fill_writable;
  logic [2:0]                fill_attr;
  logic                      done_any;
  logic [31:0]               done_data;
  logic                      done_take;

  logic                      local_free;
  logic                      local_load;
  logic [31:0]               local_data;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Synchronize host reset and core readiness to pclk
  ashlar_sync #(.WIDTH(1)) u_host_reset_sync (
    .clk (pclk),
    .d   (host_rst_n),
    .q   (host_reset_synced_n)
  );

  ashlar_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready_held),
    .q   (core_ready_synced)
  );

  // Capture core inputs
  always_ff @(posedge mclk) begin
    mclk_rst_n <= mrst_n;
    credit_return <= lkp_credit;
    core_ready_held <= core_ready;
    inv_request <= inv_req;
    inv_hash_held <= inv_hash;
    response_valid <= lrsp_valid;
    response_id <= lrsp_id;
    response_status <= lrsp_status;
    response_block <= lrsp_block;
    response_writable <= lrsp_writable;
    response_attr <= lrsp_attr;
  end

  // Ingress FIFO keeps only opcode, tag and the 64 MB block number
  // Only the mclk half of the ingress FIFO reports its reset, because it marks a host-link reset for the mclk side.
  /* verilator lint_off PINCONNECTEMPTY */
  ashlar_async_fifo #(.WIDTH(38), .DEPTH(8)) u_ingress_fifo (
    .wr_clk      (pclk),
    .wr_rst_n    (host_reset_synced_n),
    .wr_hold     (!core_ready_synced),
    .wr_valid    (host_req_valid),
    .wr_ready    (host_req_ready),
    .wr_data     ({host_req_data[63:52], host_req_data[51:26]}),
    .wr_in_reset (),
    .rd_clk      (mclk),
    .rd_rst_n    (mclk_rst_n),
    .rd_valid    (request_valid),
    .rd_ready    (request_ready),
    .rd_data     (request_data),
    .rd_in_reset (host_flush)
  );

  ashlar_lookup #(.ENTRIES(VICTIM_ENTRIES)) u_lookup (
    .clk            (mclk),
    .rst_n          (mclk_rst_n),
    .flush          (host_flush),
    .port_id        (port_id),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .credit_return  (credit_return),
    .core_ready     (core_ready_held),
    .inv_request    (inv_request),
    .inv_hash       (inv_hash_held),
    .inv_ack        (inv_ack),
    .lkp_valid      (lkp_valid),
    .lkp_hash       (lkp_hash),
    .lkp_id         (lkp_id),
    .compare_hash   (compare_hash),
    .compare_match  (compare_match),
    .read_select    (read_select),
    .read_hit       (read_hit),
    .read_block     (read_block),
    .read_writable  (read_writable),
    .read_attr      (read_attr),
    .clear_valid    (clear_valid),
    .clear_select   (clear_select),
    .entry_changed  (entry_changed),
    .free_any       (free_any),
    .free_id        (free_id),
    .allocate       (allocate),
    .allocate_hash  (allocate_hash),
    .allocate_tag   (allocate_tag),
    .allocate_write (allocate_write),
    .local_free     (local_free),
    .local_load     (local_load),
    .local_data     (local_data)
  );

  ashlar_victim_cache #(.ENTRIES(VICTIM_ENTRIES)) u_victim_cache (
    .clk            (mclk),
    .rst_n          (mclk_rst_n),
    .scan_en        (scan_en),
    .compare_hash   (compare_hash),
    .compare_match  (compare_match),
    .read_select    (read_select),
    .read_hit       (read_hit),
    .read_block     (read_block),
    .read_writable  (read_writable),
    .read_attr      (read_attr),
    .fill_valid     (fill_valid),
    .fill_hash      (fill_hash),
    .fill_block     (fill_block),
    .fill_writable  (fill_writable),
    .fill_attr      (fill_attr),
    .filter_valid   (inv_request),
    .filter_hash    (inv_hash_held),
    .clear_valid    (clear_valid),
    .clear_select   (clear_select),
    .invalidate_all (!core_ready_held),
    .entry_changed  (entry_changed)
  );

  ashlar_tracker u_tracker (
    .clk               (mclk),
    .rst_n             (mclk_rst_n),
    .scan_en           (scan_en),
    .flush             (host_flush),
    .allocate          (allocate),
    .allocate_hash     (allocate_hash),
    .allocate_tag      (allocate_tag),
    .allocate_write    (allocate_write),
    .free_any          (free_any),
    .free_id           (free_id),
    .response_valid    (response_valid),
    .response_id       (response_id),
    .response_status   (response_status),
    .response_block    (response_block),
    .response_writable (response_writable),
    .response_attr     (response_attr),
    .fill_valid        (fill_valid),
    .fill_hash         (fill_hash),
    .fill_block        (fill_block),
    .fill_writable     (fill_writable),
    .fill_attr         (fill_attr),
    .done_any          (done_any),
    .done_data         (done_data),
    .done_take         (done_take)
  );

  ashlar_egress u_egress (
    .clk        (mclk),
    .rst_n      (mclk_rst_n),
    .flush      (host_flush),
    .local_load (local_load),
    .local_data (local_data),
    .local_free (local_free),
    .done_any   (done_any),
    .done_data  (done_data),
    .done_take  (done_take),
    .fifo_valid (egress_valid),
    .fifo_ready (egress_ready),
    .fifo_data  (egress_data)
  );

  ashlar_async_fifo #(.WIDTH(32), .DEPTH(8)) u_egress_fifo (
    .wr_clk      (mclk),
    .wr_rst_n    (mclk_rst_n),
    .wr_hold     (1'b0),
    .wr_valid    (egress_valid),
    .wr_ready    (egress_ready),
    .wr_data     (egress_data),
    .wr_in_reset (),
    .rd_clk      (pclk),
    .rd_rst_n    (host_reset_synced_n),
    .rd_valid    (host_rsp_valid),
    .rd_ready    (host_rsp_ready),
    .rd_data     (host_rsp_data),
    .rd_in_reset ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
