// Translator testbench support

package ashlar_tb_pkg;

  localparam int PORTS = 8;
  localparam int CHAIN_LIMIT = 16;
  localparam int BUCKETS = 8192;
  localparam int ENTRIES = 16384;

  // Response codes
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_UNMAPPED = 3'd1;
  localparam logic [2:0] CODE_HOP_LIMIT = 3'd2;
  localparam logic [2:0] CODE_NO_WRITE = 3'd3;
  localparam logic [2:0] CODE_BAD_OPCODE = 3'd4;

  // Command results
  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_NOT_FOUND = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
  localparam logic [2:0] RESULT_IN_USE = 3'd3;
  localparam logic [2:0] RESULT_CHAIN_FULL = 3'd4;
  localparam logic [2:0] RESULT_ABORTED = 3'd5;

  // Commands
  localparam logic [1:0] COMMAND_INSERT = 2'd1;
  localparam logic [1:0] COMMAND_DELETE = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  // Register offsets
  localparam logic [11:0] REG_CMD = 12'h000;
  localparam logic [11:0] REG_KEY = 12'h004;
  localparam logic [11:0] REG_ENTRY = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PROBES = 12'h010;
  localparam logic [11:0] REG_UNMAPPED = 12'h014;
  localparam logic [11:0] REG_HOPLIMIT = 12'h018;

  // Error bookkeeping
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL [%0t] %s", $time, message);
    end
  endfunction

  // Pseudo-random numbers, seeded by the bench
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // Key mix, linear over GF(2)
  function automatic logic [28:0] rotate_left(logic [28:0] value, int amount);
    logic [57:0] doubled;
    doubled = {value, value};
    return doubled[57 - amount -: 29];
  endfunction

  function automatic logic [28:0] mix(logic [28:0] key);
    logic [28:0] first;
    first = key ^ rotate_left(key, 5) ^ rotate_left(key, 18);
    return first ^ rotate_left(first, 11) ^ rotate_left(first, 23);
  endfunction

  // Inverse mix rows, found by Gauss-Jordan elimination
  logic [28:0] unmix_rows [29];

  function automatic bit build_unmix();
    logic [57:0] rows [29];
    logic [57:0] swap;
    logic [28:0] column;
    int pivot;
    for (int i = 0; i < 29; i++) begin
      rows[i] = '0;
    end
    for (int j = 0; j < 29; j++) begin
      column = mix(29'(1) << j);
      for (int i = 0; i < 29; i++) begin
        rows[i][29 + j] = column[i];
      end
    end
    for (int i = 0; i < 29; i++) begin
      rows[i][i] = 1'b1;
    end
    for (int c = 0; c < 29; c++) begin
      pivot = -1;
      for (int r = c; r < 29; r++) begin
        if (pivot < 0 && rows[r][29 + c]) begin
          pivot = r;
        end
      end
      if (pivot < 0) begin
        return 0;
      end
      swap = rows[c];
      rows[c] = rows[pivot];
      rows[pivot] = swap;
      for (int r = 0; r < 29; r++) begin
        if (r != c && rows[r][29 + c]) begin
          rows[r] ^= rows[c];
        end
      end
    end
    for (int i = 0; i < 29; i++) begin
      unmix_rows[i] = rows[i][28:0];
    end
    return 1;
  endfunction

  function automatic logic [28:0] unmix(logic [28:0] hash);
    logic [28:0] key;
    for (int i = 0; i < 29; i++) begin
      key[i] = ^(unmix_rows[i] & hash);
    end
    return key;
  endfunction

  function automatic logic [12:0] bucket_of(logic [28:0] key);
    logic [28:0] hash;
    hash = mix(key);
    return hash[12:0];
  endfunction

  function automatic logic [15:0] tag_of(logic [28:0] key);
    logic [28:0] hash;
    hash = mix(key);
    return hash[28:13];
  endfunction

  // Keys of one owner in one bucket, by inverting the mix from a starting tag
  logic [15:0] next_tag [BUCKETS];

  function automatic logic [28:0] colliding_key(logic [12:0] bucket, logic [2:0] owner);
    logic [28:0] key;
    do begin
      key = unmix({next_tag[bucket], bucket});
      next_tag[bucket]++;
    end while (key[28:26] != owner);
    return key;
  endfunction

  // Key of an owner in a random bucket of one anchor bank
  function automatic logic [28:0] key_in_bank(logic [2:0] bank, logic [2:0] owner);
    logic [12:0] bucket;
    bucket = {10'(random32()), bank};
    return colliding_key(bucket, owner);
  endfunction

  // Key of an owner anywhere
  function automatic logic [28:0] random_key(logic [2:0] owner);
    logic [31:0] value;
    value = random32();
    return {owner, value[25:0]};
  endfunction

  // Table model
  typedef struct packed {
    logic [13:0] block;
    logic writable;
    logic [2:0] attributes;
  } mapping_t;

  mapping_t mappings [logic [28:0]];
  logic [28:0] chains [BUCKETS][$];
  bit block_used [ENTRIES];

  // Victim contents as far as the bench can tell, for counter checks in directed runs
  bit cached [PORTS][logic [28:0]];

  function automatic void model_clear();
    mappings.delete();
    for (int b = 0; b < BUCKETS; b++) begin
      chains[b].delete();
    end
    for (int e = 0; e < ENTRIES; e++) begin
      block_used[e] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      cached[p].delete();
    end
  endfunction

  function automatic logic [2:0] model_insert_result(logic [28:0] key, logic [13:0] block);
    if (mappings.exists(key)) begin
      return RESULT_DUPLICATE;
    end
    if (chains[bucket_of(key)].size() >= CHAIN_LIMIT) begin
      return RESULT_CHAIN_FULL;
    end
    if (block_used[block]) begin
      return RESULT_IN_USE;
    end
    return RESULT_DONE;
  endfunction

  function automatic void model_insert(logic [28:0] key, mapping_t mapping);
    mappings[key] = mapping;
    chains[bucket_of(key)].push_front(key);
    block_used[mapping.block] = 1;
  endfunction

  function automatic void model_delete(logic [28:0] key);
    logic [12:0] bucket;
    bucket = bucket_of(key);
    block_used[mappings[key].block] = 0;
    mappings.delete(key);
    for (int i = 0; i < chains[bucket].size(); i++) begin
      if (chains[bucket][i] == key) begin
        chains[bucket].delete(i);
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (cached[p].exists(key)) begin
        cached[p].delete(key);
      end
    end
  endfunction

  function automatic int chain_position(logic [28:0] key);
    logic [12:0] bucket;
    bucket = bucket_of(key);
    for (int i = 0; i < chains[bucket].size(); i++) begin
      if (chains[bucket][i] == key) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  function automatic int free_block_in_bank(logic [2:0] bank);
    int block;
    do begin
      block = {11'(random32()), bank};
    end while (block_used[block]);
    return block;
  endfunction

  // Response word above the tag: attributes, code and block
  function automatic logic [21:0] encode_response(logic [2:0] code, logic [13:0] block, logic [2:0] attributes);
    return {attributes, 2'b00, code, block};
  endfunction

  function automatic logic [21:0] expected_from_table(logic [28:0] key, logic [1:0] opcode);
    mapping_t mapping;
    if (opcode[1]) begin
      return encode_response(CODE_BAD_OPCODE, '0, '0);
    end
    if (!mappings.exists(key)) begin
      return encode_response(CODE_UNMAPPED, '0, '0);
    end
    mapping = mappings[key];
    if (opcode == 2'd1 && !mapping.writable) begin
      return encode_response(CODE_NO_WRITE, '0, '0);
    end
    return encode_response(CODE_OK, mapping.block, mapping.attributes);
  endfunction

  // Command in flight, as the bench sees it
  bit command_open = 0;
  logic [1:0] command_kind = '0;
  logic [28:0] command_key = '0;
  mapping_t command_mapping = '0;

  function automatic logic [21:0] expected_after_command(logic [28:0] key, logic [1:0] opcode);
    if (opcode[1]) begin
      return encode_response(CODE_BAD_OPCODE, '0, '0);
    end
    if (command_kind == COMMAND_CLEAR || (command_kind == COMMAND_DELETE && key == command_key)) begin
      return encode_response(CODE_UNMAPPED, '0, '0);
    end
    if (command_kind == COMMAND_INSERT && key == command_key
        && model_insert_result(command_key, command_mapping.block) == RESULT_DONE) begin
      if (opcode == 2'd1 && !command_mapping.writable) begin
        return encode_response(CODE_NO_WRITE, '0, '0);
      end
      return encode_response(CODE_OK, command_mapping.block, command_mapping.attributes);
    end
    return expected_from_table(key, opcode);
  endfunction

  // Outstanding lookup
  class lookup_record;
    int port;
    logic [9:0] tag;
    logic [28:0] key;
    logic [1:0] opcode;
    logic [21:0] accepted [$];
    realtime accept_time;
    longint accept_cycle;
    longint latency;
    logic [31:0] response;
    bit doomed;
    bit done;

    function void allow(logic [21:0] value);
      foreach (accepted[i]) begin
        if (accepted[i] == value) begin
          return;
        end
      end
      accepted.push_back(value);
    endfunction

    function bit allows(logic [21:0] value);
      foreach (accepted[i]) begin
        if (accepted[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  lookup_record outstanding [PORTS][$];

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += outstanding[p].size();
    end
    return total;
  endfunction

  function automatic int outstanding_of_key(logic [28:0] key);
    int total;
    total = 0;
    foreach (outstanding[key[28:26]][i]) begin
      if (outstanding[key[28:26]][i].key == key) begin
        total++;
      end
    end
    return total;
  endfunction

  // Open a command: every live lookup of the affected keys may now see either outcome
  function automatic void command_begin(logic [1:0] kind, logic [28:0] key, mapping_t mapping);
    command_open = 1;
    command_kind = kind;
    command_key = key;
    command_mapping = mapping;
    for (int p = 0; p < PORTS; p++) begin
      foreach (outstanding[p][i]) begin
        outstanding[p][i].allow(expected_after_command(outstanding[p][i].key, outstanding[p][i].opcode));
      end
    end
  endfunction

  function automatic void command_end(logic [2:0] result);
    if (result == RESULT_DONE) begin
      case (command_kind)
        COMMAND_INSERT: model_insert(command_key, command_mapping);
        COMMAND_DELETE: model_delete(command_key);
        COMMAND_CLEAR: model_clear();
        default: ;
      endcase
    end
    command_open = 0;
  endfunction

  function automatic lookup_record new_lookup(logic [63:0] word, int port);
    lookup_record record;
    record = new();
    record.port = port;
    record.tag = word[61:52];
    record.opcode = word[63:62];
    record.key = {3'(port), word[51:26]};
    record.doomed = 0;
    record.done = 0;
    record.allow(expected_from_table(record.key, record.opcode));
    if (command_open) begin
      record.allow(expected_after_command(record.key, record.opcode));
    end
    return record;
  endfunction

  function automatic logic [63:0] request_word(logic [28:0] key, logic [1:0] opcode, logic [9:0] tag);
    logic [31:0] offset;
    offset = random32();
    return {opcode, tag, key[25:0], offset[25:0]};
  endfunction

endpackage
