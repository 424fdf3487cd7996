// ----------------------------------------------------------------------------
// spe_slice_pkg.sv: flow-table slice types and sizes
// ----------------------------------------------------------------------------
package spe_slice_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // rsp_room stops the intake through two registers at the top, and a
  // descriptor reaches the slice four cycles after its acceptance, so requests
  // still arrive for six cycles after rsp_room falls. rsp_room is formed from
  // the previous cycle's state, so it keeps room for eight writes from
  // requests, the one on the ports and seven behind it, and one from a
  // background step. It is high while the queue and the input register, read,
  // merge and write-back stages hold at most WRITE_DEPTH - WRITE_ROOM writes.
  // The other 13 entries hold writes that wait for a bank cycle at full rate.
  localparam int WRITE_DEPTH  = 22;
  localparam int WRITE_ROOM   = 9;

  // The insert queue holds the 16 inserts promised by rsp_room, one on the
  // ports and one in the input register. Six more entries keep rsp_room high
  // while a few inserts wait for quiet bank cycles at full rate.
  localparam int INSERT_DEPTH = 24;
  localparam int INSERT_ROOM  = 17;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATE_PENDING     = 2'd1;
  localparam logic [1:0] STATE_ESTABLISHED = 2'd2;

  localparam logic [1:0] EVENT_FAILURE     = 2'd1;
  localparam logic [1:0] EVENT_EVICTION    = 2'd2;
  localparam logic [1:0] EVENT_EXPIRY      = 2'd3;

  // ---------------------------------------------------------------------------
  // Table entry
  // ---------------------------------------------------------------------------
  // State word of the 256 x 32 memory, bits [31:2]; bits [1:0] are zero.
  typedef struct packed {
    logic       valid;
    logic [1:0] state;
    logic [3:0] ws_proxy;
    logic [3:0] ws_server;
    logic [7:0] age;
    logic [7:0] other_row;
    logic [2:0] ws_client;
  } word_t;

  typedef struct packed {
    logic [95:0] key;
    logic [31:0] offset;
    word_t       word;
  } entry_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] row;
  } slot_t;

  // Fields that an install, an age refresh or an expiry changes
  typedef struct packed {
    logic        valid;
    logic [1:0]  state;
    logic [3:0]  ws_server;
    logic [7:0]  age;
    logic [31:0] offset;
  } dynamic_t;

  // Fields that only an insert or a displacement changes
  typedef struct packed {
    logic [95:0] key;
    logic [3:0]  ws_proxy;
    logic [2:0]  ws_client;
    logic [7:0]  other_row;
  } fixed_t;

  // ---------------------------------------------------------------------------
  // Flow outside the banks
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [95:0] key;
    logic [31:0] offset;
    logic [1:0]  state;
    logic [3:0]  ws_proxy;
    logic [2:0]  ws_client;
    logic [3:0]  ws_server;
    logic [7:0]  age;
  } flow_t;

  typedef struct packed {
    flow_t      flow;
    logic [7:0] row_a;
    logic [7:0] row_b;
  } insert_t;

  typedef struct packed {
    logic [1:0] kind;
    flow_t      flow;
  } event_t;

  // ---------------------------------------------------------------------------
  // Bank write
  // ---------------------------------------------------------------------------
  // moved marks the write of an insert or a displacement, which changes the
  // key held in its slot.
  typedef struct packed {
    slot_t  slot;
    entry_t entry;
    logic   key_write;
    logic   state_write;
    logic   moved;
  } write_t;

  // ---------------------------------------------------------------------------
  // Conversions
  // ---------------------------------------------------------------------------
  function automatic dynamic_t dynamic_of(entry_t entry);
    dynamic_t result;
    result.valid     = entry.word.valid;
    result.state     = entry.word.state;
    result.ws_server = entry.word.ws_server;
    result.age       = entry.word.age;
    result.offset    = entry.offset;
    return result;
  endfunction

  function automatic fixed_t fixed_of(entry_t entry);
    fixed_t result;
    result.key       = entry.key;
    result.ws_proxy  = entry.word.ws_proxy;
    result.ws_client = entry.word.ws_client;
    result.other_row = entry.word.other_row;
    return result;
  endfunction

  function automatic entry_t entry_of(fixed_t fixed, dynamic_t dynamic);
    entry_t result;
    result.key            = fixed.key;
    result.offset         = dynamic.offset;
    result.word.valid     = dynamic.valid;
    result.word.state     = dynamic.state;
    result.word.ws_proxy  = fixed.ws_proxy;
    result.word.ws_server = dynamic.ws_server;
    result.word.age       = dynamic.age;
    result.word.other_row = fixed.other_row;
    result.word.ws_client = fixed.ws_client;
    return result;
  endfunction

  function automatic flow_t flow_of(entry_t entry);
    flow_t result;
    result.key       = entry.key;
    result.offset    = entry.offset;
    result.state     = entry.word.state;
    result.ws_proxy  = entry.word.ws_proxy;
    result.ws_client = entry.word.ws_client;
    result.ws_server = entry.word.ws_server;
    result.age       = entry.word.age;
    return result;
  endfunction

  function automatic entry_t place(flow_t flow, logic [7:0] other_row);
    entry_t result;
    result.key            = flow.key;
    result.offset         = flow.offset;
    result.word.valid     = 1'b1;
    result.word.state     = flow.state;
    result.word.ws_proxy  = flow.ws_proxy;
    result.word.ws_server = flow.ws_server;
    result.word.age       = flow.age;
    result.word.other_row = other_row;
    result.word.ws_client = flow.ws_client;
    return result;
  endfunction

endpackage
