// ----------------------------------------------------------------------------
// spe_slice_engine.sv: insert, displacement, aging sweep and bank clear
// ----------------------------------------------------------------------------
module spe_slice_engine
  import spe_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Configuration and time
  input  logic        tick,
  input  logic [7:0]  age_now,
  input  logic [7:0]  age_limit,
  input  logic [3:0]  move_limit,

  // Insert queue: rows of its oldest flow in the issue stage, and the flow
  // itself in the merge stage
  input  logic        insert_valid,
  input  logic [7:0]  insert_row_a,
  input  logic [7:0]  insert_row_b,
  input  insert_t     insert,

  // Next step, for the arbiter
  output logic        want_move,
  output logic        want_insert,
  output logic        want_sweep,
  output logic [3:0]  read_banks,
  output logic [7:0]  read_row_a,
  output logic [7:0]  read_row_b,

  // Step in the merge stage
  input  logic        step_move,
  input  logic        step_insert,
  input  logic        step_sweep,
  input  entry_t      read [4],
  output logic        write_valid,
  output write_t      write,
  output logic        event_valid,
  output event_t      event_record,

  // Held flow, searched and updated by lookups
  output logic        held_valid,
  output flow_t       held,
  input  logic        held_update,
  input  dynamic_t    held_updated,

  // Bank clear after reset
  input  logic        clear_step,
  output logic        clear_active,
  output logic [7:0]  clear_row,

  output logic        busy
);

  // Held flow and the slots where it goes next
  logic [95:0] held_key;
  logic [31:0] held_offset;
  logic [1:0]  held_state;
  logic [3:0]  held_ws_proxy;
  logic [2:0]  held_ws_client;
  logic [3:0]  held_ws_server;
  logic [7:0]  held_age;
  logic        held_pair;
  logic [7:0]  held_row;
  logic [7:0]  held_return;
  logic        held_inserted;
  logic        held_load;
  logic        held_open;
  logic        held_fixed_clk;
  logic        held_dynamic_clk;

  // Displacement chain
  logic        toggle;
  logic [3:0]  moves;
  logic        inserted_valid;
  slot_t       inserted_slot;

  // Aging sweep
  logic        sweep_active;
  logic        sweep_again;
  logic [7:0]  sweep_row;
  logic        sweep_start;

  // Merge stage
  logic [3:0]  free;
  logic [3:0]  expired;
  logic [1:0]  free_bank;
  logic [1:0]  expired_bank;
  logic [3:0]  expired_first;
  logic [1:0]  displace_bank;
  logic [1:0]  move_free_bank;
  logic        move_free;
  entry_t      displaced;
  entry_t      expired_entry;
  logic        insert_place;
  logic        insert_fail;
  logic        insert_displace;
  logic        move_place;
  logic        move_fail;
  logic        move_displace;
  logic        sweep_expire;
  logic        sweep_done;
  logic        take_victim;
  logic [7:0]  victim_row;
  logic [7:0]  age_behind [4];

  // ---------------------------------------------------------------------------
  // Next step
  // ---------------------------------------------------------------------------
  // A displacement chain runs to its end before the next insert, and inserts
  // go ahead of the sweep.
  assign want_move   = held_valid;
  assign want_insert = ~held_valid & insert_valid;
  assign want_sweep  = ~held_valid & ~insert_valid & sweep_active;

  always_comb begin
    if (held_valid) begin
      read_banks = held_pair ? 4'b1100 : 4'b0011;
      read_row_a = held_row;
      read_row_b = held_row;
    end else if (insert_valid) begin
      read_banks = 4'b1111;
      read_row_a = insert_row_a;
      read_row_b = insert_row_b;
    end else begin
      read_banks = 4'b1111;
      read_row_a = sweep_row;
      read_row_b = sweep_row;
    end
  end

  assign busy = held_valid | sweep_active | clear_active;

  // ---------------------------------------------------------------------------
  // Slot checks
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entry_t slot_entry;
      slot_entry    = read[b];
      free[b]       = ~slot_entry.word.valid;
      age_behind[b] = age_now - slot_entry.word.age;
      expired[b]    = slot_entry.word.valid & (age_limit != 8'd0) & (age_behind[b] >= age_limit);
    end
  end

  always_comb begin
    casez (free)
      4'b???1: free_bank = 2'd0;
      4'b??10: free_bank = 2'd1;
      4'b?100: free_bank = 2'd2;
      default: free_bank = 2'd3;
    endcase
    casez (expired)
      4'b???1: expired_bank = 2'd0;
      4'b??10: expired_bank = 2'd1;
      4'b?100: expired_bank = 2'd2;
      default: expired_bank = 2'd3;
    endcase
  end

  assign move_free      = held_pair ? |free[3:2] : |free[1:0];
  assign move_free_bank = held_pair ? {1'b1, ~free[2]} : {1'b0, ~free[0]};

  // The way toggle picks the victim in bank 0 or 1 for an insert, and in bank
  // 2 or 3 for a held flow bound for the upper pair. A sweep takes the first
  // expired slot, or bank 3 when none is, through a select of its own, so that
  // the age compares stay off the displacement path.
  assign displace_bank = {step_move & held_pair, toggle};
  assign displaced     = read[displace_bank];

  assign expired_first[0] = expired[0];
  assign expired_first[1] = expired[1] & ~expired[0];
  assign expired_first[2] = expired[2] & ~|expired[1:0];
  assign expired_first[3] = ~|expired[2:0];

  always_comb begin
    expired_entry = '0;
    for (int b = 0; b < 4; b++) begin
      expired_entry = expired_entry | ({$bits(entry_t){expired_first[b]}} & read[b]);
    end
  end

  // ---------------------------------------------------------------------------
  // Step decisions
  // ---------------------------------------------------------------------------
  assign insert_place    = step_insert & |free;
  assign insert_fail     = step_insert & ~|free & (move_limit == 4'd0);
  assign insert_displace = step_insert & ~|free & (move_limit != 4'd0);

  assign move_place      = step_move & move_free;
  assign move_fail       = step_move & ~move_free & (moves >= move_limit);
  assign move_displace   = step_move & ~move_free & (moves < move_limit);

  assign sweep_expire    = step_sweep & |expired;
  assign sweep_done      = step_sweep & ~|expired & (sweep_row == 8'd255);

  assign take_victim     = insert_displace | move_displace;
  assign victim_row      = step_move ? held_row : insert.row_a;

  // ---------------------------------------------------------------------------
  // Bank write
  // ---------------------------------------------------------------------------
  always_comb begin
    write_valid       = insert_place | insert_displace | move_place | move_displace | sweep_expire;
    write             = '0;
    write.key_write   = ~step_sweep;
    write.state_write = 1'b1;
    write.moved       = ~step_sweep;
    if (step_insert) begin
      write.slot.bank = insert_place ? free_bank : displace_bank;
      write.slot.row  = write.slot.bank[1] ? insert.row_b : insert.row_a;
      write.entry     = place(insert.flow, write.slot.bank[1] ? insert.row_a : insert.row_b);
    end else if (step_move) begin
      write.slot.bank = move_place ? move_free_bank : displace_bank;
      write.slot.row  = held_row;
      write.entry     = place(held, held_return);
    end else begin
      write.slot.bank        = expired_bank;
      write.slot.row         = sweep_row;
      write.entry            = expired_entry;
      write.entry.word.valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_comb begin
    event_valid = insert_fail | move_fail | sweep_expire;
    if (step_insert) begin
      event_record.kind = EVENT_FAILURE;
      event_record.flow = insert.flow;
    end else if (step_move) begin
      event_record.kind = held_inserted ? EVENT_FAILURE : EVENT_EVICTION;
      event_record.flow = held;
    end else begin
      event_record.kind = EVENT_EXPIRY;
      event_record.flow = flow_of(expired_entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Held flow
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (take_victim) begin
      held_valid <= 1'b1;
    end else if (step_move) begin
      held_valid <= 1'b0;
    end
  end

  // The fixed fields change only with a new victim. The fields that an install
  // or an age refresh changes have a second gate, which stays open while a flow
  // is held because the lookup decides on the update too late for a gate
  // enable. The fields keep their value unless the update is for them.
  assign held_load = take_victim;
  assign held_open = take_victim | held_valid;

  spe_clock_gate held_fixed_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_fixed_clk)
  );

  spe_clock_gate held_dynamic_gate (
    .clk         (clk),
    .enable      (held_open),
    .test_enable (scan_en),
    .gated_clk   (held_dynamic_clk)
  );

  always_ff @(posedge held_fixed_clk) begin
    held_key       <= displaced.key;
    held_ws_proxy  <= displaced.word.ws_proxy;
    held_ws_client <= displaced.word.ws_client;
    held_pair      <= ~displace_bank[1];
    held_row       <= displaced.word.other_row;
    held_return    <= victim_row;
    held_inserted  <= step_move & inserted_valid & (inserted_slot == {displace_bank, victim_row});
  end

  // The hold is written as an AND-OR, which synthesis keeps in the data path.
  // A mux would be read as a register enable, which clock gating could turn
  // back into a gate on the late update.
  always_ff @(posedge held_dynamic_clk) begin
    if (take_victim) begin
      held_offset    <= displaced.offset;
      held_state     <= displaced.word.state;
      held_ws_server <= displaced.word.ws_server;
      held_age       <= displaced.word.age;
    end else begin
      held_offset    <= ({32{held_update}} & held_updated.offset) | ({32{~held_update}} & held_offset);
      held_state     <= ({2{held_update}} & held_updated.state) | ({2{~held_update}} & held_state);
      held_ws_server <= ({4{held_update}} & held_updated.ws_server) | ({4{~held_update}} & held_ws_server);
      held_age       <= ({8{held_update}} & held_updated.age) | ({8{~held_update}} & held_age);
    end
  end

  assign held.key       = held_key;
  assign held.offset    = held_offset;
  assign held.state     = held_state;
  assign held.ws_proxy  = held_ws_proxy;
  assign held.ws_client = held_ws_client;
  assign held.ws_server = held_ws_server;
  assign held.age       = held_age;

  // ---------------------------------------------------------------------------
  // Displacement chain
  // ---------------------------------------------------------------------------
  // The slot of the inserted flow is followed along the chain, so that a
  // failure names it as an insert failure rather than an eviction.
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle         <= 1'b0;
      moves          <= 4'd0;
      inserted_valid <= 1'b0;
    end else if (take_victim) begin
      toggle <= ~toggle;
      moves  <= step_insert ? 4'd1 : moves + 4'd1;
      if (step_insert || held_inserted) begin
        inserted_valid <= 1'b1;
      end else if (inserted_slot == {displace_bank, victim_row}) begin
        inserted_valid <= 1'b0;
      end
    end else if (step_move) begin
      inserted_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_victim && (step_insert || held_inserted)) begin
      inserted_slot <= {displace_bank, victim_row};
    end
  end

  // ---------------------------------------------------------------------------
  // Aging sweep
  // ---------------------------------------------------------------------------
  // A row with an expired slot is read again after the expiry, so a row gives
  // one event per read and the sweep moves on only from a row with none left.
  assign sweep_start = tick & (age_limit != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_again  <= 1'b0;
      sweep_row    <= 8'd0;
    end else begin
      if (sweep_start && !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_row    <= 8'd0;
      end else if (sweep_done) begin
        sweep_active <= sweep_again | sweep_start;
        sweep_row    <= 8'd0;
      end else if (step_sweep && !sweep_expire) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (sweep_done) begin
        sweep_again <= 1'b0;
      end else if (sweep_start && sweep_active) begin
        sweep_again <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank clear
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row    <= 8'd0;
    end else if (clear_step) begin
      clear_active <= (clear_row != 8'd255);
      clear_row    <= clear_row + 8'd1;
    end
  end

endmodule
