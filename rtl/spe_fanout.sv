// ----------------------------------------------------------------------------
// spe_fanout.sv: slice configuration and aging tick registers
// ----------------------------------------------------------------------------

// The move limit reaches the slices one cycle after its register is written,
// in step with the insert bus, so an insert sees the limit of its own time.
module spe_fanout (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       tick,
    input  logic [7:0] tick_count,
    input  logic [7:0] age_limit,
    input  logic [3:0] move_limit,
    input  logic [3:0] write_wait,
    output logic       req_tick,
    output logic [7:0] req_age_now,
    output logic [7:0] req_age_limit,
    output logic [3:0] req_move_limit,
    output logic [3:0] req_write_wait
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            req_tick       <= 1'b0;
            req_age_now    <= '0;
            req_age_limit  <= '0;
            req_move_limit <= '0;
            req_write_wait <= '0;
        end else begin
            req_tick       <= tick;
            req_age_now    <= tick_count;
            req_age_limit  <= age_limit;
            req_move_limit <= move_limit;
            req_write_wait <= write_wait;
        end
    end

endmodule
