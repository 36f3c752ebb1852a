// Translator testbench

`timescale 1ns/1ps

module ashlar_tb;

  import ashlar_tb_pkg::*;

  real mclk_period = 1.0;
  string test_name = "commands";

  logic mclk = 0;
  logic fclk = 0;
  logic sclk = 0;
  logic [7:0] pclk = '0;

  logic mrst_n = 0;
  logic ahb_hresetn = 0;
  logic host_rst_n [8];

  logic req_valid [8];
  logic req_ready [8];
  logic [63:0] req_data [8];
  logic rsp_valid [8];
  logic rsp_ready [8];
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

  initial begin
    for (int p = 0; p < 8; p++) begin
      host_rst_n[p] = 0;
      req_valid[p] = 0;
      req_data[p] = '0;
      rsp_ready[p] = 1;
    end
  end

  // Host links whose pclk follows mclk edge for edge instead of its group clock
  bit pclk_in_phase [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Clocks: fclk toggles with every rising mclk edge in the same step, so the 1:2 pair has no delta skew
  initial begin
    void'($value$plusargs("period_ns=%f", mclk_period));
    forever begin
      #(mclk_period / 2.0);
      mclk = 1;
      fclk = ~fclk;
      for (int p = 0; p < 8; p++) begin
        if (pclk_in_phase[p]) begin
          pclk[p] = 1;
        end
      end
      #(mclk_period / 2.0);
      mclk = 0;
      for (int p = 0; p < 8; p++) begin
        if (pclk_in_phase[p]) begin
          pclk[p] = 0;
        end
      end
    end
  end

  // Host link clocks: two groups, each asynchronous to mclk and within 0.5% of it. Grouping keeps the number of
  // distinct event times low, which sets the simulation speed.
  real pclk_period [2] = '{1.0011, 0.9978};
  real pclk_phase [2] = '{0.05, 0.31};
  logic group_clock [2] = '{0, 0};

  for (genvar g = 0; g < 2; g++) begin : host_clocks
    initial begin
      #(pclk_phase[g]);
      forever begin
        #(pclk_period[g] * mclk_period / 2.0);
        group_clock[g] = ~group_clock[g];
        for (int k = 0; k < 4; k++) begin
          if (!pclk_in_phase[g + 2 * k]) begin
            pclk[g + 2 * k] = group_clock[g];
          end
        end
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

  // Watchdog, set by each test
  realtime watchdog_ns = 20000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL: %0d errors", error_count);
        $finish;
      end
    end
  end

  // mclk cycle count and lookup pacing
  longint mclk_cycle = 0;
  bit paced [8];
  int tokens [8];

  always @(posedge mclk) begin
    mclk_cycle++;
    if (mclk_cycle[0]) begin
      for (int p = 0; p < 8; p++) begin
        if (paced[p]) begin
          tokens[p]++;
        end
      end
    end
  end

  // Pass-through: random beats in every cycle, each compared two cycles later
  logic [288:0] beat_history [3];
  int beats_checked = 0;
  bit passthrough_on = 1;

  always @(posedge mclk) begin
    logic [288:0] beat;
    beat_history[2] = beat_history[1];
    beat_history[1] = beat_history[0];
    beat_history[0] = {dram_in_valid, dram_in_data};
    if (mclk_cycle > 4) begin
      if ({dram_out_valid, dram_out_data} !== beat_history[2]) begin
        fail($sformatf("pass-through beat %0d: output %b/%h, expected the input of two cycles earlier %b/%h",
                       beats_checked, dram_out_valid, dram_out_data[31:0], beat_history[2][288], beat_history[2][31:0]));
      end
      beats_checked++;
    end
    for (int i = 0; i < 9; i++) begin
      beat[32 * i +: 32] = random32();
    end
    beat[288] = passthrough_on ? random32() % 3 != 0 : 1'b0;
    dram_in_valid <= beat[288];
    dram_in_data <= beat[287:0];
  end

  // Host link state
  logic [63:0] request_queue [8][$];
  bit offering [8];
  bit traffic_on [8];
  logic [28:0] traffic_keys [8][$];
  int traffic_idle [8];
  int traffic_bad_percent = 4;
  int idle_left [8];
  logic [9:0] traffic_tag [8];
  bit random_ready [8];
  bit hold_ready [8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  int accepted_count [8];
  int delivered_count [8];
  bit directed_waiting [8];
  logic [63:0] directed_word [8];
  lookup_record directed_record [8];
  longint pclk_cycle [8];
  int host_low [8];
  int mrst_low [8];
  int host_release_wait [8];
  bit rsp_held [8];
  logic [31:0] rsp_held_data [8];
  bit outputs_live = 0;
  bit clearing = 1;

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      total += delivered_count[p];
    end
    return total;
  endfunction

  function automatic int accepted_total();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      total += accepted_count[p];
    end
    return total;
  endfunction

  // Sustained workload window
  bit window_active = 0;
  int window_count = 0;

  // Responses of a link in delivery order, kept while a directed check reads them
  bit keep_responses [8];
  logic [31:0] kept_responses [8][$];

  // Record a request transfer
  task automatic take_request(int p);
    lookup_record record;
    record = new_lookup(req_data[p], p);
    record.accept_time = $realtime;
    record.accept_cycle = pclk_cycle[p];
    if (host_low[p] > 0 || mrst_low[p] > 0) begin
      record.doomed = 1;
    end
    outstanding[p].push_back(record);
    accepted_count[p]++;

    // Hand a directed lookup its own record, never a traffic request taken ahead of it
    if (directed_waiting[p] && req_data[p] === directed_word[p]) begin
      directed_record[p] = record;
      directed_waiting[p] = 0;
    end
  endtask

  // Match a response transfer to an outstanding lookup of the same tag
  task automatic take_response(int p);
    logic [31:0] data;
    int found;
    string detail;
    data = rsp_data[p];
    found = -1;
    if ($isunknown(data)) begin
      fail($sformatf("port %0d delivered an unknown response %h", p, data));
      return;
    end
    foreach (outstanding[p][i]) begin
      if (found < 0 && outstanding[p][i].tag == data[9:0] && outstanding[p][i].allows(data[31:10])) begin
        if (!outstanding[p][i].doomed || host_low[p] > 0 || mrst_low[p] > 0) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      detail = "";
      foreach (outstanding[p][i]) begin
        if (outstanding[p][i].tag == data[9:0]) begin
          detail = {detail, $sformatf(" [key %h op %0d doomed %0d accepted at %0t, expected", outstanding[p][i].key,
                                      outstanding[p][i].opcode, outstanding[p][i].doomed, outstanding[p][i].accept_time)};
          foreach (outstanding[p][i].accepted[j]) begin
            detail = {detail, $sformatf(" code %0d block %0d attr %0d", outstanding[p][i].accepted[j][16:14],
                                        outstanding[p][i].accepted[j][13:0], outstanding[p][i].accepted[j][21:19])};
          end
          detail = {detail, "]"};
        end
      end
      fail($sformatf("port %0d response tag %0d code %0d block %0d attr %0d matches no outstanding lookup;%s",
                     p, data[9:0], data[26:24], data[23:10], data[31:29], detail == "" ? " none with that tag" : detail));

      // Retire the oldest lookup of that tag, so that one wrong answer does not also stall the run
      foreach (outstanding[p][i]) begin
        if (found < 0 && outstanding[p][i].tag == data[9:0]) begin
          found = i;
        end
      end
      if (found < 0) begin
        return;
      end
    end
    outstanding[p][found].done = 1;
    outstanding[p][found].response = data;
    outstanding[p][found].latency = pclk_cycle[p] - outstanding[p][found].accept_cycle;
    outstanding[p].delete(found);
    delivered_count[p]++;
    if (keep_responses[p]) begin
      kept_responses[p].push_back(data);
    end
    if (window_active) begin
      window_count++;
    end
  endtask

  // Drop the lookups that a reset has taken
  task automatic purge_doomed(int p);
    int kept;
    lookup_record survivors [$];
    foreach (outstanding[p][i]) begin
      if (!outstanding[p][i].doomed) begin
        survivors.push_back(outstanding[p][i]);
      end
    end
    kept = survivors.size();
    outstanding[p] = survivors;
  endtask

  // Next generated request of a port
  function automatic logic [63:0] traffic_word(int p);
    logic [28:0] key;
    logic [1:0] opcode;
    key = traffic_keys[p][random_below(traffic_keys[p].size())];
    opcode = 2'(random_below(2));
    if (random_below(100) < traffic_bad_percent) begin
      opcode = 2'(2 + random_below(2));
    end
    traffic_tag[p]++;
    return request_word(key, opcode, traffic_tag[p]);
  endfunction

  // One pclk edge of a host link: transfers, reset rules, protocol and the next request
  task automatic host_edge(int p);
    bit in_host_reset;
    bit in_mrst;
    bit quiet;
    pclk_cycle[p]++;
    in_host_reset = host_rst_n[p] !== 1'b1;
    in_mrst = mrst_n !== 1'b1;

    // Track resets as this edge sees them
    if (in_host_reset) begin
      if (host_low[p] == 0) begin
        foreach (outstanding[p][i]) outstanding[p][i].doomed = 1;
      end
      host_low[p]++;
      host_release_wait[p] = 0;
    end
    else if (host_low[p] > 0) begin
      host_low[p] = 0;
      if (mrst_low[p] == 0) begin
        purge_doomed(p);
      end
      host_release_wait[p] = 1;
    end
    if (in_mrst) begin
      if (mrst_low[p] == 0) begin
        foreach (outstanding[p][i]) outstanding[p][i].doomed = 1;
      end
      mrst_low[p]++;
    end
    else if (mrst_low[p] > 0) begin
      mrst_low[p] = 0;
      if (host_low[p] == 0) begin
        purge_doomed(p);
      end
    end

    // No transfer while the logic behind the link is in reset
    quiet = host_low[p] > 3 || mrst_low[p] > 10;
    if (outputs_live && quiet && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)) begin
      fail($sformatf("port %0d: req_ready %b rsp_valid %b during reset (host reset edges %0d, mrst_n edges %0d)",
                     p, req_ready[p], rsp_valid[p], host_low[p], mrst_low[p]));
    end
    if (outputs_live && !in_host_reset && !in_mrst && ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))) begin
      fail($sformatf("port %0d: req_ready %b rsp_valid %b unknown", p, req_ready[p], rsp_valid[p]));
    end

    // Link ready again within 16 cycles of a host reset release
    if (host_release_wait[p] > 0) begin
      if (req_ready[p] === 1'b1 || mrst_low[p] > 0 || clearing) begin
        host_release_wait[p] = 0;
      end
      else if (host_release_wait[p]++ > 16) begin
        fail($sformatf("port %0d: req_ready still 0 16 cycles after host reset release", p));
        host_release_wait[p] = 0;
      end
    end

    // A response held without ready stays until its transfer
    if (rsp_held[p] && !in_host_reset && !in_mrst && host_low[p] == 0 && mrst_low[p] == 0) begin
      if (rsp_valid[p] !== 1'b1 || rsp_data[p] !== rsp_held_data[p]) begin
        fail($sformatf("port %0d withdrew or changed a response before its transfer (%h, now %b %h)",
                       p, rsp_held_data[p], rsp_valid[p], rsp_data[p]));
      end
    end
    rsp_held[p] = rsp_valid[p] === 1'b1 && rsp_ready[p] !== 1'b1;
    rsp_held_data[p] = rsp_data[p];

    // Transfers at this edge
    // Before the resets have acted the outputs are undefined, so no transfer is counted then.
    if (outputs_live && req_valid[p] && req_ready[p] === 1'b1) begin
      take_request(p);
      offering[p] = 0;
    end
    if (outputs_live && rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
      take_response(p);
    end

    // Next request: a word is held until it is taken
    if (!offering[p]) begin
      if (request_queue[p].size() == 0 && traffic_on[p]) begin
        if (idle_left[p] > 0) begin
          idle_left[p]--;
        end
        else begin
          request_queue[p].push_back(traffic_word(p));
          idle_left[p] = traffic_idle[p] > 0 ? random_below(traffic_idle[p] + 1) : 0;
        end
      end
      if (request_queue[p].size() > 0 && (!paced[p] || tokens[p] > 0)) begin
        if (paced[p]) begin
          tokens[p]--;
        end
        req_data[p] <= request_queue[p].pop_front();
        req_valid[p] <= 1;
        offering[p] = 1;
      end
      else begin
        req_valid[p] <= 0;
      end
    end

    rsp_ready[p] <= random_ready[p] ? random_below(4) != 0 : hold_ready[p];
  endtask

  for (genvar p = 0; p < 8; p++) begin : host
    always @(posedge pclk[p]) begin
      host_edge(p);
    end
  end

  // AHB-Lite master: a list of transfers, pipelined back to back
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [31:0] rdata;
    bit error;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit ahb_immediate = 0;
  int ahb_low = 0;

  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] data);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.wdata = data;
    op.size = 3'd2;
    op.rdata = '0;
    op.error = 0;
    ahb_ops.push_back(op);
  endfunction

  // Drive at the falling fclk edge and sample just after it, so that the bench never races the slave's flops.
  // A caller that has just waited for a falling edge sets ahb_immediate to use that cycle.
  task automatic ahb_run();
    int issue;
    int data;
    bit ready;
    issue = 0;
    data = -1;
    forever begin
      if (!ahb_immediate) begin
        @(negedge fclk);
      end
      ahb_immediate = 0;
      if (issue < ahb_ops.size()) begin
        ahb_hsel = 1;
        ahb_haddr = ahb_ops[issue].address;
        ahb_htrans = 2'b10;
        ahb_hwrite = ahb_ops[issue].write;
        ahb_hsize = ahb_ops[issue].size;
      end
      else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
      end
      if (data >= 0) begin
        ahb_hwdata = ahb_ops[data].write ? ahb_ops[data].wdata : 32'hDEAD_BEEF;
      end
      #0.05;
      ready = ahb_hreadyout === 1'b1;
      if (data >= 0) begin
        if (ahb_hresp !== 1'b0) begin
          ahb_ops[data].error = 1;
        end
        if (ready) begin
          ahb_ops[data].rdata = ahb_hrdata;
          data = -1;
        end
      end
      if (ready && issue < ahb_ops.size()) begin
        data = issue;
        issue++;
      end
      if (issue >= ahb_ops.size() && data < 0) begin
        break;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    ahb_ops.delete();
    ahb_add(1, address, data);
    ahb_run();
    error = ahb_ops[0].error;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_ops.delete();
    ahb_add(0, address, '0);
    ahb_run();
    data = ahb_ops[0].rdata;
    error = ahb_ops[0].error;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) begin
      fail($sformatf("write of %h to %h got ERROR", data, address));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %h returned unknown bits %h", address, data));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // AHB-Lite reset rules: ready with OKAY while the synchronized reset is seen
  always @(posedge fclk) begin
    if (ahb_hresetn !== 1'b1) begin
      ahb_low++;
    end
    else begin
      ahb_low = 0;
    end
    if (outputs_live && ahb_low > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB-Lite hreadyout %b hresp %b during ahb_hresetn", ahb_hreadyout, ahb_hresp));
    end
    if (outputs_live && ahb_low == 0 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("AHB-Lite hreadyout or hresp unknown");
    end
  end

  // Poll STATUS until neither busy nor clear, return the last STATUS word
  task automatic wait_idle(output logic [31:0] status, input int limit = 3000);
    int polls;
    polls = 0;
    do begin
      read_ok(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[4]) && polls < limit);
    clearing = status[4];
    if (polls >= limit) begin
      fail($sformatf("STATUS stayed busy for %0d polls (%h)", limit, status));
    end
  endtask

  function automatic logic [31:0] entry_word(mapping_t mapping);
    return {12'd0, mapping.attributes, mapping.writable, 2'd0, mapping.block};
  endfunction

  function automatic mapping_t make_mapping(int block, bit writable, int attributes);
    mapping_t mapping;
    mapping.block = 14'(block);
    mapping.writable = writable;
    mapping.attributes = 3'(attributes);
    return mapping;
  endfunction

  function automatic logic [2:0] expected_result(logic [1:0] kind, logic [28:0] key, mapping_t mapping);
    case (kind)
      COMMAND_INSERT: return model_insert_result(key, mapping.block);
      COMMAND_DELETE: return mappings.exists(key) ? RESULT_DONE : RESULT_NOT_FOUND;
      default: return RESULT_DONE;
    endcase
  endfunction

  // Start a command: KEY, ENTRY, CMD, then STATUS in the data phase after the CMD write
  task automatic command_start(input logic [1:0] kind, input logic [28:0] key, input mapping_t mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_ENTRY, entry_word(mapping));
    ahb_add(1, REG_CMD, {30'd0, kind});
    ahb_add(0, REG_STATUS, '0);
    command_begin(kind, key, mapping);
    ahb_run();
    if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].error) begin
      fail($sformatf("command %0d on key %h: a write got ERROR while idle", kind, key));
    end
    if (ahb_ops[3].rdata[0] !== 1'b1) begin
      fail($sformatf("command %0d: STATUS read right after the CMD write shows busy 0 (%h)", kind, ahb_ops[3].rdata));
    end
  endtask

  // Finish a command: wait, compare the result with the model, update the model
  task automatic command_finish(input logic [1:0] kind, input logic [28:0] key, input mapping_t mapping,
                                input logic [2:0] expected, output logic [2:0] result);
    logic [31:0] status;
    logic [31:0] entry;
    int freed;
    freed = mappings.exists(key) ? mappings[key].block : -1;
    wait_idle(status);
    result = status[3:1];
    if (result !== expected) begin
      fail($sformatf("command %0d on key %h block %0d gave result %0d, expected %0d", kind, key, mapping.block,
                     result, expected));
    end
    command_end(result);
    if (kind == COMMAND_DELETE && result == RESULT_DONE) begin
      read_ok(REG_ENTRY, entry);
      if (entry !== {12'd0, entry_word(mapping)[19:16], 2'd0, 14'(freed)}) begin
        fail($sformatf("delete of key %h: ENTRY reads %h, expected freed block %0d with the written bits above",
                       key, entry, freed));
      end
    end
  endtask

  task automatic command(input logic [1:0] kind, input logic [28:0] key, input mapping_t mapping);
    logic [2:0] expected;
    logic [2:0] result;
    expected = expected_result(kind, key, mapping);
    command_start(kind, key, mapping);
    command_finish(kind, key, mapping, expected, result);
  endtask

  task automatic insert(input logic [28:0] key, input int block, input bit writable = 1, input int attributes = 0);
    command(COMMAND_INSERT, key, make_mapping(block, writable, attributes));
  endtask

  task automatic remove(input logic [28:0] key);
    command(COMMAND_DELETE, key, make_mapping(random32() & 14'h3FFF, random32() & 1, random32() & 7));
  endtask

  // Insert keys at random free blocks of the given banks
  task automatic insert_free(input logic [28:0] key, input int bank = -1);
    int block;
    if (bank < 0) begin
      do begin
        block = random32() & 14'h3FFF;
      end while (block_used[block]);
    end
    else begin
      block = free_block_in_bank(3'(bank));
    end
    insert(key, block, random_below(8) != 0, random_below(8));
  endtask

  // One directed lookup, waited for
  task automatic lookup(input int p, input logic [28:0] key, input logic [1:0] opcode, output lookup_record record,
                        input int limit = 400);
    logic [63:0] word;
    logic [9:0] tag;
    int cycles;
    traffic_tag[p]++;
    tag = traffic_tag[p];
    word = request_word(key, opcode, tag);
    directed_record[p] = null;
    directed_word[p] = word;
    directed_waiting[p] = 1;
    request_queue[p].push_back(word);

    // Wait for this request word itself, since traffic words queued earlier are taken first
    cycles = 0;
    while (directed_waiting[p] && cycles < limit) begin
      @(posedge pclk[p]);
      cycles++;
    end
    if (directed_waiting[p]) begin
      directed_waiting[p] = 0;
      fail($sformatf("port %0d did not accept the request for key %h tag %0d within %0d cycles", p, key, tag,
                     limit));
      record = null;
      return;
    end
    record = directed_record[p];
    cycles = 0;
    while (!record.done && cycles < limit) begin
      @(posedge pclk[p]);
      cycles++;
    end
    if (!record.done) begin
      fail($sformatf("port %0d: no response to key %h tag %0d within %0d cycles", p, key, record.tag, limit));
    end
    #0.01;
  endtask

  // Directed lookup with a code check on top of the scoreboard
  task automatic lookup_expect(input int p, input logic [28:0] key, input logic [1:0] opcode,
                               input logic [2:0] code, output lookup_record record);
    lookup(p, key, opcode, record);
    if (record != null && record.done && record.response[26:24] !== code) begin
      fail($sformatf("port %0d key %h: code %0d, expected %0d", p, key, record.response[26:24], code));
    end
  endtask

  // Wait until every live lookup is answered
  task automatic drain(input int limit_ns = 20000);
    realtime start;
    int live;
    start = $realtime;
    do begin
      #10;
      live = 0;
      for (int p = 0; p < 8; p++) begin
        live += request_queue[p].size() + int'(offering[p]);
        foreach (outstanding[p][i]) begin
          if (!outstanding[p][i].doomed) begin
            live++;
          end
        end
      end
    end while (live > 0 && $realtime - start < limit_ns);
    if (live > 0) begin
      fail($sformatf("%0d lookups or requests still open after %0d ns", live, limit_ns));
      for (int p = 0; p < 8; p++) begin
        foreach (outstanding[p][i]) begin
          if (i < 3) begin
            $display("bench:   port %0d open tag %0d key %h accepted at %0t", p, outstanding[p][i].tag,
                     outstanding[p][i].key, outstanding[p][i].accept_time);
          end
        end
      end
    end
  endtask

  task automatic traffic_stop();
    for (int p = 0; p < 8; p++) begin
      traffic_on[p] = 0;
      random_ready[p] = 0;
      paced[p] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      hold_ready[p] = 1;
    end
  endtask

  task automatic traffic_start(input int idle, input bit ready_random);
    for (int p = 0; p < 8; p++) begin
      traffic_idle[p] = idle;
      random_ready[p] = ready_random;
      traffic_on[p] = traffic_keys[p].size() > 0;
    end
  endtask

  task automatic read_counters(output logic [31:0] probes, output logic [31:0] unmapped, output logic [31:0] hoplimit);
    read_ok(REG_PROBES, probes);
    read_ok(REG_UNMAPPED, unmapped);
    read_ok(REG_HOPLIMIT, hoplimit);
  endtask

  // Power-on: every reset, then the table clear
  logic [31:0] idle_status = '0;

  task automatic power_on();
    logic [31:0] status;
    $display("bench: reset");
    repeat (8) @(posedge mclk);
    outputs_live = 1;
    repeat (4) @(posedge mclk);
    #0.3;
    mrst_n = 1;
    for (int p = 0; p < 8; p++) begin
      host_rst_n[p] = 1;
    end
    @(negedge fclk);
    ahb_hresetn = 1;
    $display("bench: waiting for the table clear");
    wait_idle(status);

    // Keep the result, which is undefined until the first command ends
    if (status[31:5] !== '0) begin
      fail($sformatf("STATUS after the first table clear is %h, expected 0 above the result", status));
    end
    idle_status = status;
  endtask

  `include "ashlar_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // Clear every piece of bench state, since a gate-level run may fill uninitialised variables
    model_clear();
    for (int b = 0; b < BUCKETS; b++) begin
      next_tag[b] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      paced[p] = 0;
      tokens[p] = 0;
      offering[p] = 0;
      traffic_on[p] = 0;
      traffic_idle[p] = 0;
      idle_left[p] = 0;
      traffic_tag[p] = 0;
      random_ready[p] = 0;
      accepted_count[p] = 0;
      delivered_count[p] = 0;
      directed_waiting[p] = 0;
      directed_record[p] = null;
      pclk_cycle[p] = 0;
      pclk_in_phase[p] = 0;
      host_low[p] = 0;
      mrst_low[p] = 0;
      host_release_wait[p] = 0;
      rsp_held[p] = 0;
      rsp_held_data[p] = 0;
      keep_responses[p] = 0;
      kept_responses[p].delete();
      request_queue[p].delete();
      traffic_keys[p].delete();
      outstanding[p].delete();
    end
    if (!build_unmix()) begin
      fail("the key mix is not invertible");
    end
    random_state ^= 64'(test_name.len()) * 64'h1000_0001_0000_0001;
    foreach (test_name[i]) begin
      random_state = random_state * 31 + 64'(test_name[i]);
    end
    void'(random32());
    $display("bench: test %s", test_name);
    power_on();
    case (test_name)
      "workload": test_workload();
      "commands": test_commands();
      "chain_limits": test_chain_limits();
      "latency": test_latency();
      "one_bank": test_one_bank();
      "reset_mclk": test_reset_mclk();
      "reset_host": test_reset_host();
      "reset_ahb": test_reset_ahb();
      "delete_in_flight": test_delete_in_flight();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (beats_checked < 100) begin
      fail($sformatf("only %0d pass-through beats were compared", beats_checked));
    end
    $display("bench: %0d pass-through beats compared, %0d responses checked", beats_checked,
             delivered_total());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
