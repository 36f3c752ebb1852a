// Victim-entry cache

module ashlar_victim_cache #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [28:0]        compare_hash,
  output logic [ENTRIES-1:0] compare_match,
  input  logic [ENTRIES-1:0] read_select,
  output logic               read_hit,
  output logic [13:0]        read_block,
  output logic               read_writable,
  output logic [2:0]         read_attr,
  input  logic               fill_valid,
  input  logic [28:0]        fill_hash,
  input  logic [13:0]        fill_block,
  input  logic               fill_writable,
  input  logic [2:0]         fill_attr,
  input  logic               filter_valid,
  input  logic [28:0]        filter_hash,
  input  logic               clear_valid,
  input  logic [ENTRIES-1:0] clear_select,
  input  logic               invalidate_all,
  output logic [ENTRIES-1:0] entry_changed
);

  localparam int WAY_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]  entry_valid;
  logic [28:0]         entry_hash [ENTRIES];
  logic [13:0]         entry_block [ENTRIES];
  logic                entry_writable [ENTRIES];
  logic [2:0]          entry_attr [ENTRIES];
  logic [ENTRIES-1:0]  entry_enable;
  logic [ENTRIES-1:0]  entry_write;

  logic [ENTRIES-1:0]  fill_match;
  logic                fill_duplicate;
  logic                fill_accept;
  logic [ENTRIES-1:0]  occupied;
  logic [ENTRIES-1:0]  first_free;
  logic [ENTRIES-1:0]  rotate_way;
  logic [ENTRIES-1:0]  chosen_way;

  logic                write_valid;
  logic [28:0]         write_hash;
  logic [13:0]         write_block;
  logic                write_writable;
  logic [2:0]          write_attr;
  logic [ENTRIES-1:0]  write_way;
  logic                write_cancel;
  logic                write_go;
  logic [WAY_BITS-1:0] rotate_index;

  // Compare both ports against every entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_match[i] = entry_valid[i] & (entry_hash[i] == compare_hash);
      fill_match[i] = entry_valid[i] & (entry_hash[i] == fill_hash);
    end
  end

  // Select hit data
  always_comb begin
    read_hit = |read_select;
    read_block = '0;
    read_writable = 1'b0;
    read_attr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_block = read_block | (entry_block[i] & {14{read_select[i]}});
      read_writable = read_writable | (entry_writable[i] & read_select[i]);
      read_attr = read_attr | (entry_attr[i] & {3{read_select[i]}});
    end
  end

  // Drop a fill whose key is stored, being written, or filtered
  assign fill_duplicate = (|fill_match)
                        | (write_valid & (write_hash == fill_hash))
                        | (filter_valid & (filter_hash == fill_hash));
  assign fill_accept = fill_valid & !fill_duplicate & !invalidate_all;

  // Choose a free entry, else the rotating one
  assign occupied = entry_valid | (write_way & {ENTRIES{write_valid}});

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_free[i] = !occupied[i] & !taken;
      taken = taken | !occupied[i];
      rotate_way[i] = rotate_index == WAY_BITS'(i);
    end
  end

  assign chosen_way = (&occupied) ? rotate_way : first_free;

  // Register the fill decision
  always_ff @(posedge clk) begin
    write_valid <= rst_n & fill_accept;
    write_hash <= fill_hash;
    write_block <= fill_block;
    write_writable <= fill_writable;
    write_attr <= fill_attr;
    write_way <= chosen_way;
  end

  // Cancel a write of the key that an invalidation holds, because the lookup port compared before the write landed
  assign write_cancel = filter_valid & (filter_hash == write_hash);
  assign write_go = write_valid & !write_cancel & !invalidate_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_index <= '0;
    end else if (write_go) begin
      rotate_index <= (rotate_index == WAY_BITS'(ENTRIES - 1)) ? '0 : rotate_index + 1'b1;
    end
  end

  // Write or clear entries behind their own clock gates
  assign entry_write = write_way & {ENTRIES{write_go}};
  assign entry_changed = entry_write | (clear_select & {ENTRIES{clear_valid}}) | {ENTRIES{invalidate_all}};
  assign entry_enable = entry_changed | {ENTRIES{!rst_n}};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic        valid;
    logic [28:0] hash;
    logic [13:0] block;
    logic        writable;
    logic [2:0]  attr;

    ashlar_icg u_icg (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      valid <= rst_n & entry_write[i];
      hash <= write_hash;
      block <= write_block;
      writable <= write_writable;
      attr <= write_attr;
    end

    assign entry_valid[i] = valid;
    assign entry_hash[i] = hash;
    assign entry_block[i] = block;
    assign entry_writable[i] = writable;
    assign entry_attr[i] = attr;
  end

endmodule
