// Translator top level

module ashlar_ipt (
  input  logic         mclk,
  input  logic         fclk,
  input  logic         sclk,
  input  logic         pclk0,
  input  logic         pclk1,
  input  logic         pclk2,
  input  logic         pclk3,
  input  logic         pclk4,
  input  logic         pclk5,
  input  logic         pclk6,
  input  logic         pclk7,

  input  logic         mrst_n,
  input  logic         ahb_hresetn,
  input  logic         host0_rst_n,
  input  logic         host1_rst_n,
  input  logic         host2_rst_n,
  input  logic         host3_rst_n,
  input  logic         host4_rst_n,
  input  logic         host5_rst_n,
  input  logic         host6_rst_n,
  input  logic         host7_rst_n,

  input  logic         host0_req_valid,
  output logic         host0_req_ready,
  input  logic [63:0]  host0_req_data,
  output logic         host0_rsp_valid,
  input  logic         host0_rsp_ready,
  output logic [31:0]  host0_rsp_data,

  input  logic         host1_req_valid,
  output logic         host1_req_ready,
  input  logic [63:0]  host1_req_data,
  output logic         host1_rsp_valid,
  input  logic         host1_rsp_ready,
  output logic [31:0]  host1_rsp_data,

  input  logic         host2_req_valid,
  output logic         host2_req_ready,
  input  logic [63:0]  host2_req_data,
  output logic         host2_rsp_valid,
  input  logic         host2_rsp_ready,
  output logic [31:0]  host2_rsp_data,

  input  logic         host3_req_valid,
  output logic         host3_req_ready,
  input  logic [63:0]  host3_req_data,
  output logic         host3_rsp_valid,
  input  logic         host3_rsp_ready,
  output logic [31:0]  host3_rsp_data,

  input  logic         host4_req_valid,
  output logic         host4_req_ready,
  input  logic [63:0]  host4_req_data,
  output logic         host4_rsp_valid,
  input  logic         host4_rsp_ready,
  output logic [31:0]  host4_rsp_data,

  input  logic         host5_req_valid,
  output logic         host5_req_ready,
  input  logic [63:0]  host5_req_data,
  output logic         host5_rsp_valid,
  input  logic         host5_rsp_ready,
  output logic [31:0]  host5_rsp_data,

  input  logic         host6_req_valid,
  output logic         host6_req_ready,
  input  logic [63:0]  host6_req_data,
  output logic         host6_rsp_valid,
  input  logic         host6_rsp_ready,
  output logic [31:0]  host6_rsp_data,

  input  logic         host7_req_valid,
  output logic         host7_req_ready,
  input  logic [63:0]  host7_req_data,
  output logic         host7_rsp_valid,
  input  logic         host7_rsp_ready,
  output logic [31:0]  host7_rsp_data,

  input  logic         dram_in_valid,
  input  logic [287:0] dram_in_data,
  output logic         dram_out_valid,
  output logic [287:0] dram_out_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains 0 to 7 are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  logic         mclk_selected;
  logic         fclk_selected;
  logic [7:0]   pclk_selected;

  logic         mclk_reset_n;
  logic [7:0]   port_mrst_n;
  logic         core_mrst_n;
  logic         ahb_reset_synced_n;
  logic         ahb_reset_n;

  logic [7:0]   lkp_valid;
  logic [231:0] lkp_hash;
  logic [31:0]  lkp_id;
  logic [7:0]   lkp_credit;
  logic         core_ready;
  logic [7:0]   lrsp_valid;
  logic [31:0]  lrsp_id;
  logic [15:0]  lrsp_status;
  logic [111:0] lrsp_block;
  logic [7:0]   lrsp_writable;
  logic [23:0]  lrsp_attr;
  logic         inv_req;
  logic [28:0]  inv_hash;
  logic [7:0]   inv_ack;

  logic [1:0]   command_op;
  logic [28:0]  command_key;
  logic [13:0]  entry_block;
  logic         entry_writable;
  logic [2:0]   entry_attr;
  logic         command_issue;
  logic         command_pending;
  logic         command_finish;
  logic         engine_busy;
  logic [2:0]   finish_result;
  logic [13:0]  finish_block;
  logic         finish_delete;
  logic         cmd_ready;
  logic         cmd_start;
  logic         cmd_done;
  logic [2:0]   cmd_result;
  logic [13:0]  cmd_result_block;
  logic         clear_active;
  logic [31:0]  probe_count;
  logic [31:0]  unmapped_count;
  logic [31:0]  hop_limit_count;

  logic         pass_valid;
  logic [287:0] pass_data;

  // Select scan clock in shift
  ashlar_clock_mux u_mclk_mux (
    .clk_func (mclk),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (mclk_selected)
  );

  ashlar_clock_mux u_fclk_mux (
    .clk_func (fclk),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (fclk_selected)
  );

  ashlar_clock_mux u_pclk0_mux (
    .clk_func (pclk0),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[0])
  );

  ashlar_clock_mux u_pclk1_mux (
    .clk_func (pclk1),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[1])
  );

  ashlar_clock_mux u_pclk2_mux (
    .clk_func (pclk2),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[2])
  );

  ashlar_clock_mux u_pclk3_mux (
    .clk_func (pclk3),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[3])
  );

  ashlar_clock_mux u_pclk4_mux (
    .clk_func (pclk4),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[4])
  );

  ashlar_clock_mux u_pclk5_mux (
    .clk_func (pclk5),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[5])
  );

  ashlar_clock_mux u_pclk6_mux (
    .clk_func (pclk6),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[6])
  );

  ashlar_clock_mux u_pclk7_mux (
    .clk_func (pclk7),
    .clk_scan (sclk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_selected[7])
  );

  // Synchronize the mclk reset
  ashlar_reset_sync u_mrst_sync (
    .clk          (mclk_selected),
    .async_reset_n(mrst_n),
    .sync_reset_n (mclk_reset_n)
  );

  // Register one reset copy per partition and one for the core
  // Each copy is placed beside its load, so the reset tree needs no cycle of its own.
  // The keep attribute stops synthesis from merging the identical flops.
  for (genvar p = 0; p < 8; p++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge mclk_selected) begin
      port_mrst_n[p] <= mclk_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge mclk_selected) begin
    core_mrst_n <= mclk_reset_n;
  end

  // Form the AHB-Lite reset
  // The pin is an fclk-synchronous input, so it releases the slave at once and the first
  // transfer after reset is kept. Assertion waits for the synchronized copy, because the pin
  // may fall at any time.
  ashlar_reset_sync u_ahb_reset_sync (
    .clk          (fclk_selected),
    .async_reset_n(ahb_hresetn),
    .sync_reset_n (ahb_reset_synced_n)
  );

  assign ahb_reset_n = ahb_hresetn || ahb_reset_synced_n;

  // Tie off the top chains
  assign scan_out[7:0] = 8'd0;

  // Port partition 0
  ashlar_port u_port0 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[0]),
    .port_id       (3'd0),
    .mrst_n        (port_mrst_n[0]),
    .host_rst_n    (host0_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .host_req_valid(host0_req_valid),
    .host_req_ready(host0_req_ready),
    .host_req_data (host0_req_data),
    .host_rsp_valid(host0_rsp_valid),
    .host_rsp_ready(host0_rsp_ready),
    .host_rsp_data (host0_rsp_data),
    .lkp_valid     (lkp_valid[0]),
    .lkp_hash      (lkp_hash[28:0]),
    .lkp_id        (lkp_id[3:0]),
    .lkp_credit    (lkp_credit[0]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[0]),
    .lrsp_id       (lrsp_id[3:0]),
    .lrsp_status   (lrsp_status[1:0]),
    .lrsp_block    (lrsp_block[13:0]),
    .lrsp_writable (lrsp_writable[0]),
    .lrsp_attr     (lrsp_attr[2:0]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[0])
  );

  // Port partition 1
  ashlar_port u_port1 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[1]),
    .port_id       (3'd1),
    .mrst_n        (port_mrst_n[1]),
    .host_rst_n    (host1_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .host_req_valid(host1_req_valid),
    .host_req_ready(host1_req_ready),
    .host_req_data (host1_req_data),
    .host_rsp_valid(host1_rsp_valid),
    .host_rsp_ready(host1_rsp_ready),
    .host_rsp_data (host1_rsp_data),
    .lkp_valid     (lkp_valid[1]),
    .lkp_hash      (lkp_hash[57:29]),
    .lkp_id        (lkp_id[7:4]),
    .lkp_credit    (lkp_credit[1]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[1]),
    .lrsp_id       (lrsp_id[7:4]),
    .lrsp_status   (lrsp_status[3:2]),
    .lrsp_block    (lrsp_block[27:14]),
    .lrsp_writable (lrsp_writable[1]),
    .lrsp_attr     (lrsp_attr[5:3]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[1])
  );

  // Port partition 2
  ashlar_port u_port2 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[2]),
    .port_id       (3'd2),
    .mrst_n        (port_mrst_n[2]),
    .host_rst_n    (host2_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .host_req_valid(host2_req_valid),
    .host_req_ready(host2_req_ready),
    .host_req_data (host2_req_data),
    .host_rsp_valid(host2_rsp_valid),
    .host_rsp_ready(host2_rsp_ready),
    .host_rsp_data (host2_rsp_data),
    .lkp_valid     (lkp_valid[2]),
    .lkp_hash      (lkp_hash[86:58]),
    .lkp_id        (lkp_id[11:8]),
    .lkp_credit    (lkp_credit[2]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[2]),
    .lrsp_id       (lrsp_id[11:8]),
    .lrsp_status   (lrsp_status[5:4]),
    .lrsp_block    (lrsp_block[41:28]),
    .lrsp_writable (lrsp_writable[2]),
    .lrsp_attr     (lrsp_attr[8:6]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[2])
  );

  // Port partition 3
  ashlar_port u_port3 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[3]),
    .port_id       (3'd3),
    .mrst_n        (port_mrst_n[3]),
    .host_rst_n    (host3_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .host_req_valid(host3_req_valid),
    .host_req_ready(host3_req_ready),
    .host_req_data (host3_req_data),
    .host_rsp_valid(host3_rsp_valid),
    .host_rsp_ready(host3_rsp_ready),
    .host_rsp_data (host3_rsp_data),
    .lkp_valid     (lkp_valid[3]),
    .lkp_hash      (lkp_hash[115:87]),
    .lkp_id        (lkp_id[15:12]),
    .lkp_credit    (lkp_credit[3]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[3]),
    .lrsp_id       (lrsp_id[15:12]),
    .lrsp_status   (lrsp_status[7:6]),
    .lrsp_block    (lrsp_block[55:42]),
    .lrsp_writable (lrsp_writable[3]),
    .lrsp_attr     (lrsp_attr[11:9]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[3])
  );

  // Port partition 4
  ashlar_port u_port4 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[4]),
    .port_id       (3'd4),
    .mrst_n        (port_mrst_n[4]),
    .host_rst_n    (host4_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .host_req_valid(host4_req_valid),
    .host_req_ready(host4_req_ready),
    .host_req_data (host4_req_data),
    .host_rsp_valid(host4_rsp_valid),
    .host_rsp_ready(host4_rsp_ready),
    .host_rsp_data (host4_rsp_data),
    .lkp_valid     (lkp_valid[4]),
    .lkp_hash      (lkp_hash[144:116]),
    .lkp_id        (lkp_id[19:16]),
    .lkp_credit    (lkp_credit[4]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[4]),
    .lrsp_id       (lrsp_id[19:16]),
    .lrsp_status   (lrsp_status[9:8]),
    .lrsp_block    (lrsp_block[69:56]),
    .lrsp_writable (lrsp_writable[4]),
    .lrsp_attr     (lrsp_attr[14:12]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[4])
  );

  // Port partition 5
  ashlar_port u_port5 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[5]),
    .port_id       (3'd5),
    .mrst_n        (port_mrst_n[5]),
    .host_rst_n    (host5_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .host_req_valid(host5_req_valid),
    .host_req_ready(host5_req_ready),
    .host_req_data (host5_req_data),
    .host_rsp_valid(host5_rsp_valid),
    .host_rsp_ready(host5_rsp_ready),
    .host_rsp_data (host5_rsp_data),
    .lkp_valid     (lkp_valid[5]),
    .lkp_hash      (lkp_hash[173:145]),
    .lkp_id        (lkp_id[23:20]),
    .lkp_credit    (lkp_credit[5]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[5]),
    .lrsp_id       (lrsp_id[23:20]),
    .lrsp_status   (lrsp_status[11:10]),
    .lrsp_block    (lrsp_block[83:70]),
    .lrsp_writable (lrsp_writable[5]),
    .lrsp_attr     (lrsp_attr[17:15]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[5])
  );

  // Port partition 6
  ashlar_port u_port6 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[6]),
    .port_id       (3'd6),
    .mrst_n        (port_mrst_n[6]),
    .host_rst_n    (host6_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32]),
    .host_req_valid(host6_req_valid),
    .host_req_ready(host6_req_ready),
    .host_req_data (host6_req_data),
    .host_rsp_valid(host6_rsp_valid),
    .host_rsp_ready(host6_rsp_ready),
    .host_rsp_data (host6_rsp_data),
    .lkp_valid     (lkp_valid[6]),
    .lkp_hash      (lkp_hash[202:174]),
    .lkp_id        (lkp_id[27:24]),
    .lkp_credit    (lkp_credit[6]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[6]),
    .lrsp_id       (lrsp_id[27:24]),
    .lrsp_status   (lrsp_status[13:12]),
    .lrsp_block    (lrsp_block[97:84]),
    .lrsp_writable (lrsp_writable[6]),
    .lrsp_attr     (lrsp_attr[20:18]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[6])
  );

  // Port partition 7
  ashlar_port u_port7 (
    .mclk          (mclk_selected),
    .pclk          (pclk_selected[7]),
    .port_id       (3'd7),
    .mrst_n        (port_mrst_n[7]),
    .host_rst_n    (host7_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:36]),
    .scan_out      (scan_out[39:36]),
    .host_req_valid(host7_req_valid),
    .host_req_ready(host7_req_ready),
    .host_req_data (host7_req_data),
    .host_rsp_valid(host7_rsp_valid),
    .host_rsp_ready(host7_rsp_ready),
    .host_rsp_data (host7_rsp_data),
    .lkp_valid     (lkp_valid[7]),
    .lkp_hash      (lkp_hash[231:203]),
    .lkp_id        (lkp_id[31:28]),
    .lkp_credit    (lkp_credit[7]),
    .core_ready    (core_ready),
    .lrsp_valid    (lrsp_valid[7]),
    .lrsp_id       (lrsp_id[31:28]),
    .lrsp_status   (lrsp_status[15:14]),
    .lrsp_block    (lrsp_block[111:98]),
    .lrsp_writable (lrsp_writable[7]),
    .lrsp_attr     (lrsp_attr[23:21]),
    .inv_req       (inv_req),
    .inv_hash      (inv_hash),
    .inv_ack       (inv_ack[7])
  );

  // Probe pipeline and update engine
  ashlar_core u_core (
    .mclk            (mclk_selected),
    .mrst_n          (core_mrst_n),
    .lkp_valid       (lkp_valid),
    .lkp_hash        (lkp_hash),
    .lkp_id          (lkp_id),
    .lkp_credit      (lkp_credit),
    .core_ready      (core_ready),
    .lrsp_valid      (lrsp_valid),
    .lrsp_id         (lrsp_id),
    .lrsp_status     (lrsp_status),
    .lrsp_block      (lrsp_block),
    .lrsp_writable   (lrsp_writable),
    .lrsp_attr       (lrsp_attr),
    .inv_req         (inv_req),
    .inv_hash        (inv_hash),
    .inv_ack         (inv_ack),
    .cmd_ready       (cmd_ready),
    .cmd_start       (cmd_start),
    .cmd_op          (command_op),
    .cmd_key         (command_key),
    .cmd_block       (entry_block),
    .cmd_writable    (entry_writable),
    .cmd_attr        (entry_attr),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_result_block(cmd_result_block),
    .clear_active    (clear_active),
    .probe_count     (probe_count),
    .unmapped_count  (unmapped_count),
    .hop_limit_count (hop_limit_count)
  );

  // AHB-Lite slave and register file
  ashlar_ahb_slave u_ahb_slave (
    .fclk           (fclk_selected),
    .reset_n        (ahb_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .command_op     (command_op),
    .command_key    (command_key),
    .entry_block    (entry_block),
    .entry_writable (entry_writable),
    .entry_attr     (entry_attr),
    .command_issue  (command_issue),
    .command_pending(command_pending),
    .command_finish (command_finish),
    .engine_busy    (engine_busy),
    .finish_result  (finish_result),
    .finish_block   (finish_block),
    .finish_delete  (finish_delete),
    .clear_active   (clear_active),
    .probe_count    (probe_count),
    .unmapped_count (unmapped_count),
    .hop_limit_count(hop_limit_count)
  );

  // Command handshake between fclk and mclk
  ashlar_command_sync u_command_sync (
    .fclk            (fclk_selected),
    .fclk_reset_n    (ahb_reset_n),
    .mclk            (mclk_selected),
    .mclk_reset_n    (core_mrst_n),
    .command_issue   (command_issue),
    .command_op      (command_op),
    .command_pending (command_pending),
    .command_finish  (command_finish),
    .engine_busy     (engine_busy),
    .finish_result   (finish_result),
    .finish_block    (finish_block),
    .finish_delete   (finish_delete),
    .cmd_ready       (cmd_ready),
    .cmd_start       (cmd_start),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_result_block(cmd_result_block)
  );

  // Pass the read-return bus west to east
  ashlar_pass_stage u_pass_stage1 (
    .mclk     (mclk_selected),
    .in_valid (dram_in_valid),
    .in_data  (dram_in_data),
    .out_valid(pass_valid),
    .out_data (pass_data)
  );

  ashlar_pass_stage u_pass_stage2 (
    .mclk     (mclk_selected),
    .in_valid (pass_valid),
    .in_data  (pass_data),
    .out_valid(dram_out_valid),
    .out_data (dram_out_data)
  );

endmodule
