// Translator testbench runs

  // Registers, commands back to back, counters and the clear command
  task automatic test_commands();
    logic [28:0] key;
    logic [28:0] keys [$];
    logic [28:0] other;
    logic [31:0] data;
    logic [31:0] probes;
    logic [31:0] unmapped;
    logic [31:0] hoplimit;
    logic [31:0] status;
    logic [2:0] result;
    lookup_record record;
    mapping_t mapping;
    int blocks [$];
    watchdog_ns = 40000.0;

    // Check the reset values
    $display("bench: register reset values");
    expect_register(REG_CMD, 0, "CMD after reset");
    expect_register(REG_KEY, 0, "KEY after reset");
    expect_register(REG_ENTRY, 0, "ENTRY after reset");
    read_counters(probes, unmapped, hoplimit);
    if (probes !== 0 || unmapped !== 0 || hoplimit !== 0) begin
      fail($sformatf("counters after reset %0d %0d %0d", probes, unmapped, hoplimit));
    end

    // Check field widths, ignored address bits and read-only registers
    $display("bench: register fields");
    write_ok(REG_KEY, 32'hFFFF_FFFF);
    expect_register(REG_KEY, 32'h1FFF_FFFF, "KEY field");
    write_ok(REG_ENTRY, 32'hFFFF_FFFF);
    expect_register(REG_ENTRY, 32'h000F_3FFF, "ENTRY fields");
    write_ok(REG_KEY + 12'd3, 32'h0123_4567);
    expect_register(REG_KEY + 12'd2, 32'h0123_4567, "KEY with address bits [1:0] set");
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, idle_status, "STATUS after a write");
    write_ok(REG_PROBES, 32'h1234);
    expect_register(REG_PROBES, 0, "PROBES after a write");
    write_ok(12'h01C, 32'hFFFF_FFFF);
    expect_register(12'h01C, 0, "unmapped address 0x1C");
    write_ok(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, 0, "unmapped address 0xFFC");
    expect_register(12'h800, 0, "unmapped address 0x800");
    write_ok(REG_CMD, 0);
    expect_register(REG_STATUS, idle_status, "STATUS after a CMD write of 0");
    expect_register(REG_CMD, 0, "CMD after a CMD write of 0");

    // Check a read directly after a write to the same register
    ahb_ops.delete();
    ahb_add(1, REG_ENTRY, 32'h0005_1234);
    ahb_add(0, REG_ENTRY, '0);
    ahb_add(1, REG_KEY, 32'h0ABC_DEF1);
    ahb_add(0, REG_KEY, '0);
    ahb_run();
    if (ahb_ops[1].rdata !== 32'h0005_1234 || ahb_ops[3].rdata !== 32'h0ABC_DEF1) begin
      fail($sformatf("read after write returns %h and %h", ahb_ops[1].rdata, ahb_ops[3].rdata));
    end

    // Check that a wrong size gets the two-cycle ERROR and changes nothing
    $display("bench: size errors");
    ahb_ops.delete();
    ahb_add(1, REG_KEY, 32'h0000_0055);
    ahb_ops[0].size = 3'd1;
    ahb_add(0, REG_KEY, '0);
    ahb_run();
    if (!ahb_ops[0].error) begin
      fail("halfword write got OKAY");
    end
    if (ahb_ops[1].error || ahb_ops[1].rdata !== 32'h0ABC_DEF1) begin
      fail($sformatf("KEY after a halfword write reads %h", ahb_ops[1].rdata));
    end
    ahb_ops.delete();
    ahb_add(0, REG_STATUS, '0);
    ahb_ops[0].size = 3'd0;
    ahb_add(1, REG_CMD, 32'd3);
    ahb_ops[1].size = 3'd3;
    ahb_add(0, REG_STATUS, '0);
    ahb_run();
    if (!ahb_ops[0].error || !ahb_ops[1].error || ahb_ops[2].error || ahb_ops[2].rdata !== idle_status) begin
      fail($sformatf("byte read / doubleword CMD write: errors %0d %0d, STATUS %h", ahb_ops[0].error,
                     ahb_ops[1].error, ahb_ops[2].rdata));
    end
    wait_idle(status);
    expect_register(REG_CMD, 0, "CMD after a doubleword CMD write");

    // Insert, then a CMD write in the data phase right after: ERROR, ignored
    $display("bench: commands back to back");
    key = random_key(0);
    mapping = make_mapping(77, 1, 5);
    command_begin(COMMAND_INSERT, key, mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_ENTRY, entry_word(mapping));
    ahb_add(1, REG_CMD, 32'd1);
    ahb_add(1, REG_CMD, 32'd2);
    ahb_add(0, REG_STATUS, '0);
    ahb_add(0, REG_CMD, '0);
    ahb_run();
    if (ahb_ops[2].error || !ahb_ops[3].error) begin
      fail($sformatf("CMD write then CMD write: responses %0d %0d, expected OKAY then ERROR", ahb_ops[2].error,
                     ahb_ops[3].error));
    end
    if (ahb_ops[5].rdata !== 32'd1) begin
      fail($sformatf("CMD reads %h after an insert and a refused delete", ahb_ops[5].rdata));
    end
    command_finish(COMMAND_INSERT, key, mapping, RESULT_DONE, result);
    insert(key, 78, 1, 0);
    insert({3'd1, key[25:0]}, 77, 0, 0);
    insert({3'd1, key[25:0]}, 79, 0, 0);
    expect_register(REG_CMD, 1, "CMD after inserts");

    // Lookups and counters: a miss, a hit, unmapped, bad opcode, another owner
    $display("bench: lookups and counters");
    lookup_expect(0, key, 2'd0, CODE_OK, record);
    if (record.response[23:10] !== 14'd77 || record.response[31:29] !== 3'd5) begin
      fail($sformatf("lookup response %h, expected block 77 attributes 5", record.response));
    end
    lookup_expect(0, key, 2'd1, CODE_OK, record);
    lookup_expect(0, {3'd0, key[25:0] ^ 26'h1}, 2'd0, CODE_UNMAPPED, record);
    lookup_expect(0, key, 2'd2, CODE_BAD_OPCODE, record);
    lookup_expect(0, key, 2'd3, CODE_BAD_OPCODE, record);
    lookup_expect(1, {3'd1, key[25:0]}, 2'd0, CODE_OK, record);
    lookup_expect(1, {3'd1, key[25:0]}, 2'd1, CODE_NO_WRITE, record);
    lookup_expect(1, {3'd1, key[25:0]}, 2'd1, CODE_NO_WRITE, record);
    lookup_expect(2, {3'd2, key[25:0]}, 2'd0, CODE_UNMAPPED, record);
    read_counters(probes, unmapped, hoplimit);
    if (probes !== 4 || unmapped !== 2 || hoplimit !== 0) begin
      fail($sformatf("counters PROBES %0d UNMAPPED %0d HOPLIMIT %0d, expected 4, 2, 0", probes, unmapped, hoplimit));
    end

    // Delete: freed block in ENTRY, written bits above kept; then not found with ENTRY unchanged
    $display("bench: delete");
    remove(key);
    lookup_expect(0, key, 2'd0, CODE_UNMAPPED, record);
    command_start(COMMAND_DELETE, key, make_mapping(14'h0123, 1, 5));
    command_finish(COMMAND_DELETE, key, make_mapping(14'h0123, 1, 5), RESULT_NOT_FOUND, result);
    expect_register(REG_ENTRY, entry_word(make_mapping(14'h0123, 1, 5)), "ENTRY after a delete that found nothing");
    read_counters(probes, unmapped, hoplimit);
    if (probes !== 5 || unmapped !== 3) begin
      fail($sformatf("counters after the delete: PROBES %0d UNMAPPED %0d, expected 5 and 3", probes, unmapped));
    end

    // Operands written while a command runs belong to the next command
    $display("bench: operands written while a command runs");
    key = random_key(3);
    other = random_key(3);
    mapping = make_mapping(300, 1, 2);
    command_begin(COMMAND_INSERT, key, mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_ENTRY, entry_word(mapping));
    ahb_add(1, REG_CMD, 32'd1);
    ahb_add(1, REG_KEY, {3'd0, other});
    ahb_add(1, REG_ENTRY, entry_word(make_mapping(301, 0, 6)));
    ahb_run();
    command_finish(COMMAND_INSERT, key, mapping, RESULT_DONE, result);
    mapping = make_mapping(301, 0, 6);
    command_begin(COMMAND_INSERT, other, mapping);
    ahb_write(REG_CMD, 32'd1, result[0]);
    command_finish(COMMAND_INSERT, other, mapping, RESULT_DONE, result);
    lookup_expect(3, key, 2'd0, CODE_OK, record);
    lookup_expect(3, other, 2'd0, CODE_OK, record);

    // ENTRY written while a delete runs: the freed block lands in [13:0] only
    mapping = make_mapping(14'h1555, 0, 0);
    command_begin(COMMAND_DELETE, key, mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_CMD, 32'd2);
    ahb_add(1, REG_ENTRY, 32'h000F_1555);
    ahb_run();
    wait_idle(status);
    if (status[3:1] !== RESULT_DONE) begin
      fail($sformatf("delete with ENTRY written while it runs: result %0d", status[3:1]));
    end
    command_end(status[3:1]);
    expect_register(REG_ENTRY, {12'd0, 4'hF, 2'd0, 14'd300}, "ENTRY written during a delete");

    // Twenty inserts, then twenty deletes, each started as soon as the last is seen done
    $display("bench: commands in quick succession");
    for (int i = 0; i < 20; i++) begin
      keys.push_back(random_key(3'(i)));
      blocks.push_back(1000 + 37 * i);
    end
    for (int i = 0; i < 20; i++) begin
      insert(keys[i], blocks[i], i % 3 != 0, i % 8);
    end
    for (int i = 0; i < 20; i++) begin
      lookup_expect(i % 8, keys[i], 2'(i % 2), (i % 2 == 1 && i % 3 == 0) ? CODE_NO_WRITE : CODE_OK, record);
    end
    for (int i = 0; i < 20; i += 2) begin
      remove(keys[i]);
    end
    for (int i = 0; i < 20; i++) begin
      lookup_expect(i % 8, keys[i], 2'd0, i % 2 == 0 ? CODE_UNMAPPED : CODE_OK, record);
    end

    // Clear command under traffic: STATUS.clear while it runs, then every lookup misses
    $display("bench: clear command under traffic");
    for (int p = 0; p < 8; p++) begin
      traffic_keys[p].delete();
      for (int i = 0; i < 20; i++) begin
        if (i % 8 == p) begin
          traffic_keys[p].push_back(keys[i]);
        end
      end
      traffic_keys[p].push_back(random_key(3'(p)));
    end
    traffic_start(3, 1);
    #300;
    command_start(COMMAND_CLEAR, '0, '0);
    read_ok(REG_STATUS, status);
    if (status[4] !== 1'b1 || status[0] !== 1'b1) begin
      fail($sformatf("STATUS during a clear command is %h, expected busy and clear", status));
    end
    ahb_write(REG_CMD, 32'd1, result[0]);
    if (!result[0]) begin
      fail("CMD write during a clear command got OKAY");
    end
    command_finish(COMMAND_CLEAR, '0, '0, RESULT_DONE, result);
    $display("bench: clear command complete at %0t", $time);
    #300;
    traffic_stop();
    drain();
    for (int i = 1; i < 20; i += 2) begin
      lookup_expect(i % 8, keys[i], 2'd0, CODE_UNMAPPED, record);
    end
    insert(keys[1], blocks[1], 1, 1);
    lookup_expect(1, keys[1], 2'd0, CODE_OK, record);

    // The clear emptied every victim cache
    victim_capacity();
  endtask

  // Check the victim misses of a step by the PROBES counter, with every other link idle
  task automatic expect_misses(input logic [31:0] count_before, input int misses, input string what);
    logic [31:0] probes;
    read_ok(REG_PROBES, probes);
    if (probes - count_before !== 32'(misses)) begin
      fail($sformatf("%s: %0d lookups reached the table, expected %0d", what, probes - count_before, misses));
    end
  endtask

  // Look up each key of a list once on one link
  task automatic lookup_all(input int p, input logic [28:0] keys [$]);
    lookup_record record;
    foreach (keys[i]) begin
      lookup(p, keys[i], 2'(random_below(2)), record);
    end
  endtask

  // Victim cache of link 0 from empty: every entry takes a key, then 48 replacements, then fills of freed entries
  task automatic victim_capacity();
    localparam int WAYS = 48;
    logic [28:0] first [$];
    logic [28:0] second [$];
    logic [28:0] late [$];
    logic [28:0] kept [$];
    logic [28:0] key;
    logic [31:0] count_before;
    lookup_record record;
    int dropped [3] = '{5, 40, 33};

    // Map 99 keys of link 0, key 0 among them
    $display("bench: victim cache of link 0, %0d entries", WAYS);
    key = '0;
    while (late.size() < 3) begin
      if (!mappings.exists(key)) begin
        insert_free(key);
        if (!mappings.exists(key)) begin
          key = random_key(3'd0);
          continue;
        end
        if (first.size() < WAYS) begin
          first.push_back(key);
        end
        else if (second.size() < WAYS) begin
          second.push_back(key);
        end
        else begin
          late.push_back(key);
        end
      end
      key = random_key(3'd0);
    end

    // Fill every entry, then hit on each of them
    read_ok(REG_PROBES, count_before);
    lookup_all(0, first);
    expect_misses(count_before, WAYS, "first use of 48 mapped keys");
    read_ok(REG_PROBES, count_before);
    lookup_all(0, first);
    expect_misses(count_before, 0, "48 keys in a 48-entry victim cache");

    // Replace: each new key hits right after its fill, and 48 replacements in turn evict every old key
    $display("bench: victim replacement in round-robin order");
    read_ok(REG_PROBES, count_before);
    foreach (second[i]) begin
      lookup(0, second[i], 2'd0, record);
      lookup(0, second[i], 2'd1, record);
    end
    expect_misses(count_before, WAYS, "48 new keys into a full victim cache, each looked up twice");
    read_ok(REG_PROBES, count_before);
    lookup_all(0, second);
    expect_misses(count_before, 0, "48 keys after 48 replacements");

    // Free three entries by deletes: the next fills take them and evict nothing
    $display("bench: victim fills after invalidations");
    foreach (dropped[i]) begin
      remove(second[dropped[i]]);
    end
    foreach (second[i]) begin
      if (i != dropped[0] && i != dropped[1] && i != dropped[2]) begin
        kept.push_back(second[i]);
      end
    end
    read_ok(REG_PROBES, count_before);
    foreach (late[i]) begin
      lookup(0, late[i], 2'd0, record);
      lookup(0, late[i], 2'd0, record);
    end
    lookup_all(0, kept);
    lookup_all(0, late);
    expect_misses(count_before, 3, "three fills after three invalidations");

    // Free each entry in turn: the key's own refill takes the freed entry and hits after it
    $display("bench: every victim entry freed and refilled");
    foreach (late[i]) begin
      kept.push_back(late[i]);
    end
    foreach (kept[i]) begin
      remove(kept[i]);
      insert_free(kept[i]);
      read_ok(REG_PROBES, count_before);
      lookup(0, kept[i], 2'd0, record);
      lookup(0, kept[i], 2'd1, record);
      expect_misses(count_before, 1, $sformatf("refill of a freed victim entry by key %h", kept[i]));
    end

    filtered_fill_free_entry(kept);
  endtask

  // A fill that a delete's filter drops takes no victim entry. One entry of link 0 is freed, and the deleted key
  // and another key, both at the end of 16-entry chains in the same banks, are looked up back to back just ahead
  // of the delete. Their answers leave the table in consecutive cycles, well after the filters are armed, so the
  // other key's fill comes right behind the dropped one and must take the free entry, evicting no cached key.
  task automatic filtered_fill_free_entry(input logic [28:0] resident [$]);
    localparam int ROUNDS = 2;
    logic [12:0] deleted_bucket;
    logic [12:0] other_bucket;
    logic [28:0] deleted_key;
    logic [28:0] other_key;
    logic [31:0] count_before;
    logic [9:0] deleted_tag;
    logic [2:0] result;
    lookup_record deleted_record;
    lookup_record other_record;
    mapping_t mapping;
    int freed [ROUNDS] = '{20, 9};
    longint gap;
    bit deleted_found;
    int met;

    met = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      // Free one victim entry, another in each round
      $display("bench: round %0d: fills behind a filtered fill, with one victim entry free", round);
      remove(resident[freed[round]]);
      resident.delete(freed[round]);

      // Build two chains whose n-th entries share a bank
      deleted_bucket = free_bucket(1);
      other_bucket = free_bucket(2);
      for (int i = 0; i < CHAIN_LIMIT; i++) begin
        insert_free(colliding_key(deleted_bucket, 3'd0), (CHAIN_LIMIT - 1 - i) % 8);
        insert_free(colliding_key(other_bucket, 3'd0), (CHAIN_LIMIT - 1 - i) % 8);
      end
      deleted_key = chains[deleted_bucket][CHAIN_LIMIT - 1];
      other_key = chains[other_bucket][CHAIN_LIMIT - 1];

      // Look up the deleted key, then the other key, and start the delete behind them
      deleted_tag = 10'(800 + 2 * round);
      send(0, deleted_key, 2'd0, deleted_tag);
      send(0, other_key, 2'd0, deleted_tag + 10'd1);
      mapping = make_mapping(random32() & 14'h3FFF, 0, 0);
      command_start(COMMAND_DELETE, deleted_key, mapping);
      deleted_record = null;
      other_record = null;
      foreach (outstanding[0][i]) begin
        if (outstanding[0][i].tag == deleted_tag) begin
          deleted_record = outstanding[0][i];
        end
        if (outstanding[0][i].tag == deleted_tag + 10'd1) begin
          other_record = outstanding[0][i];
        end
      end
      command_finish(COMMAND_DELETE, deleted_key, mapping, RESULT_DONE, result);
      drain();
      if (deleted_record == null || other_record == null || !deleted_record.done || !other_record.done) begin
        fail($sformatf("round %0d: the two lookups ahead of the delete were not both taken and answered", round));
        continue;
      end

      // Report how the two answers met the delete
      deleted_found = deleted_record.response[26:24] == CODE_OK;
      gap = other_record.accept_cycle + other_record.latency - deleted_record.accept_cycle - deleted_record.latency;
      $display("bench: round %0d: deleted key answered %s, other key %0d cycles after it", round,
               deleted_found ? "with its old block" : "unmapped", gap);
      if (deleted_found && gap == 1) begin
        met++;
      end

      // Every cached key and the other key still hit
      resident.push_back(other_key);
      read_ok(REG_PROBES, count_before);
      lookup_all(0, resident);
      expect_misses(count_before, 0, $sformatf("round %0d: %0d keys after a fill behind a filtered fill", round,
                                               resident.size()));
    end
    if (met == 0) begin
      fail("no round answered the deleted key with its old block and the other key in the next cycle");
    end
  endtask

  // Misses of one key that meet its insert: only a miss with no older miss of that key may fill the victim cache.
  // The first miss walks a 15-entry chain and answers last, so every follower that finds the new head has an
  // older miss in the tracker. The burst is moved until the head write falls just behind the first miss.
  task automatic older_miss_race(input int p);
    localparam int FOLLOWERS = 14;
    logic [12:0] bucket;
    logic [28:0] key;
    logic [31:0] count_before;
    logic [2:0] expected;
    logic [2:0] result;
    lookup_record record;
    mapping_t mapping;
    realtime offset;
    logic [2:0] code;
    bit first_unmapped;
    bit first_last;
    int unmapped;
    int checked;
    int closest;

    $display("bench: misses of one key against its insert on link %0d", p);
    bucket = free_bucket(-1);
    for (int i = 0; i < 15; i++) begin
      insert_free(colliding_key(bucket, 3'(i % 8)));
    end
    key = colliding_key(bucket, 3'(p));
    offset = 30.0;
    checked = 0;
    closest = FOLLOWERS;
    for (int attempt = 0; attempt < 16 && closest > 1; attempt++) begin
      kept_responses[p].delete();
      keep_responses[p] = 1;
      mapping = make_mapping(free_block_in_bank(3'(attempt)), 1, attempt % 8);
      expected = expected_result(COMMAND_INSERT, key, mapping);
      command_start(COMMAND_INSERT, key, mapping);
      #(offset);
      for (int i = 0; i <= FOLLOWERS; i++) begin
        send(p, key, 2'd0, 10'(700 + i));
      end
      command_finish(COMMAND_INSERT, key, mapping, expected, result);
      drain();
      keep_responses[p] = 0;

      // Read the order: the first miss, then the followers that missed the new head
      first_unmapped = 0;
      first_last = 0;
      unmapped = 0;
      foreach (kept_responses[p][i]) begin
        code = kept_responses[p][i][26:24];
        if (kept_responses[p][i][9:0] == 10'd700) begin
          first_unmapped = code == CODE_UNMAPPED;
          first_last = i == kept_responses[p].size() - 1;
        end
        else if (code == CODE_UNMAPPED) begin
          unmapped++;
        end
      end
      $display("bench: burst at +%0.1f ns: first miss %s%s, %0d of %0d followers unmapped", offset,
               first_unmapped ? "unmapped" : "found", first_last ? " and last" : "", unmapped, FOLLOWERS);

      // No miss of the burst filled, so the next lookup misses and the one after it hits
      if (first_unmapped && first_last && unmapped < FOLLOWERS) begin
        read_ok(REG_PROBES, count_before);
        lookup(p, key, 2'd0, record);
        lookup(p, key, 2'd1, record);
        expect_misses(count_before, 1, "lookups after a burst whose found misses all had an older miss");
        checked++;
        closest = unmapped < closest ? unmapped : closest;
      end

      // Move the burst toward the head write
      if (!first_unmapped) begin
        offset -= 4.0;
      end
      else if (unmapped == FOLLOWERS) begin
        offset += 6.0;
      end
      else begin
        offset += unmapped;
      end
      remove(key);
    end
    if (checked == 0) begin
      fail("no burst met the insert between its first miss and its followers");
    end
  endtask

  // Chain helpers: the head is the last key inserted
  logic [28:0] built [$];

  task automatic build_chain(input logic [12:0] bucket, input int length, input int owner, input int bank);
    logic [28:0] key;
    built.delete();
    for (int i = 0; i < length; i++) begin
      key = colliding_key(bucket, owner < 0 ? 3'(i) : 3'(owner));
      insert_free(key, bank);
      built.push_front(key);
    end
  endtask

  function automatic logic [12:0] free_bucket(int bank);
    logic [12:0] bucket;
    do begin
      bucket = 13'(random32());
      if (bank >= 0) begin
        bucket[2:0] = 3'(bank);
      end
    end while (chains[bucket].size() > 0 || next_tag[bucket] != 0);
    return bucket;
  endfunction

  // Send words on one link and wait for every answer
  task automatic send(input int p, input logic [28:0] key, input logic [1:0] opcode, input logic [9:0] tag);
    request_queue[p].push_back(request_word(key, opcode, tag));
  endtask

  // Sustained workload: one request per two cycles on every link, 75% victim hits, mean chain position 1.5
  task automatic test_workload();
    localparam int POOL = 64;
    localparam int REQUESTS = 3200;
    localparam int WINDOW = 5000;
    logic [28:0] pool [8][POOL];
    logic [12:0] bucket;
    logic [28:0] key;
    logic [31:0] probes;
    logic [31:0] unmapped;
    logic [31:0] hoplimit;
    int misses;
    int total;
    int position_sum;
    longint window_start;
    int figure;
    int requests;
    int backlog;
    int accepted;
    watchdog_ns = 60000.0;

    // Build two-entry chains of one owner: the head and the entry behind it
    $display("bench: building %0d two-entry chains", 8 * POOL / 2);
    position_sum = 0;
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < POOL / 2; c++) begin
        bucket = free_bucket(-1);
        pool[p][2 * c + 1] = colliding_key(bucket, 3'(p));
        pool[p][2 * c] = colliding_key(bucket, 3'(p));
        insert_free(pool[p][2 * c + 1]);
        insert_free(pool[p][2 * c]);
        position_sum += chain_position(pool[p][2 * c]) + chain_position(pool[p][2 * c + 1]);
      end
    end
    $display("bench: mean chain position of the miss keys %0d/%0d", position_sum, 8 * POOL);

    // Every fourth request takes the next pool key, which has left the victim cache since its last use;
    // the others repeat one of the last ten pool keys, which are still cached
    for (int p = 0; p < 8; p++) begin
      misses = 0;
      for (int r = 0; r < REQUESTS; r++) begin
        if (r % 4 == 0 || misses < 14) begin
          key = pool[p][misses % POOL];
          misses++;
        end
        else begin
          key = pool[p][(misses - 5 - int'(random_below(9))) % POOL];
        end
        request_queue[p].push_back(request_word(key, 2'(random_below(2)), 10'(r)));
      end
    end

    // Offer at one request per two mclk cycles on every link
    $display("bench: offering %0d requests on each link", REQUESTS);
    read_ok(REG_PROBES, probes);
    total = probes;
    for (int p = 0; p < 8; p++) begin
      tokens[p] = 0;
      paced[p] = 1;
    end

    // Open the window once every link has had 64 responses and no link has a backlog of offers
    do begin
      @(posedge mclk);
      figure = delivered_count[0];
      backlog = 0;
      for (int p = 0; p < 8; p++) begin
        figure = delivered_count[p] < figure ? delivered_count[p] : figure;
        backlog = tokens[p] > backlog ? tokens[p] : backlog;
      end
    end while (figure < 64 || backlog > 1);
    accepted = accepted_total();
    window_start = mclk_cycle;
    window_count = 0;
    window_active = 1;
    repeat (WINDOW) @(posedge mclk);
    window_active = 0;
    accepted = accepted_total() - accepted;
    backlog = 0;
    for (int p = 0; p < 8; p++) begin
      backlog += tokens[p];
    end
    $display("bench: %0d requests accepted in the window, %0d offers waiting at its end", accepted, backlog);
    figure = window_count * 1000 / WINDOW;
    $display("bench: %0d responses in a window of %0d mclk cycles from cycle %0d", window_count, WINDOW, window_start);
    $display("FIGURE sustained_requests_per_kcycle %0d", figure);
    if (figure < 3980) begin
      fail($sformatf("sustained rate %0d requests per 1,000 cycles, below 3,980", figure));
    end
    drain(20000);
    for (int p = 0; p < 8; p++) begin
      paced[p] = 0;
    end

    // Check the share of lookups that reached the table
    read_ok(REG_PROBES, probes);
    requests = 8 * REQUESTS;
    $display("bench: %0d of %0d requests missed the victim caches", probes - total, requests);
    if ((probes - total) * 100 > requests * 30 || (probes - total) * 100 < requests * 24) begin
      fail($sformatf("victim miss share %0d of %0d, expected about 25%%", probes - total, requests));
    end

    // Every victim entry of every link
    victim_sweep(pool, misses);
  endtask

  // Walk each link's pool once more in the workload's order, every key twice. The pool holds more keys
  // than the victim cache, so each first lookup misses and fills the entry at the replacement pointer,
  // and a full round of fills rewrites every entry. Each second lookup must then hit.
  task automatic victim_sweep(input logic [28:0] pool [8][64], input int next);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    int fills;
    int lost;
    fills = 0;
    lost = 0;
    $display("bench: every victim entry of every link, from pool key %0d", next % 64);
    read_ok(REG_PROBES, first);
    for (int i = 0; i < 64; i++) begin
      for (int p = 0; p < 8; p++) begin
        send(p, pool[p][(next + i) % 64], 2'd0, 10'(i));
      end
      drain();
      read_ok(REG_PROBES, second);
      for (int p = 0; p < 8; p++) begin
        send(p, pool[p][(next + i) % 64], 2'd1, 10'(64 + i));
      end
      drain();
      read_ok(REG_PROBES, third);
      fills += second - first;
      lost += third - second;
      first = third;
    end
    $display("bench: %0d fills on 8 links, %0d keys missed right after their own fill", fills, lost);
    if (fills < 8 * 48) begin
      fail($sformatf("the victim sweep made only %0d fills on 8 links, too few to reach every entry", fills));
    end
    if (lost > 0) begin
      fail($sformatf("%0d keys missed right after their own fill: a victim entry does not hold its key", lost));
    end
  endtask

  // Chain full and the hop limit
  task automatic test_chain_limits();
    logic [12:0] bucket;
    logic [28:0] keys [$];
    logic [28:0] mixed [$];
    logic [28:0] absent [8];
    logic [31:0] probes;
    logic [31:0] unmapped;
    logic [31:0] hoplimit;
    lookup_record record;
    watchdog_ns = 40000.0;

    // Fill one bucket of one owner to 16 entries
    $display("bench: sixteen entries in one bucket");
    bucket = free_bucket(-1);
    for (int i = 0; i < 20; i++) begin
      keys.push_back(colliding_key(bucket, 3'd2));
    end
    for (int i = 0; i < 16; i++) begin
      insert_free(keys[i]);
    end
    if (chains[bucket].size() != 16) begin
      fail("bench model: chain is not 16 entries long");
    end

    // Refuse a 17th entry, also when its block is in use; a duplicate comes first
    $display("bench: chain full");
    insert(keys[16], free_block_in_bank(3'd5));
    insert(keys[16], mappings[keys[3]].block);
    insert(keys[0], free_block_in_bank(3'd1));
    insert(keys[15], mappings[keys[4]].block);
    if (model_insert_result(keys[16], 0) != RESULT_CHAIN_FULL) begin
      fail("bench model: the 17th insert is not chain full");
    end

    // Look up every position, the deepest last, and two keys that are not there
    $display("bench: lookups along the full chain");
    for (int i = 15; i >= 0; i--) begin
      lookup_expect(2, keys[i], 2'd0, CODE_OK, record);
    end
    lookup_expect(2, keys[16], 2'd0, CODE_UNMAPPED, record);
    lookup_expect(2, keys[17], 2'd1, CODE_UNMAPPED, record);
    read_counters(probes, unmapped, hoplimit);
    if (probes !== 18 || unmapped !== 2 || hoplimit !== 0) begin
      fail($sformatf("counters PROBES %0d UNMAPPED %0d HOPLIMIT %0d, expected 18, 2, 0", probes, unmapped, hoplimit));
    end

    // Delete head, middle and tail, refill to 16, then refuse again
    $display("bench: delete and refill");
    remove(keys[15]);
    remove(keys[8]);
    remove(keys[0]);
    insert_free(keys[16]);
    insert_free(keys[17]);
    insert_free(keys[18]);
    insert_free(keys[19]);
    insert_free(keys[0]);
    for (int i = 0; i < 20; i++) begin
      lookup(2, keys[i], 2'd0, record);
    end

    // Sixteen entries of eight owners in one bucket, looked up from every link at once
    $display("bench: one bucket shared by eight links");
    bucket = free_bucket(-1);
    for (int i = 0; i < 16; i++) begin
      mixed.push_back(colliding_key(bucket, 3'(i % 8)));
      insert_free(mixed[i]);
    end
    for (int p = 0; p < 8; p++) begin
      absent[p] = colliding_key(bucket, 3'(p));
      insert_free(absent[p]);
    end
    for (int p = 0; p < 8; p++) begin
      send(p, mixed[p], 2'd0, 10'd1);
      send(p, mixed[p + 8], 2'd1, 10'd1);
      send(p, absent[p], 2'd0, 10'd2);
      send(p, mixed[p], 2'd0, 10'd1);
    end
    drain();
    read_counters(probes, unmapped, hoplimit);
    if (hoplimit !== 0) begin
      fail($sformatf("HOPLIMIT counter %0d on a table built by inserts", hoplimit));
    end

    older_miss_race(5);
  endtask

  // Latency of victim hits, chain heads and each further hop
  task automatic test_latency();
    logic [12:0] bucket;
    logic [28:0] keys [$];
    lookup_record record;
    longint miss [17];
    int ports [4] = '{0, 2, 4, 6};
    int p;
    watchdog_ns = 40000.0;

    // Misses at one per cycle on a link whose pclk is no faster than mclk
    lookup_rate(0);

    // The first miss of every link after reset, then the same key deleted, mapped again and missed again
    first_misses();

    for (int index = 0; index < 4; index++) begin
      p = ports[index];
      $display("bench: latency on link %0d", p);
      bucket = free_bucket(-1);
      keys.delete();
      for (int i = 0; i < 17; i++) begin
        keys.push_back(colliding_key(bucket, 3'(p)));
      end
      for (int i = 15; i >= 0; i--) begin
        insert_free(keys[i]);
      end

      // Empty bucket and bad opcode
      lookup(p, colliding_key(free_bucket(-1), 3'(p)), 2'd0, record);
      if (record.latency > 23) begin
        fail($sformatf("link %0d: empty bucket answered after %0d cycles, limit 23", p, record.latency));
      end
      lookup(p, keys[0], 2'd2, record);
      if (record.latency > 16) begin
        fail($sformatf("link %0d: bad opcode answered after %0d cycles, limit 16", p, record.latency));
      end

      // Each position of the chain: a miss, then a victim hit
      for (int n = 1; n <= 16; n++) begin
        if (index > 0 && n != 1 && n != 2 && n != 16) begin
          continue;
        end
        lookup(p, keys[n - 1], 2'd0, record);
        miss[n] = record.latency;
        if (record.latency > 23 + 2 * (n - 1)) begin
          fail($sformatf("link %0d: entry %0d of its chain answered after %0d cycles, limit %0d", p, n,
                         record.latency, 23 + 2 * (n - 1)));
        end
        lookup(p, keys[n - 1], 2'd1, record);
        if (record.latency > 16) begin
          fail($sformatf("link %0d: victim hit answered after %0d cycles, limit 16", p, record.latency));
        end
      end
      lookup(p, keys[16], 2'd0, record);
      if (record.latency > 53) begin
        fail($sformatf("link %0d: miss past a 16-entry chain answered after %0d cycles, limit 53", p, record.latency));
      end
      $display("bench: link %0d latency head %0d, second %0d, sixteenth %0d, end of chain %0d pclk cycles", p,
               miss[1], miss[2], miss[16], record.latency);
      $display("bench: link %0d hop cost %0d.%02d cycles", p, (miss[16] - miss[1]) / 15,
               ((miss[16] - miss[1]) * 100 / 15) % 100);
    end

    // Misses back to back on every link
    for (int q = 0; q < 8; q++) begin
      miss_burst(q);
    end

    // Reads and writes of read-only mappings in every tracker entry of every link
    read_only_entries();
  endtask

  // With rsp_ready low, eight unmapped misses fill each egress FIFO, and the next misses stay in the tracker until
  // it is full, whatever entries it hands out. Every miss of a round is one opcode on a fresh read-only mapping, so
  // each entry of each link answers that opcode at least once. Each of those answers is found and fills the victim
  // cache, so the round's keys then hit. Two misses more than the tracker holds cover an egress path that keeps up to
  // two words beyond its FIFO.
  task automatic read_only_entries();
    localparam int FILLERS = 8;
    localparam int MISSES = 18;
    logic [28:0] filler [8];
    logic [28:0] keys [2][8][MISSES];
    logic [28:0] key;
    logic [31:0] count_before;
    logic [31:0] unmapped_before;
    logic [31:0] probes;
    logic [31:0] last;
    logic [31:0] unmapped;
    logic [31:0] hoplimit;
    logic [31:0] data;
    logic [21:0] expected;
    mapping_t mapping;
    int block;
    int index;
    int delivered [8];
    int wrong;
    int polls;
    string kind;
    string answer;

    // Map fresh read-only keys with nonzero attributes, and pick an unmapped key for each link
    $display("bench: %0d read-only mappings for each link", 2 * MISSES);
    for (int p = 0; p < 8; p++) begin
      filler[p] = colliding_key(free_bucket(-1), 3'(p));
      for (int opcode = 0; opcode < 2; opcode++) begin
        for (int i = 0; i < MISSES; i++) begin
          do begin
            key = random_key(3'(p));
          end while (mappings.exists(key) || key == filler[p]);
          do begin
            block = random32() & 14'h3FFF;
          end while (block_used[block]);
          insert(key, block, 0, 1 + random_below(7));
          keys[opcode][p][i] = key;
        end
      end
    end

    for (int opcode = 0; opcode < 2; opcode++) begin
      kind = opcode == 0 ? "read" : "write";
      answer = opcode == 0 ? "OK with block and attributes" : "NO_WRITE";
      $display("bench: %ss of read-only mappings in every tracker entry of every link", kind);
      read_counters(count_before, unmapped_before, hoplimit);

      // Fill each egress FIFO with unmapped answers, and wait until the table has answered them all
      for (int p = 0; p < 8; p++) begin
        hold_ready[p] = 0;
        delivered[p] = delivered_count[p];
        kept_responses[p].delete();
        keep_responses[p] = 1;
        for (int i = 0; i < FILLERS; i++) begin
          send(p, filler[p], 2'd0, 10'(300 + i));
        end
      end
      polls = 0;
      do begin
        #20;
        read_ok(REG_UNMAPPED, unmapped);
        polls++;
      end while (unmapped - unmapped_before < 8 * FILLERS && polls < 100);
      #30;

      // Send the misses and wait until no link sends another lookup, so that every tracker is full
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < MISSES; i++) begin
          send(p, keys[opcode][p][i], 2'(opcode), 10'(400 + i));
        end
      end
      polls = 0;
      probes = count_before;
      do begin
        last = probes;
        #20;
        read_ok(REG_PROBES, probes);
        polls++;
      end while ((probes != last || probes - count_before < 8 * (FILLERS + 16)) && polls < 100);
      $display("bench: %0d lookups reached the table with every rsp_ready low", probes - count_before);
      if (probes - count_before < 8 * (FILLERS + 16)) begin
        fail($sformatf("%0d lookups reached the table with every rsp_ready low, %0d fill the trackers",
                       probes - count_before, 8 * (FILLERS + 16)));
      end
      for (int p = 0; p < 8; p++) begin
        if (delivered_count[p] != delivered[p]) begin
          fail($sformatf("link %0d delivered %0d responses with rsp_ready low", p, delivered_count[p] - delivered[p]));
        end
        hold_ready[p] = 1;
      end
      drain();
      expect_misses(count_before, 8 * (FILLERS + MISSES), "unmapped fillers and fresh read-only keys");

      // Read OK with the block and attributes, write NO_WRITE with both fields 0
      wrong = 0;
      for (int p = 0; p < 8; p++) begin
        keep_responses[p] = 0;
        foreach (kept_responses[p][r]) begin
          data = kept_responses[p][r];
          if (data[9:0] < 10'd400) begin
            continue;
          end
          index = int'(data[9:0]) - 400;
          mapping = mappings[keys[opcode][p][index]];
          expected = opcode == 0 ? encode_response(CODE_OK, mapping.block, mapping.attributes)
                                 : encode_response(CODE_NO_WRITE, '0, '0);
          if (data[31:10] !== expected) begin
            wrong++;
            fail($sformatf("link %0d %s of read-only key %h: code %0d block %0d attr %0d, expected %0d %0d %0d", p,
                           kind, keys[opcode][p][index], data[26:24], data[23:10], data[31:29], expected[16:14],
                           expected[13:0], expected[21:19]));
          end
        end
        if (kept_responses[p].size() != FILLERS + MISSES) begin
          fail($sformatf("link %0d delivered %0d responses, expected %0d", p, kept_responses[p].size(),
                         FILLERS + MISSES));
        end
      end
      $display("bench: %0d of %0d %ss answered %s", 8 * MISSES - wrong, 8 * MISSES, kind, answer);

      // Repeat the round: each found answer filled the victim cache from its tracker entry, so every key hits
      $display("bench: the same %ss again, each a victim hit", kind);
      read_ok(REG_PROBES, count_before);
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < MISSES; i++) begin
          send(p, keys[opcode][p][i], 2'(opcode), 10'(500 + i));
        end
      end
      drain();
      expect_misses(count_before, 0, $sformatf("%ss of read-only keys filled from every tracker entry", kind));
    end
  endtask

  // A miss leaves nothing behind in the tracker once it is answered: after a delete and a new insert of its
  // key, the key's next miss has no older miss, so it fills and the lookup after it hits.
  task automatic first_misses();
    logic [28:0] keys [8];
    logic [31:0] count_before;
    $display("bench: first misses after reset, refilled after a delete and an insert");
    for (int p = 0; p < 8; p++) begin
      keys[p] = random_key(3'(p));
      insert_free(keys[p]);
      send(p, keys[p], 2'd0, 10'(900 + p));
    end
    drain();
    for (int p = 0; p < 8; p++) begin
      remove(keys[p]);
      insert_free(keys[p]);
    end
    for (int p = 0; p < 8; p++) begin
      send(p, keys[p], 2'd0, 10'(910 + p));
    end
    drain();
    read_ok(REG_PROBES, count_before);
    for (int p = 0; p < 8; p++) begin
      send(p, keys[p], 2'd1, 10'(920 + p));
    end
    drain();
    expect_misses(count_before, 0, "lookups right after the fill of a key mapped again");
  endtask

  // A thousand misses on one link, offered in every pclk cycle, each to an empty bucket, with the anchor banks
  // in turn. The link takes every request as offered, and PROBES rises by one each mclk cycle.
  task automatic lookup_rate(input int p);
    localparam int LOOKUPS = 1000;
    // Allow five cycles in the ingress FIFO and five from its read to the router, as the latency table gives,
    // and two PROBES reads of four cycles, since a read returns a count from within its transfer.
    localparam int START = 5 + 5 + 2 * 4;
    logic [31:0] probes_before;
    logic [31:0] unmapped_before;
    logic [31:0] probes;
    logic [31:0] unmapped;
    logic [31:0] hoplimit;
    realtime first;
    real cycles;
    real limit;
    int accepted;
    int taken;
    int edges;
    int stalls;

    // Queue the misses
    $display("bench: %0d misses offered in every cycle on link %0d", LOOKUPS, p);
    read_counters(probes_before, unmapped_before, hoplimit);
    accepted = accepted_count[p];
    for (int i = 0; i < LOOKUPS; i++) begin
      send(p, colliding_key(free_bucket(i % 8), 3'(p)), 2'd0, 10'(i));
    end

    // Wait for the first transfer
    do begin
      @(posedge pclk[p]);
      #0.01;
    end while (accepted_count[p] == accepted);
    first = $realtime - 0.01;

    // Count refused cycles and poll PROBES until every miss has reached the table
    edges = 0;
    stalls = 0;
    fork
      begin
        while (accepted_count[p] - accepted < LOOKUPS && edges < 4 * LOOKUPS) begin
          taken = accepted_count[p];
          @(posedge pclk[p]);
          #0.01;
          edges++;
          if (accepted_count[p] == taken) begin
            stalls++;
          end
        end
      end
      begin
        do begin
          read_ok(REG_PROBES, probes);
        end while (probes - probes_before < LOOKUPS && $realtime - first < 4.0 * LOOKUPS * mclk_period);
        cycles = ($realtime - first) / mclk_period;
      end
    join

    // Check the rate against one lookup per pclk cycle, the slower clock
    limit = (LOOKUPS - 1) * pclk_period[p % 2] + START;
    $display("bench: link %0d: %0d misses reached the table in %0.1f mclk cycles from the first transfer, limit %0.1f",
             p, probes - probes_before, cycles, limit);
    $display("bench: link %0d: hostp_req_ready was 0 in %0d of %0d cycles", p, stalls, edges + 1);
    if (probes - probes_before < LOOKUPS || cycles > limit) begin
      fail($sformatf("link %0d: %0d misses took %0.1f mclk cycles to reach the table, limit %0.1f at one per cycle",
                     p, LOOKUPS, cycles, limit));
    end
    if (stalls > 0 || accepted_count[p] - accepted < LOOKUPS) begin
      fail($sformatf("link %0d: hostp_req_ready was 0 in %0d of %0d cycles with a request waiting", p, stalls,
                     edges + 1));
    end

    // Every miss reached the table once and was answered unmapped
    drain();
    read_counters(probes, unmapped, hoplimit);
    if (probes - probes_before !== LOOKUPS || unmapped - unmapped_before !== LOOKUPS) begin
      fail($sformatf("link %0d: PROBES rose by %0d and UNMAPPED by %0d for %0d misses", p, probes - probes_before,
                     unmapped - unmapped_before, LOOKUPS));
    end
  endtask

  // Sixteen misses back to back on one link, each to an empty bucket, two to each anchor bank.
  // The link looks up one request per cycle and its tracker holds all sixteen, so the answers follow the first
  // at one a cycle, and the burst is answered within one empty-bucket latency and one cycle for each further
  // request. One more cycle is allowed between the first and the last answer, since pclk and mclk slip past
  // each other in the FIFO crossings.
  task automatic miss_burst(input int p);
    localparam int BURST = 16;
    localparam int LIMIT = 23 + BURST - 1;
    localparam int SPREAD = BURST;
    int accepted;
    int delivered;
    int cycles;
    int first_answer;
    $display("bench: %0d misses back to back on link %0d", BURST, p);
    accepted = accepted_count[p];
    delivered = delivered_count[p];
    for (int i = 0; i < BURST; i++) begin
      send(p, colliding_key(free_bucket(i % 8), 3'(p)), 2'd0, 10'(800 + i));
    end
    do begin
      @(posedge pclk[p]);
      #0.01;
    end while (accepted_count[p] == accepted);

    // Count pclk cycles to the first and the last answer
    cycles = 0;
    first_answer = -1;
    while (delivered_count[p] - delivered < BURST && cycles < 20 * LIMIT) begin
      @(posedge pclk[p]);
      #0.01;
      cycles++;
      if (first_answer < 0 && delivered_count[p] != delivered) begin
        first_answer = cycles;
      end
    end
    $display("bench: link %0d answered %0d misses in %0d pclk cycles from the first acceptance, %0d from the first",
             p, delivered_count[p] - delivered, cycles, cycles - first_answer);
    if (cycles > LIMIT) begin
      fail($sformatf("link %0d took %0d cycles for a burst of %0d misses, limit %0d", p, cycles, BURST, LIMIT));
    end
    if (first_answer < 0 || cycles - first_answer > SPREAD) begin
      fail($sformatf("link %0d answered a burst of %0d misses over %0d cycles from its first answer, limit %0d",
                     p, BURST, cycles - first_answer, SPREAD));
    end
    drain();
  endtask

  // Every link on one bank, results losing the crossbar, engine walks on a loaded bank, host backpressure
  logic [28:0] census_keys [4][$];

  task automatic census(output realtime elapsed);
    realtime start;
    start = $realtime;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 24; r++) begin
        send(2 * i, census_keys[i][r % census_keys[i].size()], 2'd0, 10'(r));
      end
    end
    drain();
    elapsed = $realtime - start;
  endtask

  task automatic test_one_bank();
    logic [28:0] held_key [8];
    int blocked_accepted [8];
    int blocked_delivered [8];
    logic [12:0] bucket;
    logic [12:0] buckets [$];
    logic [28:0] key;
    logic [28:0] storm [$];
    realtime before_storm;
    realtime after_storm;
    lookup_record record;
    int accepted;
    int delivered;
    int stable;
    int last;
    watchdog_ns = 60000.0;

    // Census chains: twelve entries each, spread over the inverted banks
    for (int i = 0; i < 4; i++) begin
      bucket = free_bucket(i);
      for (int e = 0; e < 12; e++) begin
        insert_free(colliding_key(bucket, 3'(e % 8)), (2 * i + e) % 8);
      end
      for (int r = 0; r < 6; r++) begin
        census_keys[i].push_back(colliding_key(bucket, 3'(2 * i)));
      end
    end
    census(before_storm);
    $display("bench: credit census %0.1f ns", before_storm);

    // Every link on anchor bank 0 and inverted bank 0
    $display("bench: every link on one bank");
    for (int b = 0; b < 4; b++) begin
      bucket = free_bucket(0);
      for (int p = 0; p < 8; p++) begin
        key = colliding_key(bucket, 3'(p));
        insert_free(key, 0);
        traffic_keys[p].push_back(key);
        traffic_keys[p].push_back(colliding_key(bucket, 3'(p)));
      end
    end
    traffic_start(0, 0);
    #1500;
    traffic_stop();
    drain();

    // Crossbar storm: heads in banks 0 to 6, every later entry in bank 7, so results lose twice in a row
    $display("bench: crossbar storm into one bank");
    for (int p = 0; p < 8; p++) begin
      traffic_keys[p].delete();
    end
    for (int c = 0; c < 7; c++) begin
      bucket = free_bucket(c);
      buckets.push_back(bucket);
      for (int e = 0; e < 5; e++) begin
        insert_free(colliding_key(bucket, 3'(e)), 7);
      end
      insert_free(colliding_key(bucket, 3'(c)), c);
      for (int p = 0; p < 8; p++) begin
        traffic_keys[p].push_back(colliding_key(bucket, 3'(p)));
      end
    end
    traffic_start(0, 0);
    #300;

    // Engine walks through the loaded bank
    for (int i = 0; i < 8; i++) begin
      key = colliding_key(buckets[i % 7], 3'(i));
      insert_free(key, 7);
      storm.push_back(key);
    end
    for (int i = 0; i < 8; i += 2) begin
      remove(storm[i]);
    end
    #1000;
    traffic_stop();
    drain();
    census(after_storm);
    $display("bench: credit census after the storm %0.1f ns", after_storm);
    if (after_storm > before_storm * 1.05 + 10.0) begin
      fail($sformatf("deep lookups took %0.1f ns after the storm against %0.1f ns before: probe credits lost",
                     after_storm, before_storm));
    end

    // Backpressure: link 5 stops taking responses and then requests, and delays no other link
    $display("bench: link 5 holds rsp_ready low");
    accepted = accepted_count[5];
    delivered = delivered_count[5];
    hold_ready[5] = 0;
    for (int r = 0; r < 64; r++) begin
      send(5, traffic_keys[5][r % traffic_keys[5].size()], 2'd0, 10'(r));
    end
    for (int p = 0; p < 8; p++) begin
      traffic_on[p] = p != 5;
      traffic_idle[p] = 2;
    end
    key = colliding_key(free_bucket(-1), 3'd1);
    insert_free(key);
    remove(key);
    stable = 0;
    for (int i = 0; i < 40 && stable < 4; i++) begin
      last = accepted_count[5];
      #100;
      stable = accepted_count[5] == last ? stable + 1 : 0;
    end
    if (stable < 4 || accepted_count[5] - accepted >= 64 || delivered_count[5] != delivered) begin
      fail($sformatf("link 5 with rsp_ready low: %0d requests taken, still taking: %0d, %0d responses delivered",
                     accepted_count[5] - accepted, stable < 4, delivered_count[5] - delivered));
    end
    accepted = accepted_count[5] - accepted;
    traffic_stop();
    for (int i = 0; i < 100; i++) begin
      last = 0;
      for (int p = 0; p < 8; p++) begin
        last += p == 5 ? 0 : outstanding[p].size() + request_queue[p].size();
      end
      if (last > 0) begin
        #50;
      end
    end
    key = colliding_key(free_bucket(-1), 3'd1);
    insert_free(key);
    lookup(1, key, 2'd0, record, 3000);
    if (record.latency > 23) begin
      fail($sformatf("link 1 head miss took %0d cycles while link 5 was blocked, limit 23", record.latency));
    end
    $display("bench: link 5 took %0d requests while blocked", accepted);
    hold_ready[5] = 1;
    drain();

    // Every link holds rsp_ready low at once, with victim hits that answer at one per cycle
    $display("bench: every link holds rsp_ready low");
    for (int p = 0; p < 8; p++) begin
      held_key[p] = random_key(3'(p));
      insert_free(held_key[p]);
      lookup(p, held_key[p], 2'd0, record);
    end
    for (int p = 0; p < 8; p++) begin
      blocked_accepted[p] = accepted_count[p];
      blocked_delivered[p] = delivered_count[p];
      hold_ready[p] = 0;
      for (int r = 0; r < 40; r++) begin
        send(p, held_key[p], 2'(r % 2), 10'(r));
      end
    end
    #600;
    for (int p = 0; p < 8; p++) begin
      $display("bench: link %0d took %0d of 40 requests with rsp_ready low", p,
               accepted_count[p] - blocked_accepted[p]);
      if (accepted_count[p] - blocked_accepted[p] >= 40 || delivered_count[p] != blocked_delivered[p]) begin
        fail($sformatf("link %0d with rsp_ready low took %0d of 40 requests and delivered %0d responses", p,
                       accepted_count[p] - blocked_accepted[p], delivered_count[p] - blocked_delivered[p]));
      end
      hold_ready[p] = 1;
    end

    // Every request is then answered once, in the order its link allows
    drain();

    // A result from bank 7 meets bank 0's own hops at bank 0's crossbar queue
    hop_turns();
  endtask

  // Link 1 keeps three lookups walking a chain that lies wholly in inverted bank 0, so bank 0's results hop
  // back into bank 0 in almost every cycle. Link 2 misses past a chain of 16 entries that alternates between
  // banks 7 and 0. Round-robin gives bank 7 the next turn after each bank 0 grant, so each of its eight hops
  // into bank 0 waits one grant and at most three reads in the queue.
  bit background_on = 0;

  task automatic hop_turns();
    localparam int LIMIT = 23 + 2 * 15 + 8 * (1 + 3);
    logic [12:0] bucket;
    logic [28:0] background;
    logic [28:0] far;
    lookup_record record;
    longint worst;
    $display("bench: bank 7 results hop into bank 0 among bank 0's own hops");
    bucket = free_bucket(-1);
    for (int e = 0; e < 16; e++) begin
      insert_free(colliding_key(bucket, 3'(e % 8)), 0);
    end
    background = colliding_key(bucket, 3'd1);
    bucket = free_bucket(-1);
    for (int e = 0; e < 16; e++) begin
      insert_free(colliding_key(bucket, 3'd2), e % 2 == 0 ? 0 : 7);
    end
    far = colliding_key(bucket, 3'd2);
    background_on = 1;
    fork
      begin
        int tag;
        tag = 0;
        while (background_on) begin
          if (outstanding[1].size() + request_queue[1].size() + int'(offering[1]) < 3) begin
            send(1, background, 2'd0, 10'(tag));
            tag++;
          end
          @(posedge pclk[1]);
        end
      end
    join_none
    #200;
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      lookup(2, far, 2'd0, record);
      if (record != null) begin
        $display("bench: miss past the alternating chain answered after %0d cycles", record.latency);
        worst = record.latency > worst ? record.latency : worst;
      end
    end
    background_on = 0;
    drain();
    if (worst > LIMIT) begin
      fail($sformatf("a lookup with eight hops into a busy bank took %0d cycles, limit %0d", worst, LIMIT));
    end
  endtask

  // mrst_n alone in mid-traffic
  task automatic test_reset_mclk();
    logic [28:0] keys [$];
    logic [28:0] key;
    logic [31:0] status;
    logic [31:0] data;
    logic [12:0] bucket;
    lookup_record record;
    longint released;
    bit error;
    watchdog_ns = 60000.0;

    // Mapped and unmapped keys on every link, an odd number of commands
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4; i++) begin
        key = random_key(3'(p));
        insert_free(key);
        keys.push_back(key);
        traffic_keys[p].push_back(key);
      end
      traffic_keys[p].push_back(random_key(3'(p)));
    end
    insert_free(random_key(3'd0));

    // Link 2 has FIFO pointers away from zero and empty FIFOs, link 3 holds responses in its egress FIFO
    for (int r = 0; r < 5; r++) begin
      send(2, keys[8 + r % 4], 2'd0, 10'(r));
    end
    traffic_start(1, 1);
    traffic_on[2] = 0;
    random_ready[3] = 0;
    hold_ready[3] = 0;
    #400;

    // Pulse mrst_n between clock edges
    $display("bench: mrst_n in mid-traffic");
    #0.37;
    mrst_n = 0;
    clearing = 1;
    model_clear();
    #20;
    read_ok(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[4] !== 1'b1) begin
      fail($sformatf("STATUS during mrst_n is %h, expected busy and clear", status));
    end
    ahb_write(REG_CMD, 32'd1, error);
    if (!error) begin
      fail("CMD write during mrst_n got OKAY");
    end
    expect_register(REG_PROBES, 0, "PROBES during mrst_n");
    #10.61;
    mrst_n = 1;
    released = mclk_cycle;

    // Write the operands during the clear, so that the CMD write can be the next transfer
    key = random_key(3'd4);
    write_ok(REG_KEY, {3'd0, key});
    write_ok(REG_ENTRY, entry_word(make_mapping(4321, 1, 3)));
    #100;
    hold_ready[3] = 1;
    wait_idle(status);
    if (mclk_cycle - released > 2100 + 16) begin
      fail($sformatf("table clear after mrst_n took %0d cycles, limit 2,100", mclk_cycle - released));
    end
    if (status !== 0) begin
      fail($sformatf("STATUS after the clear is %h; no command was pending, so the result must be 0", status));
    end
    command_begin(COMMAND_INSERT, key, make_mapping(4321, 1, 3));
    ahb_ops.delete();
    ahb_add(1, REG_CMD, 32'd1);
    ahb_run();
    if (ahb_ops[0].error) begin
      fail("CMD write in the transfer after the clear got ERROR");
    end
    wait_idle(status);
    if (status[3:1] !== RESULT_DONE) begin
      fail($sformatf("insert after mrst_n gave result %0d", status[3:1]));
    end
    command_end(status[3:1]);
    #200;
    traffic_stop();
    drain();

    // No earlier command was repeated: the old keys stay unmapped, the new one maps once
    $display("bench: commands after mrst_n");
    for (int i = 0; i < 32; i += 5) begin
      lookup_expect(i / 4, keys[i], 2'd0, CODE_UNMAPPED, record);
    end
    lookup_expect(4, key, 2'd0, CODE_OK, record);
    insert(key, 4322);

    // mrst_n while an insert walks a long chain: result aborted
    $display("bench: mrst_n cuts a command off");
    bucket = free_bucket(-1);
    build_chain(bucket, 12, 5, -1);
    key = colliding_key(bucket, 3'd5);
    command_start(COMMAND_INSERT, key, make_mapping(free_block_in_bank(3'd2), 1, 0));
    #4.37;
    mrst_n = 0;
    clearing = 1;
    model_clear();
    command_open = 0;
    #12;
    mrst_n = 1;
    wait_idle(status);
    if (status[3:1] !== RESULT_ABORTED) begin
      fail($sformatf("command cut off by mrst_n ended with result %0d, expected 5", status[3:1]));
    end
    lookup_expect(5, key, 2'd0, CODE_UNMAPPED, record);

    // A CMD write while mrst_n is being seen: either refused, or taken and aborted
    $display("bench: CMD write as mrst_n is asserted");
    key = random_key(3'd6);
    write_ok(REG_KEY, {3'd0, key});
    fork
      begin
        #1.13;
        mrst_n = 0;
        clearing = 1;
        model_clear();
      end
    join_none
    ahb_write(REG_CMD, 32'd1, error);
    #12;
    mrst_n = 1;
    wait_idle(status);
    if (status[3:1] !== (error ? RESULT_DONE : RESULT_ABORTED)) begin
      fail($sformatf("CMD write as mrst_n was asserted: response %s, then result %0d", error ? "ERROR" : "OKAY",
                     status[3:1]));
    end
    lookup_expect(6, key, 2'd0, CODE_UNMAPPED, record);
    insert_free(key);
    lookup_expect(6, key, 2'd0, CODE_OK, record);
  endtask

  // A host link reset alone in mid-traffic
  task automatic host_reset_pulse(input int p, input realtime hold);
    #0.41;
    host_rst_n[p] = 0;
    #(hold);
    host_rst_n[p] = 1;
  endtask

  // One round: with rsp_ready low, nine unmapped misses fill each egress FIFO (eight words and its output
  // register), and the next ones stay answered in tracker entries 0 and up, so the link's deep mapped key
  // takes the entry that the round names for it. The link then resets while that key walks its chain.
  task automatic flushed_entry_round(input int round, input logic [28:0] deep [8], input logic [28:0] filler [8]);
    logic [31:0] probes;
    logic [31:0] after;
    int expected;
    int before_deep [8];
    expected = 0;
    read_ok(REG_PROBES, probes);
    for (int p = 0; p < 8; p++) begin
      hold_ready[p] = 0;
      for (int i = 0; i < 9; i++) begin
        send(p, filler[p], 2'd0, 10'(i));
      end
    end
    #100;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < (p + round) % 16; i++) begin
        send(p, filler[p], 2'd0, 10'(9 + i));
      end
    end
    #100;
    for (int p = 0; p < 8; p++) begin
      before_deep[p] = accepted_count[p];
      send(p, deep[p], 2'd0, 10'(600 + p));
      expected += 10 + (p + round) % 16;
    end
    for (int p = 0; p < 8; p++) begin
      while (accepted_count[p] == before_deep[p]) begin
        @(posedge pclk[p]);
      end
    end

    // Reset once every deep lookup has taken its tracker entry
    #12.41;
    for (int p = 0; p < 8; p++) begin
      host_rst_n[p] = 0;
    end
    #5.0;
    for (int p = 0; p < 8; p++) begin
      host_rst_n[p] = 1;
      hold_ready[p] = 1;
    end
    #250;
    drain();
    read_ok(REG_PROBES, after);
    $display("bench: round %0d: deep keys in tracker entries %0d to %0d, %0d lookups reached the table", round,
             round % 16, (7 + round) % 16, after - probes);
    if (after - probes != expected) begin
      fail($sformatf("round %0d: %0d lookups reached the table, expected %0d", round, after - probes, expected));
    end
  endtask

  // Move a host link's pclk onto the edges of mclk, with the link held in reset across the change
  task automatic host_clock_in_phase(input int p);
    #0.41;
    host_rst_n[p] = 0;
    repeat (6) @(posedge mclk);
    pclk_in_phase[p] = 1;
    repeat (6) @(posedge mclk);
    #0.41;
    host_rst_n[p] = 1;
  endtask

  // Two host reset pulses, given in pclk cycles, from a tenth of a cycle ahead of a rising pclk edge
  task automatic host_reset_twice(input int p, input real low_first, input real high, input real low_second);
    @(posedge pclk[p]);
    #(0.9 * mclk_period);
    host_rst_n[p] = 0;
    #(low_first * mclk_period);
    host_rst_n[p] = 1;
    #(high * mclk_period);
    host_rst_n[p] = 0;
    #(low_second * mclk_period);
    host_rst_n[p] = 1;
  endtask

  // Host reset pulses close together on link 5, with its pclk in phase with mclk. Before each pair the link is
  // offered a request in every cycle with rsp_ready low, so its ingress FIFO holds requests that wait for the
  // lookup pipeline, and then a few answers leave so that requests are also accepted just ahead of the reset.
  // The scoreboard fails any answer to a request that a reset dropped, and the final drain any request accepted
  // after the last release and never answered.
  task automatic host_reset_pairs();
    logic [28:0] key;
    real low_first;
    real high;
    real low_second;
    int errors;
    int shapes;
    watchdog_ns = $realtime + 40000.0;

    for (int i = 0; i < 4; i++) begin
      key = random_key(3'd5);
      insert_free(key);
      traffic_keys[5].push_back(key);
    end
    traffic_keys[5].push_back(random_key(3'd5));
    host_clock_in_phase(5);
    traffic_idle[5] = 0;
    traffic_on[5] = 1;

    // Sweep the first low time from 4 to 8 cycles and the high time from 1 to 4 cycles in quarter cycles. The
    // second low time steps through its nine values from 4 to 6 cycles along the sweep, and is 4 cycles in the
    // shapes 8, 1, 4 and 5.25, 3, 4.
    shapes = 0;
    for (int first = 16; first <= 32; first++) begin
      for (int gap = 4; gap <= 16; gap++) begin
        low_first = first / 4.0;
        high = gap / 4.0;
        low_second = 4.0 + ((first + 7 * gap + 3) % 9) / 4.0;
        random_ready[5] = 0;
        hold_ready[5] = 0;
        repeat (24) @(posedge pclk[5]);
        random_ready[5] = 1;
        repeat (12) @(posedge pclk[5]);
        errors = error_count;
        host_reset_twice(5, low_first, high, low_second);
        repeat (20) @(posedge pclk[5]);
        shapes++;
        if (error_count > errors) begin
          $display("bench: host5_rst_n low %0.2f, high %0.2f, low %0.2f cycles: %0d errors", low_first, high,
                   low_second, error_count - errors);
        end
      end
    end
    traffic_stop();
    drain();
    $display("bench: %0d pairs of host5_rst_n pulses, %0d requests accepted and %0d answered on link 5", shapes,
             accepted_count[5], delivered_count[5]);
  endtask

  task automatic test_reset_host();
    logic [28:0] deep [8];
    logic [28:0] filler [8];
    logic [12:0] bucket;
    logic [28:0] absent [$];
    logic [28:0] mapped [$];
    logic [28:0] key;
    logic [28:0] cached_key;
    logic [31:0] probes;
    logic [31:0] after;
    lookup_record record;
    watchdog_ns = 60000.0;

    // A sixteen-entry chain for link 3, keys that walk all of it, and mapped keys elsewhere
    bucket = free_bucket(-1);
    build_chain(bucket, 16, 3, -1);
    for (int i = 0; i < 12; i++) begin
      absent.push_back(colliding_key(bucket, 3'd3));
      key = random_key(3'd3);
      insert_free(key);
      mapped.push_back(key);
    end
    cached_key = random_key(3'd3);
    insert_free(cached_key);
    lookup_expect(3, cached_key, 2'd0, CODE_OK, record);
    for (int p = 0; p < 8; p++) begin
      if (p != 3) begin
        for (int i = 0; i < 4; i++) begin
          key = random_key(3'(p));
          insert_free(key);
          traffic_keys[p].push_back(key);
        end
        traffic_keys[p].push_back(colliding_key(bucket, 3'(p)));
      end
    end
    traffic_start(1, 1);

    // Long walks in flight, then the reset, with new requests of the same tags held across the release
    $display("bench: host3_rst_n during long chain walks");
    for (int i = 0; i < 12; i++) begin
      send(3, absent[i], 2'd0, 10'(i));
    end
    #14;
    fork
      host_reset_pulse(3, 8.0);
    join_none
    #2;
    for (int i = 0; i < 12; i++) begin
      send(3, mapped[i], 2'(i % 2), 10'(i));
    end
    #400;
    for (int i = 0; i < 12; i++) begin
      send(3, mapped[i], 2'd0, 10'(i));
      send(3, absent[i], 2'd0, 10'(i));
    end
    #300;

    // A reset with responses held in the egress FIFO
    $display("bench: host6_rst_n with responses held");
    random_ready[6] = 0;
    hold_ready[6] = 0;
    #100;
    host_reset_pulse(6, 6.0);
    #30;
    hold_ready[6] = 1;
    random_ready[6] = 1;
    #200;

    // Resets of link 0 at scattered times
    for (int i = 0; i < 4; i++) begin
      #(50 + random_below(60));
      host_reset_pulse(0, 4.5 + i);
    end
    #300;
    traffic_stop();
    drain();

    // The victim cache of link 3 survived its reset
    read_ok(REG_PROBES, probes);
    lookup_expect(3, cached_key, 2'd1, CODE_OK, record);
    read_ok(REG_PROBES, after);
    if (after != probes) begin
      fail("link 3 lost its victim entry in its host reset");
    end

    // Every link resets with a mapped key in one tracker entry, each entry in turn: no dropped response fills
    $display("bench: host resets with a lookup of a mapped key in each tracker entry");
    bucket = free_bucket(-1);
    for (int p = 0; p < 8; p++) begin
      deep[p] = colliding_key(bucket, 3'(p));
      insert_free(deep[p]);
      filler[p] = colliding_key(free_bucket(-1), 3'(p));
    end
    for (int i = 0; i < 8; i++) begin
      insert_free(colliding_key(bucket, 3'(i)));
    end
    for (int round = 0; round < 16; round++) begin
      flushed_entry_round(round, deep, filler);
    end

    // None of the deep keys was cached by a dropped response
    read_ok(REG_PROBES, probes);
    for (int p = 0; p < 8; p++) begin
      send(p, deep[p], 2'd0, 10'(610 + p));
    end
    drain();
    read_ok(REG_PROBES, after);
    $display("bench: %0d of 8 lookups after the resets reached the table", after - probes);
    if (after - probes != 8) begin
      fail($sformatf("%0d of 8 lookups after the resets hit a victim entry: a dropped response filled it",
                     8 - (after - probes)));
    end

    host_reset_pairs();
  endtask

  // ahb_hresetn alone
  task automatic ahb_reset_pulse(input int cycles);
    #0.43;
    ahb_hresetn = 0;
    repeat (cycles) @(negedge fclk);
    ahb_hresetn = 1;
    ahb_immediate = 1;
  endtask

  task automatic test_reset_ahb();
    logic [12:0] bucket;
    logic [28:0] deep [$];
    logic [28:0] key;
    logic [31:0] status;
    logic [31:0] data;
    logic [2:0] result;
    lookup_record record;
    mapping_t mapping;
    bit error;
    bit took;
    watchdog_ns = 60000.0;

    // A sixteen-entry chain, traffic on every link, an odd number of commands
    bucket = free_bucket(-1);
    build_chain(bucket, 16, 1, -1);
    insert_free(random_key(3'd1));
    deep = built;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 3; i++) begin
        key = random_key(3'(p));
        insert_free(key);
        traffic_keys[p].push_back(key);
      end
      traffic_keys[p].push_back(random_key(3'(p)));
      traffic_keys[p].push_back(colliding_key(bucket, 3'(p)));
    end
    traffic_start(2, 1);

    // Reset while idle: registers cleared, the first transfer taken, no command invented
    $display("bench: ahb_hresetn while idle");
    write_ok(REG_ENTRY, 32'h0001_2345);
    #0.43;
    ahb_hresetn = 0;
    ahb_write(REG_KEY, 32'h0000_7777, error);
    repeat (4) @(negedge fclk);
    ahb_hresetn = 1;
    ahb_immediate = 1;
    key = random_key(3'd0);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(0, REG_KEY, '0);
    ahb_add(0, REG_ENTRY, '0);
    ahb_add(0, REG_CMD, '0);
    ahb_add(0, REG_STATUS, '0);
    ahb_run();
    if (ahb_ops[1].rdata !== {3'd0, key} || ahb_ops[2].rdata !== 0 || ahb_ops[3].rdata !== 0
        || ahb_ops[4].rdata !== 0) begin
      fail($sformatf("after ahb_hresetn: KEY %h (written in the first cycle), ENTRY %h, CMD %h, STATUS %h",
                     ahb_ops[1].rdata, ahb_ops[2].rdata, ahb_ops[3].rdata, ahb_ops[4].rdata));
    end
    for (int i = 0; i < 20; i++) begin
      expect_register(REG_STATUS, 0, "STATUS after a reset with no command");
    end
    lookup_expect(0, 29'd0, 2'd0, CODE_UNMAPPED, record);

    // A delete walking sixteen entries survives the reset: busy until it ends, then its result, once
    $display("bench: ahb_hresetn while a delete runs");
    mapping = make_mapping(14'h0ABC, 1, 2);
    key = deep[15];
    command_begin(COMMAND_DELETE, key, mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_ENTRY, entry_word(mapping));
    ahb_add(1, REG_CMD, 32'd2);
    ahb_run();
    ahb_reset_pulse(5);
    ahb_ops.delete();
    ahb_add(0, REG_STATUS, '0);
    ahb_add(0, REG_CMD, '0);
    ahb_run();
    if (ahb_ops[0].rdata[0] !== 1'b1 || ahb_ops[1].rdata !== 0) begin
      fail($sformatf("after ahb_hresetn during a 16-entry delete: STATUS %h CMD %h, expected busy and 0",
                     ahb_ops[0].rdata, ahb_ops[1].rdata));
    end
    command_finish(COMMAND_DELETE, key, make_mapping(14'h0000, 0, 0), RESULT_DONE, result);

    // A delete that ends during a long reset loses its ENTRY write
    $display("bench: a delete ends during ahb_hresetn");
    key = deep[0];
    mapping = make_mapping(14'h0123, 0, 1);
    command_begin(COMMAND_DELETE, key, mapping);
    ahb_ops.delete();
    ahb_add(1, REG_KEY, {3'd0, key});
    ahb_add(1, REG_ENTRY, entry_word(mapping));
    ahb_add(1, REG_CMD, 32'd2);
    ahb_run();
    ahb_reset_pulse(400);
    ahb_ops.delete();
    ahb_add(0, REG_STATUS, '0);
    ahb_add(0, REG_ENTRY, '0);
    ahb_run();
    if (ahb_ops[0].rdata !== 0 || ahb_ops[1].rdata !== 0) begin
      fail($sformatf("after a delete that ended in ahb_hresetn: STATUS %h ENTRY %h, expected 0 and 0",
                     ahb_ops[0].rdata, ahb_ops[1].rdata));
    end
    command_end(RESULT_DONE);

    // ahb_hresetn asserted just before the fclk edge that ends the CMD write: the command is taken
    $display("bench: ahb_hresetn just before the CMD edge");
    for (int variant = 0; variant < 3; variant++) begin
      remove(random_key(3'd7));
      key = random_key(3'd7);
      mapping = make_mapping(free_block_in_bank(3'd3), 1, variant);
      ahb_ops.delete();
      ahb_add(1, REG_KEY, {3'd0, key});
      ahb_add(1, REG_ENTRY, entry_word(mapping));
      ahb_run();
      command_begin(COMMAND_INSERT, key, mapping);
      fork
        begin
          #(mclk_period * (4.95 - 2.0 * variant) - 0.05);
          ahb_hresetn = 0;
        end
      join_none
      ahb_ops.delete();
      ahb_add(1, REG_CMD, 32'd1);
      ahb_run();
      repeat (5) @(negedge fclk);
      ahb_hresetn = 1;
      wait_idle(status);
      took = status[3:1] == RESULT_DONE;
      if (status[3:1] !== RESULT_DONE && (variant == 0 || status[3:1] !== RESULT_NOT_FOUND)) begin
        fail($sformatf("ahb_hresetn %0d cycles before the CMD data edge: STATUS %h", variant, status));
      end
      $display("bench: variant %0d: STATUS %h", variant, status);
      command_end(took ? RESULT_DONE : RESULT_NOT_FOUND);
      lookup_expect(7, key, 2'd0, took ? CODE_OK : CODE_UNMAPPED, record);
      $display("bench: variant %0d: command %s", variant, took ? "taken" : "not taken");
    end
    traffic_stop();
    drain();

    overlapping_resets();
  endtask

  // Overlap mrst_n and ahb_hresetn: the second assertion six cycles after the first, ahb_hresetn released with
  // fclk ten cycles later, and mrst_n three cycles after that
  task automatic reset_overlap(input bit ahb_first);
    #0.37;
    if (ahb_first) begin
      ahb_hresetn = 0;
      repeat (6) @(posedge mclk);
      #0.37;
    end
    mrst_n = 0;
    clearing = 1;
    model_clear();
    command_open = 0;
    if (!ahb_first) begin
      repeat (6) @(posedge mclk);
      #0.37;
      ahb_hresetn = 0;
    end
    repeat (9) @(posedge mclk);
    @(negedge fclk);
    ahb_hresetn = 1;
    repeat (3) @(posedge mclk);
    #0.37;
    mrst_n = 1;
  endtask

  // A command that mrst_n cuts off while ahb_hresetn is also low ends with result 5, whichever reset comes first.
  // The insert walks an eight-entry chain, at least 16 cycles, so that mrst_n always finds it running.
  // With no command pending or running, the same overlap leaves result 0.
  task automatic overlapping_resets();
    logic [12:0] bucket;
    logic [28:0] key;
    logic [31:0] status;
    logic [1:0] kind;
    lookup_record record;
    mapping_t mapping;
    string first_reset;
    int delay;
    int commands;
    bit ahb_first;
    watchdog_ns = $realtime + 60000.0;

    for (int variant = 0; variant < 4; variant++) begin
      kind = variant % 2 == 0 ? COMMAND_CLEAR : COMMAND_INSERT;
      ahb_first = variant >= 2;
      first_reset = ahb_first ? "ahb_hresetn" : "mrst_n";
      delay = kind == COMMAND_CLEAR ? 100 : 1;

      // Prepare the command
      key = '0;
      mapping = '0;
      if (kind == COMMAND_INSERT) begin
        bucket = free_bucket(-1);
        build_chain(bucket, 8, -1, -1);
        key = colliding_key(bucket, 3'd4);
        mapping = make_mapping(free_block_in_bank(3'd6), 1, 2);
      end
      $display("bench: command %0d cut off by mrst_n and ahb_hresetn, %s first", kind, first_reset);

      // Write the command, then wait from the fclk edge that completes the CMD write
      command_begin(kind, key, mapping);
      ahb_ops.delete();
      ahb_add(1, REG_KEY, {3'd0, key});
      ahb_add(1, REG_ENTRY, entry_word(mapping));
      ahb_add(1, REG_CMD, {30'd0, kind});
      ahb_run();
      if (ahb_ops[2].error) begin
        fail($sformatf("command %0d: the CMD write got ERROR while idle", kind));
      end
      @(posedge fclk);
      repeat (delay) @(posedge mclk);
      reset_overlap(ahb_first);

      // Result 5 once the clear that follows mrst_n has ended
      wait_idle(status);
      if (status[3:1] !== RESULT_ABORTED) begin
        fail($sformatf("command %0d cut off by mrst_n and ahb_hresetn (%s first) ended with result %0d, expected 5",
                       kind, first_reset, status[3:1]));
      end
      else begin
        $display("bench: command %0d ended with result 5", kind);
      end
      expect_register(REG_CMD, 0, "CMD after ahb_hresetn");
      if (kind == COMMAND_INSERT) begin
        lookup_expect(4, key, 2'd0, CODE_UNMAPPED, record);
      end
    end

    // One or two finished commands since the last ahb_hresetn, then the same overlap with nothing to cut off
    for (int variant = 0; variant < 4; variant++) begin
      commands = variant % 2 + 1;
      ahb_first = variant >= 2;
      first_reset = ahb_first ? "ahb_hresetn" : "mrst_n";
      $display("bench: %0d command(s) done, then mrst_n and ahb_hresetn, %s first", commands, first_reset);
      for (int i = 0; i < commands; i++) begin
        insert_free(random_key(3'd4));
      end
      reset_overlap(ahb_first);
      wait_idle(status);
      if (status !== 0) begin
        fail($sformatf("%0d command(s) done, mrst_n and ahb_hresetn, %s first: result %0d, STATUS %h, expected 0",
                       commands, first_reset, status[3:1], status));
      end
      else begin
        $display("bench: result 0");
      end
    end

    // Commands run again on the cleared table
    key = random_key(3'd4);
    insert_free(key);
    lookup_expect(4, key, 2'd0, CODE_OK, record);
  endtask

  // Deletes and inserts under live probes
  task automatic test_delete_in_flight();
    logic [28:0] bystander [8];
    logic [31:0] status;
    logic [31:0] probes;
    logic [31:0] after;
    logic [12:0] shared [$];
    logic [28:0] universe [8][$];
    logic [28:0] key;
    logic [28:0] probe_key;
    logic [28:0] reuse_key;
    logic [28:0] middle;
    logic [12:0] bucket;
    logic [12:0] other_bucket;
    logic [15:0] tag;
    bit ever_used [ENTRIES];
    lookup_record record;
    mapping_t mapping;
    int block;
    int old_block;
    int late_old;
    int p;
    logic [2:0] result;
    watchdog_ns = 80000.0;

    // Keys of every link in six shared buckets
    for (int b = 0; b < 6; b++) begin
      shared.push_back(free_bucket(-1));
    end
    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < 6; b++) begin
        universe[q].push_back(colliding_key(shared[b], 3'(q)));
        universe[q].push_back(colliding_key(shared[b], 3'(q)));
      end
      traffic_keys[q] = universe[q];
    end
    traffic_start(1, 1);

    // Random inserts and deletes; a freed block is never reused here
    $display("bench: random commands under traffic");
    for (int i = 0; i < 48; i++) begin
      p = random_below(8);
      key = universe[p][random_below(universe[p].size())];
      if (random_below(10) < 6) begin
        if (random_below(10) == 0 && mappings.exists(universe[0][0])) begin
          block = mappings[universe[0][0]].block;
        end
        else begin
          do begin
            block = random32() & 14'h3FFF;
          end while (ever_used[block]);
        end
        ever_used[block] = 1;
        insert(key, block, random_below(4) != 0, random_below(8));
      end
      else begin
        remove(key);
      end
    end

    // Fill against invalidation: a miss of the key being deleted, at a sweep of offsets
    $display("bench: fill against invalidation");
    key = random_key(3'd3);
    for (int d = 0; d < 32; d++) begin
      do begin
        block = random32() & 14'h3FFF;
      end while (ever_used[block]);
      ever_used[block] = 1;
      insert(key, block, 1, d % 8);
      fork
        begin
          #(0.5 * d);
          send(3, key, 2'd0, 10'(900 + d));
        end
      join_none
      remove(key);
      send(3, key, 2'd0, 10'(950));
      send(3, key, 2'd1, 10'(951));
    end
    traffic_stop();
    drain();

    // A probe never follows a freed entry into another chain: P walks past B while B is deleted and its entry
    // is reused for Q, which has P's owner and tag in another bucket
    $display("bench: entry reuse under walking probes");
    // The mix is linear, so the two keys share an owner exactly when the bucket difference maps to owner 0
    bucket = free_bucket(-1);
    do begin
      other_bucket = free_bucket(-1);
      probe_key = unmix({16'd0, bucket ^ other_bucket});
    end while (probe_key[28:26] != 3'd0);
    tag = 16'(random32()) | 16'h8000;
    probe_key = unmix({tag, bucket});
    reuse_key = unmix({tag, other_bucket});
    p = probe_key[28:26];
    insert_free(colliding_key(bucket, 3'd0));
    middle = colliding_key(bucket, 3'd1);
    insert_free(middle);
    insert_free(colliding_key(bucket, 3'd2));
    for (int q = 0; q < 8; q++) begin
      traffic_keys[q].delete();
      traffic_keys[q].push_back(q == p ? probe_key : colliding_key(bucket, 3'(q)));
    end
    traffic_start(0, 0);
    #100;
    for (int i = 0; i < 6; i++) begin
      block = mappings[middle].block;
      remove(middle);
      insert(reuse_key, block);
      #20;
      remove(reuse_key);
      insert(middle, block);
      #20;
    end
    traffic_stop();
    drain();

    // Fills of other keys while a delete of a deep key holds the fill filters: every link keeps its fill
    $display("bench: fills of other keys during a delete");
    bucket = free_bucket(-1);
    build_chain(bucket, 16, -1, -1);
    for (int q = 0; q < 8; q++) begin
      bystander[q] = random_key(3'(q));
      insert_free(bystander[q]);
    end
    key = built[15];
    mapping = make_mapping(14'h0321, 1, 4);
    command_start(COMMAND_DELETE, key, mapping);
    for (int q = 0; q < 8; q++) begin
      send(q, bystander[q], 2'd0, 10'(q));
    end
    drain();
    read_ok(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("the delete ended before the other keys were answered, so their fills met no filter");
    end
    command_finish(COMMAND_DELETE, key, mapping, RESULT_DONE, result);
    drain();
    read_ok(REG_PROBES, probes);
    for (int q = 0; q < 8; q++) begin
      send(q, bystander[q], 2'd1, 10'(8 + q));
    end
    drain();
    read_ok(REG_PROBES, after);
    if (after != probes) begin
      fail($sformatf("%0d of 8 keys filled during a delete of another key missed again", after - probes));
    end

    // A host still holding responses of a deleted key: old block only for lookups accepted before the delete completed
    $display("bench: delete while a host holds old translations");
    key = random_key(3'd6);
    insert_free(key);
    old_block = mappings[key].block;
    lookup_expect(6, key, 2'd0, CODE_OK, record);
    hold_ready[6] = 0;
    for (int i = 0; i < 6; i++) begin
      send(6, key, 2'd0, 10'(i));
    end
    #60;
    remove(key);
    for (int i = 6; i < 10; i++) begin
      send(6, key, 2'd0, 10'(i));
    end
    late_old = 0;
    hold_ready[6] = 1;
    for (int i = 0; i < 200; i++) begin
      @(posedge pclk[6]);
      if (rsp_valid[6] === 1'b1 && rsp_data[6][26:24] == CODE_OK && rsp_data[6][23:10] == old_block) begin
        late_old++;
      end
    end
    drain();
    $display("bench: %0d responses with the freed block were delivered after the delete completed", late_old);

    // One HPA from two links, one tag twice, one key twice
    $display("bench: one HPA on two links, one tag twice");
    key = random_key(3'd0);
    insert_free(key);
    lookup_expect(1, {3'd1, key[25:0]}, 2'd0, CODE_UNMAPPED, record);
    insert_free({3'd1, key[25:0]});
    send(0, key, 2'd0, 10'd5);
    send(1, {3'd1, key[25:0]}, 2'd0, 10'd5);
    send(0, key, 2'd0, 10'd5);
    send(0, random_key(3'd0), 2'd0, 10'd5);
    send(0, key, 2'd2, 10'd5);
    send(1, {3'd1, key[25:0]}, 2'd1, 10'd5);
    drain();
  endtask
