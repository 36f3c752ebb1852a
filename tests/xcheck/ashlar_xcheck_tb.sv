// Four-state reset check of the top level
`timescale 1ns/1ps

module ashlar_xcheck_tb;

  logic         mclk = 1'b0;
  logic         fclk = 1'b0;
  logic         sclk = 1'b0;
  logic [7:0]   pclk = '0;
  logic         mrst_n;
  logic         ahb_hresetn;
  logic [7:0]   host_rst_n;
  logic [7:0]   req_ready;
  logic [7:0]   rsp_valid;
  logic [31:0]  rsp_data [8];
  logic         dram_out_valid;
  logic [287:0] dram_out_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [39:0]  scan_out;
  integer       cycle;
  integer       unknown_count;

  // Clocks at their functional periods
  always #0.5 mclk = ~mclk;
  always #1.0 fclk = ~fclk;
  always #5.0 sclk = ~sclk;
  always #0.5005 pclk[0] = ~pclk[0];
  always #0.4995 pclk[1] = ~pclk[1];
  always #0.5003 pclk[2] = ~pclk[2];
  always #0.4997 pclk[3] = ~pclk[3];
  always #0.5001 pclk[4] = ~pclk[4];
  always #0.4999 pclk[5] = ~pclk[5];
  always #0.5002 pclk[6] = ~pclk[6];
  always #0.4998 pclk[7] = ~pclk[7];

  ashlar_ipt dut (
    .mclk, .fclk, .sclk,
    .pclk0(pclk[0]), .pclk1(pclk[1]), .pclk2(pclk[2]), .pclk3(pclk[3]),
    .pclk4(pclk[4]), .pclk5(pclk[5]), .pclk6(pclk[6]), .pclk7(pclk[7]),
    .mrst_n, .ahb_hresetn,
    .host0_rst_n(host_rst_n[0]), .host1_rst_n(host_rst_n[1]), .host2_rst_n(host_rst_n[2]), .host3_rst_n(host_rst_n[3]),
    .host4_rst_n(host_rst_n[4]), .host5_rst_n(host_rst_n[5]), .host6_rst_n(host_rst_n[6]), .host7_rst_n(host_rst_n[7]),
    .host0_req_valid(1'b0), .host0_req_ready(req_ready[0]), .host0_req_data(64'd0),
    .host0_rsp_valid(rsp_valid[0]), .host0_rsp_ready(1'b1), .host0_rsp_data(rsp_data[0]),
    .host1_req_valid(1'b0), .host1_req_ready(req_ready[1]), .host1_req_data(64'd0),
    .host1_rsp_valid(rsp_valid[1]), .host1_rsp_ready(1'b1), .host1_rsp_data(rsp_data[1]),
    .host2_req_valid(1'b0), .host2_req_ready(req_ready[2]), .host2_req_data(64'd0),
    .host2_rsp_valid(rsp_valid[2]), .host2_rsp_ready(1'b1), .host2_rsp_data(rsp_data[2]),
    .host3_req_valid(1'b0), .host3_req_ready(req_ready[3]), .host3_req_data(64'd0),
    .host3_rsp_valid(rsp_valid[3]), .host3_rsp_ready(1'b1), .host3_rsp_data(rsp_data[3]),
    .host4_req_valid(1'b0), .host4_req_ready(req_ready[4]), .host4_req_data(64'd0),
    .host4_rsp_valid(rsp_valid[4]), .host4_rsp_ready(1'b1), .host4_rsp_data(rsp_data[4]),
    .host5_req_valid(1'b0), .host5_req_ready(req_ready[5]), .host5_req_data(64'd0),
    .host5_rsp_valid(rsp_valid[5]), .host5_rsp_ready(1'b1), .host5_rsp_data(rsp_data[5]),
    .host6_req_valid(1'b0), .host6_req_ready(req_ready[6]), .host6_req_data(64'd0),
    .host6_rsp_valid(rsp_valid[6]), .host6_rsp_ready(1'b1), .host6_rsp_data(rsp_data[6]),
    .host7_req_valid(1'b0), .host7_req_ready(req_ready[7]), .host7_req_data(64'd0),
    .host7_rsp_valid(rsp_valid[7]), .host7_rsp_ready(1'b1), .host7_rsp_data(rsp_data[7]),
    .dram_in_valid(1'b0), .dram_in_data(288'd0), .dram_out_valid, .dram_out_data,
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(40'd0), .scan_out
  );

  // Count unknown control outputs
  function automatic integer unknown_controls();
    integer count;
    count = 0;
    for (int port = 0; port < 8; port++) begin
      if ($isunknown(req_ready[port])) count++;
      if ($isunknown(rsp_valid[port])) count++;
    end
    if ($isunknown(dram_out_valid)) count++;
    if ($isunknown(ahb_hreadyout)) count++;
    if ($isunknown(ahb_hresp)) count++;
    return count;
  endfunction

  initial begin
    mrst_n = 1'b0;
    ahb_hresetn = 1'b0;
    host_rst_n = '0;
`ifdef XCHECK_SKIP_MCLK_RESET
    // Deliberately bad input: the mclk reset is never asserted
    mrst_n = 1'b1;
`endif
    unknown_count = 0;
    $display("xcheck: resets asserted");

    // Hold every reset for 20 mclk cycles
    repeat (20) @(posedge mclk);
    #0.2;
    mrst_n = 1'b1;
    host_rst_n = '1;
    @(posedge fclk);
    ahb_hresetn = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Allow the synchronizers to settle
    repeat (8) @(posedge mclk);

    // Check every control output through the table clear and after it
    for (cycle = 0; cycle < 3000; cycle++) begin
      @(negedge mclk);
      if (unknown_controls() != 0) begin
        if (unknown_count < 10)
          $display("xcheck: cycle %0d: %0d control outputs unknown (req_ready %b rsp_valid %b dram_out_valid %b hreadyout %b hresp %b)",
                   cycle, unknown_controls(), req_ready, rsp_valid, dram_out_valid, ahb_hreadyout, ahb_hresp);
        unknown_count = unknown_count + 1;
      end
      if (cycle % 1000 == 0) $display("xcheck: cycle %0d checked", cycle);
    end

    if (unknown_count != 0) begin
      $display("XCHECK FAIL: control outputs unknown in %0d of 3000 cycles after reset", unknown_count);
      $fatal(1);
    end
    if (req_ready !== 8'hff) begin
      $display("XCHECK FAIL: req_ready is %b after the table clear, expected all ports ready", req_ready);
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown in 3000 cycles after reset");
    $finish;
  end

endmodule
