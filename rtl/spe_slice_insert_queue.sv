// ----------------------------------------------------------------------------
// spe_slice_insert_queue.sv: admitted flows waiting for their insert
// ----------------------------------------------------------------------------
module spe_slice_insert_queue
  import spe_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // New flow from the insert port
  input  logic        push,
  input  insert_t     pushed,
  output logic [4:0]  count,

  // Rows of the oldest flow, for the insert step in the issue stage
  output logic        head_valid,
  output logic [7:0]  head_row_a,
  output logic [7:0]  head_row_b,

  // Key search, started in the read stage
  input  logic        search,
  input  logic [95:0] search_key,

  // Merge stage: the flow found by the search, or the oldest flow when the
  // insert step takes it
  input  logic        take,
  output logic        found,
  output insert_t     found_flow,
  input  logic        update,
  input  dynamic_t    updated
);

  localparam int LAST = INSERT_DEPTH - 1;

  logic [INSERT_DEPTH-1:0] valid;
  logic [95:0]             key       [INSERT_DEPTH];
  logic [7:0]              row_a     [INSERT_DEPTH];
  logic [7:0]              row_b     [INSERT_DEPTH];
  logic [3:0]              ws_proxy  [INSERT_DEPTH];
  logic [2:0]              ws_client [INSERT_DEPTH];
  logic [31:0]             offset    [INSERT_DEPTH];
  logic [1:0]              state     [INSERT_DEPTH];
  logic [3:0]              ws_server [INSERT_DEPTH];
  logic [7:0]              age       [INSERT_DEPTH];
  logic [INSERT_DEPTH-1:0] head_position;
  logic [INSERT_DEPTH-1:0] tail_position;

  logic [INSERT_DEPTH-1:0] match;
  logic [INSERT_DEPTH-1:0] selected;
  logic [INSERT_DEPTH-1:0] load;
  logic [INSERT_DEPTH-1:0] dynamic_enable;
  logic [INSERT_DEPTH-1:0] fixed_clk;
  logic [INSERT_DEPTH-1:0] dynamic_clk;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // Head and tail positions are one-hot, so no index is decoded on the way to
  // the entry selects and gate enables.
  always_comb begin
    head_valid = |(valid & head_position);
    head_row_a = '0;
    head_row_b = '0;
    for (int i = 0; i < INSERT_DEPTH; i++) begin
      head_row_a = head_row_a | ({8{head_position[i]}} & row_a[i]);
      head_row_b = head_row_b | ({8{head_position[i]}} & row_b[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid         <= '0;
      head_position <= INSERT_DEPTH'(1);
      tail_position <= INSERT_DEPTH'(1);
      count         <= '0;
    end else begin
      valid <= (valid & ~({INSERT_DEPTH{take}} & head_position)) | ({INSERT_DEPTH{push}} & tail_position);
      if (take) begin
        head_position <= {head_position[LAST-1:0], head_position[LAST]};
      end
      if (push) begin
        tail_position <= {tail_position[LAST-1:0], tail_position[LAST]};
      end
      count <= count + 5'(push) - 5'(take);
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
      assert (!(push && !take && count == 5'(INSERT_DEPTH)));
    end
  end

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------
  // The keys are compared in the read stage. An entry taken by the insert step
  // since then is no longer valid in the merge stage and drops out; its flow
  // is then in the write-back stage or has left as an event.
  always_ff @(posedge clk) begin
    for (int i = 0; i < INSERT_DEPTH; i++) begin
      match[i] <= search & valid[i] & (key[i] == search_key);
    end
  end

  assign selected = take ? head_position : (match & valid);
  assign found    = |(match & valid);

  always_comb begin
    found_flow = '0;
    for (int i = 0; i < INSERT_DEPTH; i++) begin
      if (selected[i]) begin
        found_flow.flow.key       = found_flow.flow.key | key[i];
        found_flow.flow.offset    = found_flow.flow.offset | offset[i];
        found_flow.flow.state     = found_flow.flow.state | state[i];
        found_flow.flow.ws_proxy  = found_flow.flow.ws_proxy | ws_proxy[i];
        found_flow.flow.ws_client = found_flow.flow.ws_client | ws_client[i];
        found_flow.flow.ws_server = found_flow.flow.ws_server | ws_server[i];
        found_flow.flow.age       = found_flow.flow.age | age[i];
        found_flow.row_a          = found_flow.row_a | row_a[i];
        found_flow.row_b          = found_flow.row_b | row_b[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The key and rows are written once. The fields that an install or an age
  // refresh changes have a second gate, which opens for every selected entry
  // because the lookup decides on the write too late for a gate enable. The
  // fields then keep their value unless the update is for them.
  for (genvar i = 0; i < INSERT_DEPTH; i++) begin : entries
    logic rewrite;

    assign load[i]           = push & tail_position[i];
    assign dynamic_enable[i] = load[i] | selected[i];
    assign rewrite           = update & selected[i];

    spe_clock_gate fixed_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (fixed_clk[i])
    );

    spe_clock_gate dynamic_gate (
      .clk         (clk),
      .enable      (dynamic_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (dynamic_clk[i])
    );

    logic [95:0] stored_key;
    logic [7:0]  stored_row_a;
    logic [7:0]  stored_row_b;
    logic [3:0]  stored_ws_proxy;
    logic [2:0]  stored_ws_client;
    logic [31:0] stored_offset;
    logic [1:0]  stored_state;
    logic [3:0]  stored_ws_server;
    logic [7:0]  stored_age;

    always_ff @(posedge fixed_clk[i]) begin
      stored_key       <= pushed.flow.key;
      stored_row_a     <= pushed.row_a;
      stored_row_b     <= pushed.row_b;
      stored_ws_proxy  <= pushed.flow.ws_proxy;
      stored_ws_client <= pushed.flow.ws_client;
    end

    // The hold is written as an AND-OR, which synthesis keeps in the data
    // path. A mux would be read as a register enable, which clock gating could
    // turn back into a gate on the late update.
    always_ff @(posedge dynamic_clk[i]) begin
      if (load[i]) begin
        stored_offset    <= pushed.flow.offset;
        stored_state     <= pushed.flow.state;
        stored_ws_server <= pushed.flow.ws_server;
        stored_age       <= pushed.flow.age;
      end else begin
        stored_offset    <= ({32{rewrite}} & updated.offset) | ({32{~rewrite}} & stored_offset);
        stored_state     <= ({2{rewrite}} & updated.state) | ({2{~rewrite}} & stored_state);
        stored_ws_server <= ({4{rewrite}} & updated.ws_server) | ({4{~rewrite}} & stored_ws_server);
        stored_age       <= ({8{rewrite}} & updated.age) | ({8{~rewrite}} & stored_age);
      end
    end

    assign key[i]       = stored_key;
    assign row_a[i]     = stored_row_a;
    assign row_b[i]     = stored_row_b;
    assign ws_proxy[i]  = stored_ws_proxy;
    assign ws_client[i] = stored_ws_client;
    assign offset[i]    = stored_offset;
    assign state[i]     = stored_state;
    assign ws_server[i] = stored_ws_server;
    assign age[i]       = stored_age;
  end

endmodule
