// ----------------------------------------------------------------------------
// spe_time.sv: core time from the timebase and the aging tick
// ----------------------------------------------------------------------------

module spe_time (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [31:0] tb_gray,
    input  logic        tb_in_reset,
    input  logic [4:0]  tick_bit,
    input  logic        tick_bit_write,
    output logic [31:0] now,
    output logic        now_valid,
    output logic        tick,
    output logic [7:0]  tick_count
);

    logic [31:0] gray_synced;
    logic        in_reset_synced;
    logic [31:0] binary;
    logic [31:0] decoded_q;
    logic [31:0] offset_q;
    logic [1:0]  hold_count_q;
    logic        freeze;
    logic        now_bit;
    logic        last_bit_q;
    logic        armed_q;

    // Crossing
    spe_sync #(
        .WIDTH (33)
    ) u_sync (
        .clk      (clk),
        .data_in  ({tb_in_reset, tb_gray}),
        .data_out ({in_reset_synced, gray_synced})
    );

    // Gray decode
    always_comb begin
        binary = gray_synced;
        binary = binary ^ (binary >> 1);
        binary = binary ^ (binary >> 2);
        binary = binary ^ (binary >> 4);
        binary = binary ^ (binary >> 8);
        binary = binary ^ (binary >> 16);
    end

    always_ff @(posedge clk) begin
        decoded_q <= binary;
    end

    // Freeze
    // Time stands still while the timebase is in reset and for three cycles
    // after, which covers the synchronizer and the decode register. The offset
    // taken in the last frozen cycle lets time go on from the frozen value.
    assign freeze = in_reset_synced | (hold_count_q != 2'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hold_count_q <= 2'd0;
            offset_q     <= '0;
            now          <= '0;
            now_valid    <= 1'b0;
        end else begin
            if (in_reset_synced) begin
                hold_count_q <= 2'd3;
            end else if (hold_count_q != 2'd0) begin
                hold_count_q <= hold_count_q - 2'd1;
            end
            if (!in_reset_synced && hold_count_q == 2'd1) begin
                offset_q <= now - decoded_q;
            end
            if (!freeze) begin
                now       <= decoded_q + offset_q;
                now_valid <= 1'b1;
            end
        end
    end

    // Aging tick
    // A write of the tick bit disarms the tick for one cycle, so that moving
    // to another bit of now is not taken for a change of the bit.
    assign now_bit = now[tick_bit];

    always_ff @(posedge clk) begin
        last_bit_q <= now_bit;
        if (!reset_n) begin
            armed_q    <= 1'b0;
            tick       <= 1'b0;
            tick_count <= '0;
        end else begin
            armed_q <= now_valid & ~tick_bit_write;
            tick    <= armed_q & (now_bit != last_bit_q);
            if (armed_q && now_bit != last_bit_q) begin
                tick_count <= tick_count + 8'd1;
            end
        end
    end

endmodule
