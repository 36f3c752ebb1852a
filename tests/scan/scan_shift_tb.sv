// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LONGEST = `ifdef SCAN_LONGEST `SCAN_LONGEST `else 4096 `endif;
  localparam int WINDOW = 512;
  localparam int CYCLES = LONGEST + WINDOW;

  logic              sclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              sent [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];

  // Shift clock at 100 MHz
  always #5.0 sclk = ~sclk;

`ifdef SCAN_TOP
  // Top level in shift mode: every clock mux selects sclk, functional clocks and inputs held low
  ashlar_ipt dut (
    .mclk(1'b0), .fclk(1'b0), .sclk,
    .pclk0(1'b0), .pclk1(1'b0), .pclk2(1'b0), .pclk3(1'b0),
    .pclk4(1'b0), .pclk5(1'b0), .pclk6(1'b0), .pclk7(1'b0),
    .mrst_n(1'b0), .ahb_hresetn(1'b0),
    .host0_rst_n(1'b0), .host1_rst_n(1'b0), .host2_rst_n(1'b0), .host3_rst_n(1'b0),
    .host4_rst_n(1'b0), .host5_rst_n(1'b0), .host6_rst_n(1'b0), .host7_rst_n(1'b0),
    .host0_req_valid(1'b0), .host0_req_ready(), .host0_req_data(64'd0),
    .host0_rsp_valid(), .host0_rsp_ready(1'b0), .host0_rsp_data(),
    .host1_req_valid(1'b0), .host1_req_ready(), .host1_req_data(64'd0),
    .host1_rsp_valid(), .host1_rsp_ready(1'b0), .host1_rsp_data(),
    .host2_req_valid(1'b0), .host2_req_ready(), .host2_req_data(64'd0),
    .host2_rsp_valid(), .host2_rsp_ready(1'b0), .host2_rsp_data(),
    .host3_req_valid(1'b0), .host3_req_ready(), .host3_req_data(64'd0),
    .host3_rsp_valid(), .host3_rsp_ready(1'b0), .host3_rsp_data(),
    .host4_req_valid(1'b0), .host4_req_ready(), .host4_req_data(64'd0),
    .host4_rsp_valid(), .host4_rsp_ready(1'b0), .host4_rsp_data(),
    .host5_req_valid(1'b0), .host5_req_ready(), .host5_req_data(64'd0),
    .host5_rsp_valid(), .host5_rsp_ready(1'b0), .host5_rsp_data(),
    .host6_req_valid(1'b0), .host6_req_ready(), .host6_req_data(64'd0),
    .host6_rsp_valid(), .host6_rsp_ready(1'b0), .host6_rsp_data(),
    .host7_req_valid(1'b0), .host7_req_ready(), .host7_req_data(64'd0),
    .host7_rsp_valid(), .host7_rsp_ready(1'b0), .host7_rsp_data(),
    .dram_in_valid(1'b0), .dram_in_data(288'd0), .dram_out_valid(), .dram_out_data(),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0), .ahb_hready(1'b0), .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in, .scan_out
  );
`else
  // Partition in shift mode: mclk and pclk both carry the scan clock
  ashlar_port dut (
    .mclk(sclk), .pclk(sclk), .mrst_n(1'b0), .host_rst_n(1'b0), .port_id(3'd0),
    .host_req_valid(1'b0), .host_req_ready(), .host_req_data(64'd0),
    .host_rsp_valid(), .host_rsp_ready(1'b0), .host_rsp_data(),
    .core_ready(1'b0), .lkp_credit(1'b0), .lkp_valid(), .lkp_hash(), .lkp_id(),
    .lrsp_valid(1'b0), .lrsp_id(4'd0), .lrsp_block(14'd0), .lrsp_status(2'd0),
    .lrsp_attr(3'd0), .lrsp_writable(1'b0),
    .inv_req(1'b0), .inv_hash(29'd0), .inv_ack(),
    .scan_en(1'b1), .scan_in, .scan_out
  );
`endif

  // Find the shift count after which a chain's output repeats its input: twice the count, plus 1 if inverted
  function automatic int chain_length(input int chain);
    for (int length = 1; length < LONGEST; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int errors;
        errors = 0;
        for (int cycle = length; cycle < CYCLES && errors == 0; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ polarity[0])) errors++;
        end
        if (errors == 0) return 2 * length + polarity;
      end
    end
    return 0;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    int failures;
    int found;

    failures = 0;

    // Seed one random sequence per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0457 + 1);
    end
    $display("scan: shifting %0d cycles into %0d chains, scan_en = 1", CYCLES, CHAINS);

    // Drive a new bit and sample the output in the middle of every cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (cycle % 1000 == 0) $display("scan: cycle %0d", cycle);
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = chain_length(chain);
      if (found == 0) begin
        $display("SCAN CHAIN %0d LENGTH none (no shift count up to %0d repeats the input)", chain, LONGEST);
        failures++;
      end else begin
        $display("SCAN CHAIN %0d LENGTH %0d %s, %0d bits checked", chain, found / 2,
                 found % 2 ? "inverted" : "true", CYCLES - found / 2);
      end
    end
    $display("SCAN %s %0d chains, %0d without a pattern", failures ? "FAIL" : "DONE", CHAINS, failures);
    $finish;
  end

endmodule
