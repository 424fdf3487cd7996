// ----------------------------------------------------------------------------
// spe_slice_lookup.sv: lookup and install merge, response register
// ----------------------------------------------------------------------------
module spe_slice_lookup
  import spe_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Request in the merge stage
  input  logic         valid,
  input  logic         install,
  input  logic [95:0]  key,
  input  logic [7:0]   row_a,
  input  logic [7:0]   row_b,
  input  logic [31:0]  seq,
  input  logic [3:0]   ws,
  input  logic [7:0]   age_now,

  // Places where the flow can be
  input  entry_t       read [4],
  input  logic         back_valid,
  input  write_t       back,
  output logic [3:0]   slot_hit,
  input  logic [3:0]   later_hit,
  input  logic [3:0]   later_valid,
  input  logic [1:0]   later_state [4],
  input  logic [7:0]   later_age [4],
  input  dynamic_t     later,
  input  logic [3:0]   moved_match,
  input  entry_t       moved_entry,
  input  logic         held_valid,
  input  flow_t        held,
  input  logic         queued_found,
  input  flow_t        queued,

  // Writes
  output logic         write_valid,
  output write_t       write,
  output logic         held_update,
  output logic         queued_update,
  output dynamic_t     updated,

  // Response
  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic [1:0]   rsp_state,
  output logic [1:0]   rsp_bank,
  output logic [31:0]  rsp_offset,
  output logic [3:0]   rsp_ws_proxy,
  output logic [3:0]   rsp_ws_server,
  output logic [2:0]   rsp_ws_client
);

  entry_t      base [4];
  entry_t      resident [4];
  logic [3:0]  back_match;
  logic        moved_key;
  logic        back_key;
  logic        held_hit;
  logic        queued_hit;
  logic [3:0]  pick;
  logic        pick_held;
  logic        pick_queued;
  logic        hit;
  logic [31:0] slot_offset [4];
  logic [31:0] back_offset;
  logic [31:0] moved_offset;
  logic [31:0] held_offset;
  logic [31:0] queued_offset;

  logic [3:0]  slot_pending;
  logic [3:0]  slot_stale;
  logic [3:0]  slot_install;
  logic [3:0]  slot_later;
  logic        held_install;
  logic        queued_install;

  logic [3:0]  found_ws_proxy;
  logic [2:0]  found_ws_client;
  logic [7:0]  found_other_row;
  logic [1:0]  found_bank;
  logic        found_later;

  logic        install_now;
  logic        refresh;
  logic [1:0]  state_out;
  logic [31:0] offset_out;
  logic [3:0]  ws_server_out;

  // ---------------------------------------------------------------------------
  // Slot hits
  // ---------------------------------------------------------------------------
  // The read registers hold the words as read. Writes made since then replace
  // them here: the entry of an insert or displacement that is still queued,
  // the other fields from any queued write to the slot, and everything from
  // the write-back stage, which holds the write of the step one cycle ahead.
  assign back_key  = back.entry.key == key;
  assign moved_key = moved_entry.key == key;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_t  slot;
      entry_t slot_read;
      entry_t slot_base;
      logic   key_equal;
      logic   valid_now;
      slot.bank      = 2'(b);
      slot.row       = (b < 2) ? row_a : row_b;
      slot_read      = read[b];
      back_match[b]  = back_valid & (back.slot == slot);
      slot_base      = moved_match[b] ? moved_entry : slot_read;
      key_equal      = moved_match[b] ? moved_key : (slot_read.key == key);
      valid_now      = later_hit[b] ? later_valid[b] : slot_base.word.valid;
      slot_hit[b]    = valid & (back_match[b] ? back.entry.word.valid & back_key : valid_now & key_equal);
      base[b]        = slot_base;
      resident[b]    = back_match[b] ? back.entry : slot_base;
    end
  end

  // A pending flow holds its cookie as the offset wherever it is, so the
  // install subtracts from every offset that came with a key, straight from
  // the registers, and selects afterwards.
  assign back_offset  = back.entry.offset - seq;
  assign moved_offset = moved_entry.offset - seq;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entry_t      slot_read;
      logic [31:0] read_offset;
      slot_read   = read[b];
      read_offset = slot_read.offset - seq;
      if (back_match[b]) begin
        slot_offset[b] = back_offset;
      end else if (moved_match[b]) begin
        slot_offset[b] = moved_offset;
      end else begin
        slot_offset[b] = read_offset;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held and queued flows
  // ---------------------------------------------------------------------------
  assign held_hit         = valid & held_valid & (held.key == key);
  assign queued_hit       = valid & queued_found;
  assign held_offset      = held.offset - seq;
  assign queued_offset    = queued.offset - seq;

  // ---------------------------------------------------------------------------
  // Install and age refresh
  // ---------------------------------------------------------------------------
  // An install writes only a pending flow. Any hit whose age differs from the
  // tick count writes the new age, so a flow costs one write per tick. Both
  // are decided for every place before the hit is known, and the hit only
  // selects.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entry_t     slot_base;
      logic [1:0] slot_state;
      logic [7:0] slot_age;
      slot_base = base[b];
      if (back_match[b]) begin
        slot_state = back.entry.word.state;
        slot_age   = back.entry.word.age;
      end else if (later_hit[b]) begin
        slot_state = later_state[b];
        slot_age   = later_age[b];
      end else begin
        slot_state = slot_base.word.state;
        slot_age   = slot_base.word.age;
      end
      slot_pending[b] = slot_state == STATE_PENDING;
      slot_stale[b]   = slot_age != age_now;
      slot_install[b] = install & slot_pending[b];
      slot_later[b]   = ~slot_install[b] & ~back_match[b] & later_hit[b];
    end
  end

  assign held_install   = install & (held.state == STATE_PENDING);
  assign queued_install = install & (queued.state == STATE_PENDING);

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  assign pick[0]     = slot_hit[0];
  assign pick[1]     = slot_hit[1] & ~slot_hit[0];
  assign pick[2]     = slot_hit[2] & ~|slot_hit[1:0];
  assign pick[3]     = slot_hit[3] & ~|slot_hit[2:0];
  assign pick_held   = held_hit & ~|slot_hit;
  assign pick_queued = queued_hit & ~held_hit & ~|slot_hit;
  assign hit         = |slot_hit | held_hit | queued_hit;

  // The fields that a queued write changes come from the write queue after the
  // hit, so they are merged last, and only for a slot that no install writes.
  always_comb begin
    found_ws_proxy  = '0;
    found_ws_client = '0;
    found_other_row = '0;
    found_bank      = '0;
    found_later     = 1'b0;
    install_now     = 1'b0;
    refresh         = 1'b0;
    state_out       = '0;
    offset_out      = '0;
    ws_server_out   = '0;
    for (int b = 0; b < 4; b++) begin
      entry_t slot_resident;
      slot_resident = resident[b];
      if (pick[b]) begin
        found_ws_proxy  = found_ws_proxy | slot_resident.word.ws_proxy;
        found_ws_client = found_ws_client | slot_resident.word.ws_client;
        found_other_row = found_other_row | slot_resident.word.other_row;
        found_bank      = found_bank | 2'(b);
        found_later     = found_later | slot_later[b];
        install_now     = install_now | slot_install[b];
        refresh         = refresh | slot_stale[b];
        if (slot_install[b]) begin
          state_out     = state_out | STATE_ESTABLISHED;
          offset_out    = offset_out | slot_offset[b];
          ws_server_out = ws_server_out | ws;
        end else if (!slot_later[b]) begin
          state_out     = state_out | slot_resident.word.state;
          offset_out    = offset_out | slot_resident.offset;
          ws_server_out = ws_server_out | slot_resident.word.ws_server;
        end
      end
    end
    if (pick_held) begin
      found_ws_proxy  = found_ws_proxy | held.ws_proxy;
      found_ws_client = found_ws_client | held.ws_client;
      install_now     = install_now | held_install;
      refresh         = refresh | (held.age != age_now);
      state_out       = state_out | (held_install ? STATE_ESTABLISHED : held.state);
      offset_out      = offset_out | (held_install ? held_offset : held.offset);
      ws_server_out   = ws_server_out | (held_install ? ws : held.ws_server);
    end
    if (pick_queued) begin
      found_ws_proxy  = found_ws_proxy | queued.ws_proxy;
      found_ws_client = found_ws_client | queued.ws_client;
      install_now     = install_now | queued_install;
      refresh         = refresh | (queued.age != age_now);
      state_out       = state_out | (queued_install ? STATE_ESTABLISHED : queued.state);
      offset_out      = offset_out | (queued_install ? queued_offset : queued.offset);
      ws_server_out   = ws_server_out | (queued_install ? ws : queued.ws_server);
    end
    if (found_later) begin
      state_out     = state_out | later.state;
      offset_out    = offset_out | later.offset;
      ws_server_out = ws_server_out | later.ws_server;
    end
  end

  assign updated.valid     = 1'b1;
  assign updated.state     = state_out;
  assign updated.ws_server = ws_server_out;
  assign updated.age       = age_now;
  assign updated.offset    = offset_out;

  assign write_valid       = |pick & (install_now | refresh);
  assign held_update       = pick_held & (install_now | refresh);
  assign queued_update     = pick_queued & (install_now | refresh);

  always_comb begin
    write.slot.bank            = found_bank;
    write.slot.row             = found_bank[1] ? row_b : row_a;
    write.entry.key            = key;
    write.entry.offset         = offset_out;
    write.entry.word.valid     = 1'b1;
    write.entry.word.state     = state_out;
    write.entry.word.ws_proxy  = found_ws_proxy;
    write.entry.word.ws_server = ws_server_out;
    write.entry.word.age       = age_now;
    write.entry.word.other_row = found_other_row;
    write.entry.word.ws_client = found_ws_client;
    write.key_write            = install_now;
    write.state_write          = 1'b1;
    write.moved                = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid     <= 1'b0;
      rsp_hit       <= 1'b0;
      rsp_state     <= 2'd0;
      rsp_bank      <= 2'd0;
      rsp_offset    <= 32'd0;
      rsp_ws_proxy  <= 4'd0;
      rsp_ws_server <= 4'd0;
      rsp_ws_client <= 3'd0;
    end else begin
      rsp_valid     <= valid;
      rsp_hit       <= hit;
      rsp_state     <= state_out;
      rsp_bank      <= found_bank;
      rsp_offset    <= offset_out;
      rsp_ws_proxy  <= found_ws_proxy;
      rsp_ws_server <= ws_server_out;
      rsp_ws_client <= found_ws_client;
    end
  end

endmodule
