// AHB-Lite register file

module ashlar_ahb_slave (
  input  logic        fclk,
  input  logic        reset_n,

  // AHB-Lite
  // Only word transfers are served, so the byte address, the sequential bit and the top
  // data bits that no register holds are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Command registers
  output logic [1:0]  command_op,
  output logic [28:0] command_key,
  output logic [13:0] entry_block,
  output logic        entry_writable,
  output logic [2:0]  entry_attr,

  // Command handshake
  output logic        command_issue,
  input  logic        command_pending,
  input  logic        command_finish,
  input  logic        engine_busy,
  input  logic [2:0]  finish_result,
  input  logic [13:0] finish_block,
  input  logic        finish_delete,

  // Engine status and counters, read from mclk registers
  input  logic        clear_active,
  input  logic [31:0] probe_count,
  input  logic [31:0] unmapped_count,
  input  logic [31:0] hop_limit_count
);

  localparam logic [2:0] REG_CMD = 3'd0;
  localparam logic [2:0] REG_KEY = 3'd1;
  localparam logic [2:0] REG_ENTRY = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_PROBES = 3'd4;
  localparam logic [2:0] REG_UNMAPPED = 3'd5;
  localparam logic [2:0] REG_HOPLIMIT = 3'd6;

  localparam logic [2:0] RESULT_DONE = 3'd0;

  logic        transfer;
  logic        address_mapped;
  logic [2:0]  address_register;
  logic        address_error;
  logic        command_check;
  logic        read_accept;
  logic        write_accept;
  logic        write_active;
  logic [2:0]  write_register;
  logic        write_commit;
  logic        command_wait;
  logic        error_first;
  logic        error_second;
  logic        busy_after;
  logic        write_back;
  logic [1:0]  command_op_next;
  logic [28:0] command_key_next;
  logic [13:0] entry_block_next;
  logic        entry_writable_next;
  logic [2:0]  entry_attr_next;
  logic [31:0] read_value;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_register = ahb_haddr[4:2];
  assign address_mapped = (ahb_haddr[11:5] == 7'd0) && (address_register != 3'd7);

  // Commit the data phase
  assign write_commit = write_active && ahb_hready;
  assign command_issue = write_commit && (write_register == REG_CMD) && (ahb_hwdata[1:0] != 2'd0);
  assign write_back = command_finish && finish_delete && (finish_result == RESULT_DONE);

  // Form the state after this edge
  // Reads and the busy check see this state, so a read or a command right behind a write
  // gets the written value.
  assign busy_after = (command_pending && !command_finish) || command_issue || engine_busy || clear_active;
  assign command_op_next = command_issue ? ahb_hwdata[1:0] : command_op;
  assign command_key_next = (write_commit && (write_register == REG_KEY)) ? ahb_hwdata[28:0] : command_key;

  always_comb begin
    entry_block_next = entry_block;
    entry_writable_next = entry_writable;
    entry_attr_next = entry_attr;
    if (write_commit && (write_register == REG_ENTRY)) begin
      entry_block_next = ahb_hwdata[13:0];
      entry_writable_next = ahb_hwdata[16];
      entry_attr_next = ahb_hwdata[19:17];
    end
    if (write_back) begin
      entry_block_next = finish_block;
    end
  end

  // Check size and busy
  // A CMD write while busy waits one cycle for its data, because only a nonzero command
  // gets ERROR and the response is driven from flops.
  assign address_error = transfer && (ahb_hsize != 3'b010);
  assign command_check = transfer && !address_error && ahb_hwrite && address_mapped && (address_register == REG_CMD) && busy_after;
  assign read_accept = transfer && !address_error && !ahb_hwrite;
  assign write_accept = transfer && !address_error && ahb_hwrite && address_mapped && !command_check;

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (address_mapped) begin
      case (address_register)
        REG_CMD:      read_value[1:0] = command_op_next;
        REG_KEY:      read_value[28:0] = command_key_next;
        REG_ENTRY:    read_value[19:0] = {entry_attr_next, entry_writable_next, 2'd0, entry_block_next};
        REG_STATUS:   read_value[4:0] = {clear_active, finish_result, busy_after};
        REG_PROBES:   read_value = probe_count;
        REG_UNMAPPED: read_value = unmapped_count;
        REG_HOPLIMIT: read_value = hop_limit_count;
        default:      read_value = 32'd0;
      endcase
    end
  end

  // Capture the data phase and the response
  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      command_wait <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      command_wait <= command_check;
      error_first <= address_error || (command_wait && (ahb_hwdata[1:0] != 2'd0));
      error_second <= error_first;
      if (ahb_hready) begin
        write_active <= write_accept;
        write_register <= address_register;
      end
      if (read_accept) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  assign ahb_hreadyout = !(command_wait || error_first);
  assign ahb_hresp = error_first || error_second;

  // Update the registers
  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      command_op <= 2'd0;
      command_key <= 29'd0;
      entry_block <= 14'd0;
      entry_writable <= 1'b0;
      entry_attr <= 3'd0;
    end else begin
      command_op <= command_op_next;
      command_key <= command_key_next;
      entry_block <= entry_block_next;
      entry_writable <= entry_writable_next;
      entry_attr <= entry_attr_next;
    end
  end

endmodule
