// Core types and sizes

package ashlar_core_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int HOP_LIMIT = 16;

  // lookup status to the ports
  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_HOP_LIMIT = 2'd2;

  // request as held in a port's input queue
  // The bank is also kept one-hot, decoded ahead of the boundary register, so that the
  // router's requests start at flops.
  typedef struct packed {
    logic [BANKS-1:0] bank;
    logic [3:0]       id;
    logic [28:0]      hash;
  } request_t;
  localparam int REQUEST_BITS = 41;

  // lookup as held in an anchor bank's queue; the bank bits are implied
  typedef struct packed {
    logic [2:0]  port;
    logic [3:0]  id;
    logic [15:0] tag;
    logic [1:0]  lane;
    logic [7:0]  row;
  } lookup_t;

  // probe as held in an inverted bank's queue; the bank bits are implied
  typedef struct packed {
    logic [10:0] row;
    logic [2:0]  port;
    logic [3:0]  id;
    logic [15:0] tag;
    logic [3:0]  hops;
    logic        epoch;
    logic        engine;
    logic        pass;
  } probe_t;
  localparam int PROBE_BITS = 41;

  // anchor stage output, with its inverted bank
  typedef struct packed {
    logic [2:0] bank;
    probe_t     probe;
  } head_t;
  localparam int HEAD_BITS = 44;

  // what a result carries on to its next entry
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  hops;
  } onward_t;

  // what a finished lookup returns
  typedef struct packed {
    logic [1:0]  status;
    logic        writable;
    logic [2:0]  attr;
    logic [13:0] unused;
  } outcome_t;

  // A finished lookup needs neither tag nor hop count, so its outcome shares their bits.
  typedef union packed {
    onward_t  onward;
    outcome_t outcome;
  } detail_t;

  // inverted stage output: a further hop or a finished lookup
  typedef struct packed {
    logic        done;
    logic [13:0] pointer;
    logic [2:0]  port;
    logic [3:0]  id;
    logic        epoch;
    logic        engine;
    detail_t     detail;
  } result_t;
  localparam int RESULT_BITS = 44;

  // inverted table word
  typedef struct packed {
    logic        valid;
    logic [2:0]  owner;
    logic [15:0] tag;
    logic [13:0] next;
    logic [2:0]  attr;
    logic        writable;
    logic        chain_end;
  } entry_t;

  // anchor lane
  typedef struct packed {
    logic        valid;
    logic        reserved;
    logic [13:0] entry;
  } lane_t;

endpackage
