// ----------------------------------------------------------------------------
// spe_epoch.sv: cookie epochs with their keys, MSS tables and scales
// ----------------------------------------------------------------------------

// The written MSS table, epoch length and proxy window scale hold every write.
// While no key is valid they are copied to the current epoch each cycle, and
// from then on at each boundary, so a write in the cycle of a boundary counts
// as made after it. Only the first key takes effect at once. A later key waits
// in the staged key.
module spe_epoch
    import spe_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic [31:0]  now,
    input  logic         now_valid,
    input  logic [3:0]   key_write,
    input  logic [3:0]   mss_write,
    input  logic         length_write,
    input  logic         synack_write,
    input  logic [31:0]  write_data,
    input  logic [3:0]   written_scale,
    output logic [15:0]  epoch_count,
    output logic [127:0] key,
    output logic         key_valid,
    output logic [127:0] previous_key,
    output logic         previous_key_valid,
    output logic [127:0] mss_table,
    output logic [127:0] previous_mss_table,
    output logic [3:0]   proxy_scale,
    output logic [3:0]   previous_proxy_scale,
    output logic [127:0] written_mss_table,
    output logic [31:0]  written_length,
    output logic         staged
);

    logic         started_q;
    logic [31:0]  start_q;
    logic [31:0]  length_q;
    logic         boundary_q;
    logic         settle_q;
    logic [31:0]  elapsed_q;
    logic         follow;

    logic [95:0]  key_words_q;
    logic [127:0] staged_key_q;
    logic         key_staged_q;
    logic         mss_staged_q;
    logic         length_staged_q;
    logic         scale_staged_q;

    // --------------------------------------------------------------------------
    // Epoch boundary
    // --------------------------------------------------------------------------
    // The elapsed time is registered, and so is the boundary before it acts.
    // The start moves only when the boundary acts, and the elapsed time that
    // follows is one cycle late, so each boundary blocks the next two cycles.
    always_ff @(posedge clk) begin
        elapsed_q <= now - start_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            started_q   <= 1'b0;
            boundary_q  <= 1'b0;
            settle_q    <= 1'b0;
            epoch_count <= '0;
        end else begin
            boundary_q <= started_q & (elapsed_q >= length_q) & ~boundary_q & ~settle_q;
            settle_q   <= boundary_q;
            if (now_valid) begin
                started_q <= 1'b1;
            end
            if (boundary_q) begin
                epoch_count <= epoch_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!started_q || boundary_q) begin
            start_q <= started_q ? start_q + length_q : now;
        end
    end

    // --------------------------------------------------------------------------
    // Written values
    // --------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!reset_n || mss_write[i]) begin
                written_mss_table[32*i +: 32] <= reset_n ? write_data : RESET_MSS_TABLE[32*i +: 32];
            end
        end
        if (!reset_n || length_write) begin
            written_length <= reset_n ? write_data : RESET_EPOCH_LENGTH;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (key_write[i]) begin
                key_words_q[32*i +: 32] <= write_data;
            end
        end
        if (key_write[3]) begin
            staged_key_q <= {write_data, key_words_q};
        end
    end

    // --------------------------------------------------------------------------
    // Current and previous epoch
    // --------------------------------------------------------------------------
    assign follow = ~key_valid | boundary_q;

    always_ff @(posedge clk) begin
        if (follow) begin
            mss_table   <= written_mss_table;
            length_q    <= written_length;
            proxy_scale <= written_scale;
        end
        if (boundary_q) begin
            previous_mss_table   <= mss_table;
            previous_key         <= key;
            previous_proxy_scale <= proxy_scale;
        end
        if ((key_write[3] && !key_valid) || (boundary_q && key_staged_q)) begin
            key <= key_valid ? staged_key_q : {write_data, key_words_q};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            key_valid          <= 1'b0;
            previous_key_valid <= 1'b0;
            key_staged_q       <= 1'b0;
            mss_staged_q       <= 1'b0;
            length_staged_q    <= 1'b0;
            scale_staged_q     <= 1'b0;
        end else begin
            if (key_write[3]) begin
                key_valid <= 1'b1;
            end
            if (boundary_q) begin
                previous_key_valid <= key_valid;
            end
            key_staged_q    <= (key_write[3] & key_valid) | (key_staged_q & ~boundary_q);
            mss_staged_q    <= ((|mss_write) & key_valid) | (mss_staged_q & ~boundary_q);
            length_staged_q <= (length_write & key_valid) | (length_staged_q & ~boundary_q);
            scale_staged_q  <= (synack_write & key_valid) | (scale_staged_q & ~boundary_q);
        end
    end

    assign staged = key_staged_q | mss_staged_q | length_staged_q | scale_staged_q;

endmodule
