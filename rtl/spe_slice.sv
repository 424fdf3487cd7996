// ----------------------------------------------------------------------------
// spe_slice.sv: flow-table slice with four cuckoo banks
// ----------------------------------------------------------------------------
module spe_slice
  import spe_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         wake,

  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [95:0]  req_key,
  input  logic [7:0]   req_row_a,
  input  logic [7:0]   req_row_b,
  input  logic [31:0]  req_seq,
  input  logic [3:0]   req_ws,
  input  logic         req_tick,
  input  logic [7:0]   req_age_now,
  input  logic [7:0]   req_age_limit,
  input  logic [3:0]   req_move_limit,
  input  logic [3:0]   req_write_wait,

  input  logic         ins_valid,
  input  logic [95:0]  ins_key,
  input  logic [7:0]   ins_row_a,
  input  logic [7:0]   ins_row_b,
  input  logic [31:0]  ins_cookie,
  input  logic [3:0]   ins_ws,
  input  logic [2:0]   ins_ws_client,

  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic [1:0]   rsp_state,
  output logic [1:0]   rsp_bank,
  output logic [31:0]  rsp_offset,
  output logic [3:0]   rsp_ws_proxy,
  output logic [3:0]   rsp_ws_server,
  output logic [2:0]   rsp_ws_client,
  output logic         rsp_room,
  output logic         rsp_idle,

  output logic         sev_valid,
  input  logic         sev_ready,
  output logic [127:0] sev_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Ungated domain
  logic         reset_n;
  logic         reset;
  logic         wake_seen;
  logic         tick;
  logic         pending;
  logic         gate_enable;
  logic         gated_clk;
  logic [7:0]   age_now;
  logic [7:0]   age_limit;
  logic [3:0]   move_limit;
  logic [3:0]   write_wait;

  // Input registers, the issue stage
  logic         request_valid;
  logic         request_install;
  logic [95:0]  request_key;
  logic [7:0]   request_row_a;
  logic [7:0]   request_row_b;
  logic [31:0]  request_seq;
  logic [3:0]   request_ws;
  logic         insert_valid;
  logic [95:0]  insert_key;
  logic [7:0]   insert_row_a;
  logic [7:0]   insert_row_b;
  logic [31:0]  insert_cookie;
  logic [3:0]   insert_ws;
  logic [2:0]   insert_ws_client;
  insert_t      insert;

  // Read stage
  logic         read_valid;
  logic         read_lookup;
  logic         read_install;
  logic [95:0]  read_key;
  logic [7:0]   read_row_a;
  logic [7:0]   read_row_b;
  logic [31:0]  read_seq;
  logic [3:0]   read_ws;
  logic         read_move;
  logic         read_insert;
  logic         read_sweep;
  logic [3:0]   read_capture;

  // Merge stage
  logic         merge_valid;
  logic         merge_lookup;
  logic         merge_install;
  logic [95:0]  merge_key;
  logic [7:0]   merge_row_a;
  logic [7:0]   merge_row_b;
  logic [31:0]  merge_seq;
  logic [3:0]   merge_ws;
  logic         merge_move;
  logic         merge_insert;
  logic         merge_sweep;

  // Arbiter and banks
  logic         issue;
  logic         background_work;
  logic         background_ready;
  logic         background_issue;
  logic         clear_step;
  logic [3:0]   capture;
  logic [7:0]   address [4];
  logic [3:0]   key_enable;
  logic [3:0]   key_write;
  logic [127:0] key_data;
  logic [3:0]   state_enable;
  logic [3:0]   state_write;
  logic [31:0]  state_data;
  entry_t       bank_entry [4];

  // Write queue
  logic         write_request_valid;
  write_t       write_request;
  logic         back_valid;
  write_t       back;
  logic         head_ready;
  write_t       head;
  logic [4:0]   write_count;
  logic [3:0]   slot_hit;
  logic [3:0]   later_hit;
  logic [3:0]   later_valid;
  logic [1:0]   later_state [4];
  logic [7:0]   later_age [4];
  dynamic_t     later;
  logic [3:0]   moved_match;
  entry_t       moved_entry;

  // Insert queue
  logic         queue_head_valid;
  logic [7:0]   queue_head_row_a;
  logic [7:0]   queue_head_row_b;
  logic [4:0]   insert_count;
  logic         queued_found;
  insert_t      queued;
  logic         queued_update;

  // Lookup
  logic         lookup_write_valid;
  write_t       lookup_write;
  logic         held_update;
  dynamic_t     updated;

  // Engine
  logic         want_move;
  logic         want_insert;
  logic         want_sweep;
  logic [3:0]   background_banks;
  logic [7:0]   background_row_a;
  logic [7:0]   background_row_b;
  logic         engine_write_valid;
  write_t       engine_write;
  logic         event_valid;
  event_t       event_record;
  logic         held_valid;
  flow_t        held;
  logic         clear_active;
  logic [7:0]   clear_row;
  logic         engine_busy;

  // Events
  logic         event_room;
  logic         event_busy;

  // Room and idle request
  logic [2:0]   writes_coming;
  logic         write_room;
  logic         insert_room;
  logic         work;
  logic         blocked;
  logic         urgent;
  logic [7:0]   wait_count;
  logic [7:0]   wait_limit;
  logic         busy;

  // Scan chains are stitched in the netlist.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Ungated domain
  // ---------------------------------------------------------------------------
  // These registers form the root gate enable, so they see every clock edge.
  // The configuration inputs are here too, so that a tick count that changes
  // while the gate is closed is never read stale.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = ~reset_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_seen <= 1'b0;
      tick      <= 1'b0;
    end else begin
      wake_seen <= wake;
      tick      <= req_tick;
    end
  end

  // Pending work opens the gate one cycle later than the state that makes it,
  // so wake and the tick also count as pending for the cycle after their own.
  always_ff @(posedge clk) begin
    pending <= reset | wake_seen | tick | busy;
  end

  always_ff @(posedge clk) begin
    age_now    <= req_age_now;
    age_limit  <= req_age_limit;
    move_limit <= req_move_limit;
    write_wait <= req_write_wait;
  end

  assign gate_enable = reset | wake_seen | tick | pending;

  spe_clock_gate root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      insert_valid  <= 1'b0;
    end else begin
      request_valid <= req_valid;
      insert_valid  <= ins_valid;
    end
  end

  // The data registers follow the ports in every open cycle, which costs no
  // enable logic; only the valid bits qualify them.
  always_ff @(posedge gated_clk) begin
    request_install  <= req_op == 2'd2;
    request_key      <= req_key;
    request_row_a    <= req_row_a;
    request_row_b    <= req_row_b;
    request_seq      <= req_seq;
    request_ws       <= req_ws;
    insert_key       <= ins_key;
    insert_row_a     <= ins_row_a;
    insert_row_b     <= ins_row_b;
    insert_cookie    <= ins_cookie;
    insert_ws        <= ins_ws;
    insert_ws_client <= ins_ws_client;
  end

  // A new flow is pending, with no server window scale yet, and its age is the
  // tick count at which it enters the queue.
  always_comb begin
    insert.flow.key       = insert_key;
    insert.flow.offset    = insert_cookie;
    insert.flow.state     = STATE_PENDING;
    insert.flow.ws_proxy  = insert_ws;
    insert.flow.ws_client = insert_ws_client;
    insert.flow.ws_server = 4'd0;
    insert.flow.age       = age_now;
    insert.row_a          = insert_row_a;
    insert.row_b          = insert_row_b;
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------
  // A step of the engine needs room for the event that it may raise. It waits
  // for that room as if it had no work, because idle cycles cannot make room
  // and an idle request would only stop the lookups.
  assign background_work = (want_move | want_insert | want_sweep) & event_room;

  // A step reads the banks only when no write is queued or on its way and no
  // other step or lookup is in the read or merge stage. It then sees every
  // earlier write in the memories and needs no forwarding.
  assign background_ready = background_work & (write_count == 5'd0)
                          & ~back_valid & ~read_valid & ~merge_valid;

  spe_slice_arbiter arbiter (
    .lookup           (request_valid),
    .lookup_row_a     (request_row_a),
    .lookup_row_b     (request_row_b),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .head_ready       (head_ready),
    .head             (head),
    .background_ready (background_ready),
    .background_banks (background_banks),
    .background_row_a (background_row_a),
    .background_row_b (background_row_b),
    .issue            (issue),
    .background_issue (background_issue),
    .clear_step       (clear_step),
    .capture          (capture),
    .address          (address),
    .key_enable       (key_enable),
    .key_write        (key_write),
    .key_data         (key_data),
    .state_enable     (state_enable),
    .state_write      (state_write),
    .state_data       (state_data)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_lookup  <= 1'b0;
      read_move    <= 1'b0;
      read_insert  <= 1'b0;
      read_sweep   <= 1'b0;
      read_capture <= 4'd0;
    end else begin
      read_valid   <= request_valid | background_issue;
      read_lookup  <= request_valid;
      read_move    <= background_issue & want_move;
      read_insert  <= background_issue & want_insert;
      read_sweep   <= background_issue & want_sweep;
      read_capture <= capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_install <= request_install;
    read_key     <= request_key;
    read_row_a   <= request_row_a;
    read_row_b   <= request_row_b;
    read_seq     <= request_seq;
    read_ws      <= request_ws;
  end

  for (genvar b = 0; b < 4; b++) begin : banks
    spe_slice_bank bank (
      .clk          (gated_clk),
      .scan_en      (scan_en),
      .address      (address[b]),
      .key_enable   (key_enable[b]),
      .key_write    (key_write[b]),
      .key_data     (key_data),
      .state_enable (state_enable[b]),
      .state_write  (state_write[b]),
      .state_data   (state_data),
      .capture      (read_capture[b]),
      .entry        (bank_entry[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      merge_valid   <= 1'b0;
      merge_lookup  <= 1'b0;
      merge_install <= 1'b0;
      merge_move    <= 1'b0;
      merge_insert  <= 1'b0;
      merge_sweep   <= 1'b0;
    end else begin
      merge_valid   <= read_valid;
      merge_lookup  <= read_lookup;
      merge_install <= read_lookup & read_install;
      merge_move    <= read_move;
      merge_insert  <= read_insert;
      merge_sweep   <= read_sweep;
    end
  end

  always_ff @(posedge gated_clk) begin
    merge_key   <= read_key;
    merge_row_a <= read_row_a;
    merge_row_b <= read_row_b;
    merge_seq   <= read_seq;
    merge_ws    <= read_ws;
  end

  spe_slice_lookup lookup (
    .clk           (gated_clk),
    .reset         (reset),
    .valid         (merge_lookup),
    .install       (merge_install),
    .key           (merge_key),
    .row_a         (merge_row_a),
    .row_b         (merge_row_b),
    .seq           (merge_seq),
    .ws            (merge_ws),
    .age_now       (age_now),
    .read          (bank_entry),
    .back_valid    (back_valid),
    .back          (back),
    .slot_hit      (slot_hit),
    .later_hit     (later_hit),
    .later_valid   (later_valid),
    .later_state   (later_state),
    .later_age     (later_age),
    .later         (later),
    .moved_match   (moved_match),
    .moved_entry   (moved_entry),
    .held_valid    (held_valid),
    .held          (held),
    .queued_found  (queued_found),
    .queued        (queued.flow),
    .write_valid   (lookup_write_valid),
    .write         (lookup_write),
    .held_update   (held_update),
    .queued_update (queued_update),
    .updated       (updated),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_state     (rsp_state),
    .rsp_bank      (rsp_bank),
    .rsp_offset    (rsp_offset),
    .rsp_ws_proxy  (rsp_ws_proxy),
    .rsp_ws_server (rsp_ws_server),
    .rsp_ws_client (rsp_ws_client)
  );

  spe_slice_engine engine (
    .clk          (gated_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tick         (tick),
    .age_now      (age_now),
    .age_limit    (age_limit),
    .move_limit   (move_limit),
    .insert_valid (queue_head_valid),
    .insert_row_a (queue_head_row_a),
    .insert_row_b (queue_head_row_b),
    .insert       (queued),
    .want_move    (want_move),
    .want_insert  (want_insert),
    .want_sweep   (want_sweep),
    .read_banks   (background_banks),
    .read_row_a   (background_row_a),
    .read_row_b   (background_row_b),
    .step_move    (merge_move),
    .step_insert  (merge_insert),
    .step_sweep   (merge_sweep),
    .read         (bank_entry),
    .write_valid  (engine_write_valid),
    .write        (engine_write),
    .event_valid  (event_valid),
    .event_record (event_record),
    .held_valid   (held_valid),
    .held         (held),
    .held_update  (held_update),
    .held_updated (updated),
    .clear_step   (clear_step),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .busy         (engine_busy)
  );

  // ---------------------------------------------------------------------------
  // Write-back stage and queues
  // ---------------------------------------------------------------------------
  assign write_request_valid = lookup_write_valid | engine_write_valid;
  assign write_request       = merge_lookup ? lookup_write : engine_write;

  spe_slice_write_queue write_queue (
    .clk           (gated_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request_valid (write_request_valid),
    .request       (write_request),
    .back_valid    (back_valid),
    .back          (back),
    .head_ready    (head_ready),
    .head          (head),
    .issue         (issue),
    .count         (write_count),
    .read_row_a    (read_row_a),
    .read_row_b    (read_row_b),
    .hit           (slot_hit),
    .later_hit     (later_hit),
    .later_valid   (later_valid),
    .later_state   (later_state),
    .later_age     (later_age),
    .later         (later),
    .moved_match   (moved_match),
    .moved_entry   (moved_entry)
  );

  spe_slice_insert_queue insert_queue (
    .clk        (gated_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (insert_valid),
    .pushed     (insert),
    .count      (insert_count),
    .head_valid (queue_head_valid),
    .head_row_a (queue_head_row_a),
    .head_row_b (queue_head_row_b),
    .search     (read_lookup),
    .search_key (read_key),
    .take       (merge_insert),
    .found      (queued_found),
    .found_flow (queued),
    .update     (queued_update),
    .updated    (updated)
  );

  spe_slice_event_queue event_queue (
    .clk       (gated_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (event_valid),
    .pushed    (event_record),
    .room      (event_room),
    .busy      (event_busy),
    .sev_valid (sev_valid),
    .sev_ready (sev_ready),
    .sev_data  (sev_data)
  );

  // ---------------------------------------------------------------------------
  // Room and idle request
  // ---------------------------------------------------------------------------
  // A request in the input register, read or merge stage counts as a write,
  // since whether it writes is known only in the merge stage. The write-back
  // stage holds writes alone.
  assign writes_coming = 3'(request_valid) + 3'(read_valid) + 3'(merge_valid) + 3'(back_valid);
  assign write_room    = (write_count + 5'(writes_coming)) <= 5'(WRITE_DEPTH - WRITE_ROOM);
  assign insert_room   = (insert_count + 5'(insert_valid)) <= 5'(INSERT_DEPTH - INSERT_ROOM);

  // Bank work that has made no progress for write_wait cycles asks the intake
  // for idle cycles, and keeps asking until it moves. Inserts, moves and the sweep
  // wait sixteen times as long, because at full rate they find quiet cycles
  // on their own and an early request would cost throughput.
  assign urgent     = (write_count != 5'd0);
  assign work       = urgent | background_work;
  assign blocked    = work & ~issue & ~background_issue;
  assign wait_limit = urgent ? {4'd0, write_wait} : {write_wait, 4'd0};

  // The count restarts when a write enters the empty queue, so that a write
  // never inherits the longer wait of a background step.
  always_ff @(posedge gated_clk) begin
    if (reset || !blocked || (!urgent && back_valid)) begin
      wait_count <= 8'd0;
    end else if (wait_count != 8'd255) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rsp_room <= 1'b0;
      rsp_idle <= 1'b0;
    end else begin
      rsp_room <= ~clear_active & write_room & insert_room;
      rsp_idle <= blocked & (wait_count >= wait_limit);
    end
  end

  // ---------------------------------------------------------------------------
  // Pending work
  // ---------------------------------------------------------------------------
  assign busy = request_valid | insert_valid | read_valid | merge_valid | back_valid
              | (write_count != 5'd0) | (insert_count != 5'd0) | engine_busy | event_busy
              | rsp_valid | rsp_idle;

endmodule
