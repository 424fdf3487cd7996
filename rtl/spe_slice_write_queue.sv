// ----------------------------------------------------------------------------
// spe_slice_write_queue.sv: write-back stage and coalescing write queue
// ----------------------------------------------------------------------------
module spe_slice_write_queue
  import spe_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Write from the merge stage
  input  logic        request_valid,
  input  write_t      request,

  // Write-back stage
  output logic        back_valid,
  output write_t      back,

  // Oldest write, issued by the arbiter
  output logic        head_ready,
  output write_t      head,
  input  logic        issue,
  output logic [4:0]  count,

  // Queued writes to the slots of a lookup: marked in the read stage and read
  // in the merge stage, with the fields of the hit slot selected by hit
  input  logic [7:0]  read_row_a,
  input  logic [7:0]  read_row_b,
  input  logic [3:0]  hit,
  output logic [3:0]  later_hit,
  output logic [3:0]  later_valid,
  output logic [1:0]  later_state [4],
  output logic [7:0]  later_age [4],
  output dynamic_t    later,
  output logic [3:0]  moved_match,
  output entry_t      moved_entry
);

  localparam int LAST = WRITE_DEPTH - 1;

  logic [WRITE_DEPTH-1:0] valid;
  logic [WRITE_DEPTH-1:0] valid_next;
  slot_t                  slot        [WRITE_DEPTH];
  entry_t                 entry       [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0] key_write;
  logic [WRITE_DEPTH-1:0] state_write;
  logic [WRITE_DEPTH-1:0] head_position;
  logic [WRITE_DEPTH-1:0] tail_position;

  logic                   moved_valid;
  logic                   moved_clk;
  slot_t                  moved_slot;
  logic [3:0]             moved_match_next;
  logic                   back_mine;

  logic [WRITE_DEPTH-1:0] match;
  logic [WRITE_DEPTH-1:0] match_next;
  logic [1:0]             entry_bank  [WRITE_DEPTH];
  logic [7:0]             entry_row   [WRITE_DEPTH];
  dynamic_t               entry_later [WRITE_DEPTH];
  dynamic_t               later_bank  [4];

  logic [7:0]             lookup_row_a;
  logic [7:0]             lookup_row_b;
  logic [WRITE_DEPTH-1:0] same_row_next;
  logic [3:0]             slot_queued_next;
  logic [WRITE_DEPTH-1:0] same_row;
  logic [3:0]             slot_queued;
  logic [WRITE_DEPTH-1:0] coalesce;
  logic                   append;
  logic [WRITE_DEPTH-1:0] load;
  logic [WRITE_DEPTH-1:0] entry_clk;

  // ---------------------------------------------------------------------------
  // Write-back stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    back <= request;
  end

  // ---------------------------------------------------------------------------
  // Coalescing
  // ---------------------------------------------------------------------------
  // A queue holds at most one write per slot. A later write to the same slot
  // carries the whole newer entry, so it replaces the queued one in place.
  //
  // The slot compare is made a cycle ahead, in the merge stage, on the entries
  // as they will be after the edge, so that the entry gates see only registers
  // and the bank. Only a lookup can find its slot queued, because a background
  // step starts with the queue empty and its write finds it still empty. A
  // lookup writes at its own row of the bank pair, so each entry compares its
  // row with the lookup's row of its pair.
  always_ff @(posedge clk) begin
    lookup_row_a <= read_row_a;
    lookup_row_b <= read_row_b;
  end

  assign valid_next = (valid & ~({WRITE_DEPTH{issue}} & head_position)) | ({WRITE_DEPTH{append}} & tail_position);

  always_comb begin
    slot_queued_next = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      slot_t next_slot;
      next_slot        = load[i] ? back.slot : slot[i];
      same_row_next[i] = next_slot.row == (next_slot.bank[1] ? lookup_row_b : lookup_row_a);
      for (int b = 0; b < 4; b++) begin
        slot_queued_next[b] = slot_queued_next[b] | (valid_next[i] & same_row_next[i] & (next_slot.bank == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    same_row    <= same_row_next;
    slot_queued <= slot_queued_next;
  end

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      coalesce[i] = back_valid & valid[i] & same_row[i] & (slot[i].bank == back.slot.bank);
    end
  end

  assign append = back_valid & ~slot_queued[back.slot.bank];

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  // Head and tail positions are one-hot. The head is held back for a cycle in
  // which the write-back stage replaces it, so that the newer entry is the one
  // written.
  always_comb begin
    head       = '0;
    head_ready = |(head_position & valid & ~coalesce);
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (head_position[i]) begin
        head.slot        = head.slot | slot[i];
        head.entry       = head.entry | entry[i];
        head.key_write   = head.key_write | key_write[i];
        head.state_write = head.state_write | state_write[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid         <= '0;
      head_position <= WRITE_DEPTH'(1);
      tail_position <= WRITE_DEPTH'(1);
      count         <= '0;
    end else begin
      valid <= valid_next;
      if (issue) begin
        head_position <= {head_position[LAST-1:0], head_position[LAST]};
      end
      if (append) begin
        tail_position <= {tail_position[LAST-1:0], tail_position[LAST]};
      end
      count <= count + 5'(append) - 5'(issue);
    end
  end

  // Overflow check. The flag starts at 0 and only the reset sets it, so a
  // random start state is not judged before the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset) begin
      assert (!(append && !issue && count == 5'(WRITE_DEPTH)));
    end
  end

  // Each entry has its own clock gate, since an entry is loaded only by a
  // write to it. A coalesced write keeps the macro enables of the older one.
  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : entries
    assign load[i] = coalesce[i] | (append & tail_position[i]);

    spe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    slot_t  stored_slot;
    entry_t stored_entry;
    logic   stored_key_write;
    logic   stored_state_write;

    always_ff @(posedge entry_clk[i]) begin
      stored_slot        <= back.slot;
      stored_entry       <= back.entry;
      stored_key_write   <= back.key_write | (coalesce[i] & stored_key_write);
      stored_state_write <= back.state_write | (coalesce[i] & stored_state_write);
    end

    assign slot[i]        = stored_slot;
    assign entry[i]       = stored_entry;
    assign entry_bank[i]  = stored_slot.bank;
    assign entry_row[i]   = stored_slot.row;
    assign entry_later[i] = dynamic_of(stored_entry);
    assign key_write[i]   = stored_key_write;
    assign state_write[i] = stored_state_write;
  end

  // ---------------------------------------------------------------------------
  // Moved slot
  // ---------------------------------------------------------------------------
  // Only an insert or displacement step changes a key, and such a step starts
  // only with the queue empty, so at most one queued write carries a new key.
  // Its entry is kept here for forwarding.
  always_ff @(posedge clk) begin
    if (reset) begin
      moved_valid <= 1'b0;
    end else if (back_valid && back.moved) begin
      moved_valid <= 1'b1;
    end else if (issue && head.slot == moved_slot) begin
      moved_valid <= 1'b0;
    end
  end

  spe_clock_gate moved_gate (
    .clk         (clk),
    .enable      (back_valid & back.moved),
    .test_enable (scan_en),
    .gated_clk   (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    moved_slot  <= back.slot;
    moved_entry <= back.entry;
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  // Every write that is queued or in the write-back stage while a lookup is in
  // the read stage is newer than the word that the lookup read, including one
  // issued in that cycle. Their entries are marked here and read in the merge
  // stage. A write that the write-back stage adds meanwhile either replaces a
  // marked entry for the same slot or takes the tail, which is then marked.
  always_comb begin
    back_mine = 1'b0;
    for (int b = 0; b < 4; b++) begin
      slot_t read_slot;
      read_slot.bank = 2'(b);
      read_slot.row  = (b < 2) ? read_row_a : read_row_b;
      back_mine      = back_mine | (back.slot == read_slot);
    end
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      match_next[i] = valid[i] & (entry_row[i] == (entry_bank[i][1] ? read_row_b : read_row_a));
    end
    match_next = match_next | ({WRITE_DEPTH{append & back_mine}} & tail_position);
  end

  // The moved slot is compared in the read stage, as the lookup saw it there,
  // before an issue in that cycle could clear it. A new moved write comes only
  // after the old one has left the queue, so it takes the place of the old.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_t read_slot;
      read_slot.bank = 2'(b);
      read_slot.row  = (b < 2) ? read_row_a : read_row_b;
      if (back_valid && back.moved) begin
        moved_match_next[b] = back.slot == read_slot;
      end else begin
        moved_match_next[b] = moved_valid & (moved_slot == read_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    match       <= match_next;
    moved_match <= moved_match_next;
  end

  // The fields of each bank's marked writes are gathered from the registers,
  // and the hit of the merge stage picks among the four banks last.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      later_hit[b]   = 1'b0;
      later_valid[b] = 1'b0;
      later_state[b] = '0;
      later_age[b]   = '0;
      later_bank[b]  = '0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        dynamic_t fields;
        logic     in_bank;
        fields         = entry_later[i];
        in_bank        = match[i] & (entry_bank[i] == 2'(b));
        later_hit[b]   = later_hit[b] | in_bank;
        later_valid[b] = later_valid[b] | (in_bank & fields.valid);
        later_state[b] = later_state[b] | ({2{in_bank}} & fields.state);
        later_age[b]   = later_age[b] | ({8{in_bank}} & fields.age);
        later_bank[b]  = later_bank[b] | ({$bits(dynamic_t){in_bank}} & fields);
      end
    end
  end

  always_comb begin
    later = '0;
    for (int b = 0; b < 4; b++) begin
      later = later | ({$bits(dynamic_t){hit[b]}} & later_bank[b]);
    end
  end

endmodule
