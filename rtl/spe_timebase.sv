// ----------------------------------------------------------------------------
// spe_timebase.sv: timebase counter, Gray register and in-reset flag
// ----------------------------------------------------------------------------

module spe_timebase (
    input  logic        tb_clk,
    input  logic        tb_rst_n,
    output logic [31:0] gray,
    output logic        in_reset
);

    logic        reset_n;
    logic        clear_q;
    logic [31:0] count_q;
    logic [31:0] count_next;

    spe_reset #(
        .LEAVES (1)
    ) u_reset (
        .clk         (tb_clk),
        .reset_n_pin (tb_rst_n),
        .root_n      (),
        .reset_n     (reset_n)
    );

    // Reset sequence
    // The flag rises one cycle before the Gray register clears and falls with
    // the first count after the reset, so the core sees the flag before any
    // Gray bit jumps.
    always_ff @(posedge tb_clk) begin
        clear_q  <= ~reset_n;
        in_reset <= ~reset_n | clear_q;
    end

    // Count and Gray code
    assign count_next = count_q + 32'd1;

    always_ff @(posedge tb_clk) begin
        if (clear_q) begin
            count_q <= '0;
            gray    <= '0;
        end else if (reset_n) begin
            count_q <= count_next;
            gray    <= count_next ^ (count_next >> 1);
        end
    end

endmodule
