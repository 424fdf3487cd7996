// ----------------------------------------------------------------------------
// spe_events.sv: round-robin merge of the slice event ports
// ----------------------------------------------------------------------------

// A taken beat is captured at the spine centre and moves to the event register
// at the east end in the next free cycle. sev_ready is a register, so a beat
// can be granted only when the capture register is sure to be free in the
// next cycle, which is decided without evt_ready. A slice shows a waiting beat
// every second cycle, so a grant stands for two cycles unless a beat is taken.
// After a first beat only its slice is granted until the second beat is taken.
module spe_events #(
    parameter int SLICES = 8
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     stop_n,
    input  logic [SLICES-1:0]        sev_valid,
    output logic [SLICES-1:0]        sev_ready,
    input  logic [SLICES-1:0][127:0] sev_data,
    output logic                     evt_valid,
    input  logic                     evt_ready,
    output logic [127:0]             evt_data,
    output logic                     event_sent
);

    logic [SLICES-1:0] seen_q;
    logic [SLICES-1:0] pending;
    logic [SLICES-1:0] taken;
    logic              take;
    logic [2:0]        taken_slice;
    logic [127:0]      beat;
    logic              capture_valid_q;
    logic [127:0]      capture_q;
    logic              event_free;
    logic              move;
    logic              free_next;
    logic              hold_q;
    logic              lock_q;
    logic [2:0]        lock_slice_q;
    logic [2:0]        last_q;
    logic              pick_found;
    logic [2:0]        pick;
    logic [SLICES-1:0] grant;
    logic              hold;
    logic              new_grant;

    assign pending = sev_valid | seen_q;
    assign taken   = sev_valid & sev_ready;
    assign take    = |taken;

    // Granted beat, with the slice number filled in
    always_comb begin
        beat        = '0;
        taken_slice = '0;
        for (int s = 0; s < SLICES; s++) begin
            if (sev_ready[s]) begin
                beat        = beat | sev_data[s];
                taken_slice = taken_slice | 3'(s);
            end
        end
        beat[123:121] = taken_slice;
    end

    // Round robin after the slice granted last
    always_comb begin
        pick_found = 1'b0;
        pick       = last_q;
        for (int step = 1; step <= SLICES; step++) begin
            int index;
            index = (int'(last_q) + step) % SLICES;
            if (!pick_found && pending[index]) begin
                pick_found = 1'b1;
                pick       = 3'(index);
            end
        end
    end

    // Next grant
    assign event_free = ~evt_valid | evt_ready;
    assign move       = capture_valid_q & event_free;
    assign free_next  = ~take & (~capture_valid_q | ~evt_valid);

    always_comb begin
        grant     = '0;
        hold      = 1'b0;
        new_grant = 1'b0;
        if (free_next) begin
            if (lock_q) begin
                grant[lock_slice_q] = 1'b1;
            end else if (|sev_ready && !hold_q) begin
                grant = sev_ready;
                hold  = 1'b1;
            end else if (pick_found) begin
                grant[pick] = 1'b1;
                new_grant   = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seen_q          <= '0;
            hold_q          <= 1'b0;
            lock_q          <= 1'b0;
            lock_slice_q    <= '0;
            last_q          <= '0;
            capture_valid_q <= 1'b0;
        end else begin
            seen_q <= sev_valid;
            hold_q <= hold;
            if (new_grant) begin
                last_q <= pick;
            end
            if (take) begin
                lock_q       <= beat[127];
                lock_slice_q <= taken_slice;
            end
            capture_valid_q <= take | (capture_valid_q & ~event_free);
        end
    end

    // Both handshakes fall with the root of the reset tree, one edge ahead of
    // this unit's leaf, so that no beat moves at the edge at which the merge
    // is reset.
    always_ff @(posedge clk) begin
        if (!reset_n || !stop_n) begin
            sev_ready <= '0;
            evt_valid <= 1'b0;
        end else begin
            sev_ready <= grant;
            evt_valid <= move | (evt_valid & ~evt_ready);
        end
    end

    // The capture register is free whenever a slice holds a grant, so it
    // loads on the grant alone and sev_valid stays off its 128-bit enable.
    always_ff @(posedge clk) begin
        if (|sev_ready) begin
            capture_q <= beat;
        end
        if (move) begin
            evt_data <= capture_q;
        end
    end

    // Second beats taken, a cycle late, for the event counter
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_sent <= 1'b0;
        end else begin
            event_sent <= evt_valid & evt_ready & ~evt_data[127];
        end
    end

endmodule
