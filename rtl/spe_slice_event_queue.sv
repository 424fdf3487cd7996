// ----------------------------------------------------------------------------
// spe_slice_event_queue.sv: slice events and their two-beat output
// ----------------------------------------------------------------------------
module spe_slice_event_queue
  import spe_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Event from the merge stage
  input  logic         push,
  input  event_t       pushed,
  output logic         room,
  output logic         busy,

  // Event port
  output logic         sev_valid,
  input  logic         sev_ready,
  output logic [127:0] sev_data
);

  // Two entries, one on the port and one waiting, with one-bit pointers
  localparam int DEPTH = 2;

  logic [DEPTH-1:0]       valid;
  event_t                 queue [DEPTH];
  logic                   head_index;
  logic                   tail_index;
  logic                   ready;
  logic                   check;
  logic                   beat;

  logic                   taken;
  logic                   pop;
  logic                   show;
  logic                   show_index;
  logic                   show_beat;
  event_t                 shown;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  assign room = ~&valid;
  assign busy = |valid | sev_valid | check;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid      <= '0;
      head_index <= 1'b0;
      tail_index <= 1'b0;
    end else begin
      if (pop) begin
        valid[head_index] <= 1'b0;
        head_index        <= ~head_index;
      end
      if (push) begin
        valid[tail_index] <= 1'b1;
        tail_index        <= ~tail_index;
      end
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
      assert (!(push && &valid));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic   entry_clk;
    event_t stored;

    spe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & (tail_index == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pushed;
    end

    assign queue[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------
  // Both sides register the port, so a beat is shown for one cycle and the
  // registered ready of the next cycle tells whether it was taken. A beat not
  // taken is shown again, so a beat moves at most every second cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= sev_ready;
    end
  end

  assign taken = check & ready;
  assign pop   = taken & beat;

  always_comb begin
    show       = 1'b0;
    show_index = head_index;
    show_beat  = 1'b0;
    if (check) begin
      show       = ~pop | valid[~head_index];
      show_index = pop ? ~head_index : head_index;
      show_beat  = beat ^ taken;
    end else if (!sev_valid) begin
      show = valid[head_index];
    end
  end

  assign shown = queue[show_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      sev_valid <= 1'b0;
      sev_data  <= '0;
      check     <= 1'b0;
      beat      <= 1'b0;
    end else begin
      sev_valid <= show;
      check     <= sev_valid;
      if (show) begin
        beat <= show_beat;
      end
      if (!show) begin
        sev_data <= '0;
      end else if (!show_beat) begin
        sev_data <= {1'b1, 1'b0, shown.kind, 3'd0, shown.flow.state, shown.flow.ws_proxy,
                     shown.flow.ws_server, shown.flow.age, shown.flow.ws_client, 4'd0, shown.flow.key};
      end else begin
        sev_data <= {1'b0, 1'b0, shown.kind, 3'd0, 89'd0, shown.flow.offset};
      end
    end
  end

endmodule
