// Translator testbench

`timescale 1ns/1ps

module ashlar_tb;

  import ashlar_tb_pkg::*;

  real mclk_period = 1.0;

  logic mclk = 0;
  logic fclk = 0;
  logic sclk = 0;
  logic [7:0] pclk = '0;

  logic mrst_n = 0;
  logic ahb_hresetn = 0;
  logic [7:0] host_rst_n = '0;

  logic [7:0] req_valid = '0;
  logic [7:0] req_ready;
  logic [63:0] req_data [8];
  logic [7:0] rsp_valid;
  logic [7:0] rsp_ready = '1;
  logic [31:0] rsp_data [8];

  logic dram_in_valid = 0;
  logic [287:0] dram_in_data = '0;
  logic dram_out_valid;
  logic [287:0] dram_out_data;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic [39:0] scan_out;

  // clocks: fclk is mclk divided by two, host links slightly apart
  initial begin
    if ($value$plusargs("period_ns=%f", mclk_period)) begin
      $display("bench: mclk period %0.3f ns", mclk_period);
    end
    forever begin
      #(mclk_period / 2.0);
      mclk = ~mclk;
    end
  end

  always @(posedge mclk) begin
    fclk <= ~fclk;
  end

  for (genvar p = 0; p < 8; p++) begin : host_clocks
    initial begin
      #(0.11 * p);
      forever begin
        #(0.5 + 0.0005 * p);
        pclk[p] = ~pclk[p];
      end
    end
  end

  initial begin
    forever begin
      #5.0;
      sclk = ~sclk;
    end
  end

  ashlar_ipt dut (
    .mclk (mclk), .fclk (fclk), .sclk (sclk),
    .pclk0 (pclk[0]), .pclk1 (pclk[1]), .pclk2 (pclk[2]), .pclk3 (pclk[3]),
    .pclk4 (pclk[4]), .pclk5 (pclk[5]), .pclk6 (pclk[6]), .pclk7 (pclk[7]),
    .mrst_n (mrst_n), .ahb_hresetn (ahb_hresetn),
    .host0_rst_n (host_rst_n[0]), .host1_rst_n (host_rst_n[1]), .host2_rst_n (host_rst_n[2]), .host3_rst_n (host_rst_n[3]),
    .host4_rst_n (host_rst_n[4]), .host5_rst_n (host_rst_n[5]), .host6_rst_n (host_rst_n[6]), .host7_rst_n (host_rst_n[7]),
    .host0_req_valid (req_valid[0]), .host0_req_ready (req_ready[0]), .host0_req_data (req_data[0]),
    .host0_rsp_valid (rsp_valid[0]), .host0_rsp_ready (rsp_ready[0]), .host0_rsp_data (rsp_data[0]),
    .host1_req_valid (req_valid[1]), .host1_req_ready (req_ready[1]), .host1_req_data (req_data[1]),
    .host1_rsp_valid (rsp_valid[1]), .host1_rsp_ready (rsp_ready[1]), .host1_rsp_data (rsp_data[1]),
    .host2_req_valid (req_valid[2]), .host2_req_ready (req_ready[2]), .host2_req_data (req_data[2]),
    .host2_rsp_valid (rsp_valid[2]), .host2_rsp_ready (rsp_ready[2]), .host2_rsp_data (rsp_data[2]),
    .host3_req_valid (req_valid[3]), .host3_req_ready (req_ready[3]), .host3_req_data (req_data[3]),
    .host3_rsp_valid (rsp_valid[3]), .host3_rsp_ready (rsp_ready[3]), .host3_rsp_data (rsp_data[3]),
    .host4_req_valid (req_valid[4]), .host4_req_ready (req_ready[4]), .host4_req_data (req_data[4]),
    .host4_rsp_valid (rsp_valid[4]), .host4_rsp_ready (rsp_ready[4]), .host4_rsp_data (rsp_data[4]),
    .host5_req_valid (req_valid[5]), .host5_req_ready (req_ready[5]), .host5_req_data (req_data[5]),
    .host5_rsp_valid (rsp_valid[5]), .host5_rsp_ready (rsp_ready[5]), .host5_rsp_data (rsp_data[5]),
    .host6_req_valid (req_valid[6]), .host6_req_ready (req_ready[6]), .host6_req_data (req_data[6]),
    .host6_rsp_valid (rsp_valid[6]), .host6_rsp_ready (rsp_ready[6]), .host6_rsp_data (rsp_data[6]),
    .host7_req_valid (req_valid[7]), .host7_req_ready (req_ready[7]), .host7_req_data (req_data[7]),
    .host7_rsp_valid (rsp_valid[7]), .host7_rsp_ready (rsp_ready[7]), .host7_rsp_data (rsp_data[7]),
    .dram_in_valid (dram_in_valid), .dram_in_data (dram_in_data),
    .dram_out_valid (dram_out_valid), .dram_out_data (dram_out_data),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (40'd0), .scan_out (scan_out)
  );

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // AHB-Lite write of one word
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    @(negedge fclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge fclk);
    @(negedge fclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    error = 0;
    while (!ahb_hreadyout) begin
      error = error | ahb_hresp;
      @(negedge fclk);
    end
    error = error | ahb_hresp;
    @(posedge fclk);
  endtask

  // AHB-Lite read of one word
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge fclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge fclk);
    @(negedge fclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(negedge fclk);
    end
    data = ahb_hrdata;
    @(posedge fclk);
  endtask

  // wait until STATUS shows neither busy nor clear
  task automatic wait_idle(output logic [2:0] result);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[4]) && polls < 5000);
    if (polls >= 5000) begin
      fail("engine stayed busy");
    end
    result = status[3:1];
  endtask

  // run one table command and check its result
  task automatic table_command(input logic [1:0] command, input logic [28:0] key, input logic [13:0] block,
                               input logic writable, input logic [2:0] attributes, input logic [2:0] expected);
    logic error;
    logic [2:0] result;
    ahb_write(REG_KEY, {3'd0, key}, error);
    ahb_write(REG_ENTRY, {12'd0, attributes, writable, 2'd0, block}, error);
    ahb_write(REG_CMD, {30'd0, command}, error);
    if (error) begin
      fail("CMD write got an ERROR response while idle");
    end
    wait_idle(result);
    if (result !== expected) begin
      fail($sformatf("command %0d on key %h gave result %0d, expected %0d", command, key, result, expected));
    end
  endtask

  // send one request on a host link and return its response
  task automatic translate(input int port, input logic [1:0] opcode, input logic [25:0] block_number,
                           input logic [9:0] tag, output logic [31:0] response);
    int cycles;
    @(negedge pclk[port]);
    req_valid[port] = 1;
    req_data[port] = {opcode, tag, block_number, 26'h1234567};
    while (!req_ready[port]) begin
      @(negedge pclk[port]);
    end
    @(posedge pclk[port]);
    @(negedge pclk[port]);
    req_valid[port] = 0;
    cycles = 0;
    while (!rsp_valid[port] && cycles < 2000) begin
      @(negedge pclk[port]);
      cycles++;
    end
    if (cycles >= 2000) begin
      fail($sformatf("port %0d gave no response to tag %0d", port, tag));
    end
    response = rsp_data[port];
    @(posedge pclk[port]);
  endtask

  // compare one response
  task automatic expect_response(input int port, input logic [31:0] response, input logic [9:0] tag,
                                 input logic [2:0] code, input logic [13:0] block, input logic [2:0] attributes);
    logic [31:0] expected;
    expected = {attributes, 2'd0, code, block, tag};
    if (response !== expected) begin
      fail($sformatf("port %0d response %h, expected %h", port, response, expected));
    end
  endtask

  // pass-through latency
  task automatic check_passthrough();
    logic [287:0] pattern;
    pattern = {9{random32()}};
    @(negedge mclk);
    dram_in_valid = 1;
    dram_in_data = pattern;
    @(negedge mclk);
    dram_in_valid = 0;
    dram_in_data = '0;
    if (dram_out_valid !== 1'b0) begin
      fail("pass-through beat arrived after one cycle");
    end
    @(negedge mclk);
    if (dram_out_valid !== 1'b1 || dram_out_data !== pattern) begin
      fail("pass-through beat not delivered after exactly two cycles");
    end
    @(negedge mclk);
    if (dram_out_valid !== 1'b0) begin
      fail("pass-through beat repeated");
    end
  endtask

  initial begin
    logic [31:0] response;
    logic [28:0] key;
    logic [2:0] result;
    for (int p = 0; p < 8; p++) begin
      req_data[p] = '0;
    end

    // apply every reset
    $display("bench: reset");
    repeat (10) @(posedge mclk);
    @(negedge fclk);
    ahb_hresetn = 1;
    mrst_n = 1;
    host_rst_n = '1;

    // wait for the table clear
    $display("bench: waiting for the table clear");
    wait_idle(result);

    // pass-through
    $display("bench: pass-through");
    check_passthrough();
    check_passthrough();

    // insert one mapping for host 0
    $display("bench: insert");
    key = {3'd0, 26'h0ABCDEF};
    table_command(2'd1, key, 14'd77, 1'b1, 3'd5, RESULT_DONE);
    table_command(2'd1, key, 14'd78, 1'b1, 3'd0, RESULT_DUPLICATE);
    table_command(2'd1, {3'd1, 26'h0ABCDEF}, 14'd77, 1'b0, 3'd0, RESULT_IN_USE);

    // lookups: miss to the table, then a victim hit
    $display("bench: lookups");
    translate(0, 2'd0, 26'h0ABCDEF, 10'd5, response);
    expect_response(0, response, 10'd5, CODE_OK, 14'd77, 3'd5);
    translate(0, 2'd1, 26'h0ABCDEF, 10'd6, response);
    expect_response(0, response, 10'd6, CODE_OK, 14'd77, 3'd5);
    translate(0, 2'd0, 26'h0000123, 10'd7, response);
    expect_response(0, response, 10'd7, CODE_UNMAPPED, 14'd0, 3'd0);
    translate(0, 2'd2, 26'h0ABCDEF, 10'd8, response);
    expect_response(0, response, 10'd8, CODE_BAD_OPCODE, 14'd0, 3'd0);

    // another owner never sees host 0's mapping
    translate(1, 2'd0, 26'h0ABCDEF, 10'd9, response);
    expect_response(1, response, 10'd9, CODE_UNMAPPED, 14'd0, 3'd0);

    // delete, then the key misses from the cache and the table
    $display("bench: delete");
    table_command(2'd2, key, 14'd0, 1'b0, 3'd0, RESULT_DONE);
    translate(0, 2'd0, 26'h0ABCDEF, 10'd10, response);
    expect_response(0, response, 10'd10, CODE_UNMAPPED, 14'd0, 3'd0);
    table_command(2'd2, key, 14'd0, 1'b0, 3'd0, RESULT_NOT_FOUND);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
