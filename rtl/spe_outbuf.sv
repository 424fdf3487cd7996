// ----------------------------------------------------------------------------
// spe_outbuf.sv: output buffer with the result register
// ----------------------------------------------------------------------------

// DEPTH counts the result register, so the queue behind it holds DEPTH - 1.
// A result goes straight to the result register when the queue is empty and
// the register is free.
module spe_outbuf #(
    parameter int DEPTH = 14
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         stop_n,
    input  logic         write_valid,
    input  logic [239:0] write_data,
    output logic         dout_valid,
    input  logic         dout_ready,
    output logic [239:0] dout_data,
    output logic         sent
);

    localparam int ENTRIES     = DEPTH - 1;
    localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

    logic [239:0]           entry_q [ENTRIES];
    logic [ENTRIES-1:0]     head_q;
    logic [ENTRIES-1:0]     tail_q;
    logic [239:0]           head_data;
    logic [COUNT_WIDTH-1:0] count_q;
    logic                   free;
    logic                   empty;
    logic                   push;
    logic                   pop;

    assign free  = ~dout_valid | dout_ready;
    assign empty = count_q == '0;
    assign pop   = free & ~empty;
    assign push  = write_valid & ~(free & empty);

    // Queue
    // Head and tail are one-hot, so the head is read with an AND-OR tree.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_q  <= ENTRIES'(1);
            tail_q  <= ENTRIES'(1);
            count_q <= '0;
        end else begin
            if (push) begin
                tail_q <= {tail_q[ENTRIES-2:0], tail_q[ENTRIES-1]};
            end
            if (pop) begin
                head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
            end
            count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        end
    end

    // Every result is written at the tail, and it joins the queue only when it
    // does not go straight to the result register. The tail entry is free
    // then, and dout_ready stays off the entries' enables.
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (write_valid && tail_q[i]) begin
                entry_q[i] <= write_data;
            end
        end
    end

    always_comb begin
        head_data = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            head_data = head_data | ({240{head_q[i]}} & entry_q[i]);
        end
    end

    // Transfers reach the intake at the west end a cycle late, which keeps
    // dout_ready off the long wire.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sent <= 1'b0;
        end else begin
            sent <= dout_valid & dout_ready;
        end
    end

    // Result register
    // dout_valid falls with the root of the reset tree, one edge ahead of this
    // unit's leaf, so that no result leaves at the edge at which the queue is
    // reset.
    always_ff @(posedge clk) begin
        if (!reset_n || !stop_n) begin
            dout_valid <= 1'b0;
        end else if (free) begin
            dout_valid <= ~empty | write_valid;
        end
    end

    // The queue goes first, so the choice of data rests on the count alone and
    // dout_ready only enables the load.
    always_ff @(posedge clk) begin
        if (free && (!empty || write_valid)) begin
            dout_data <= empty ? write_data : head_data;
        end
    end

endmodule
