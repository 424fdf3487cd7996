// ----------------------------------------------------------------------------
// spe_reset.sv: reset synchronizer and pipelined reset tree
// ----------------------------------------------------------------------------

// The reset leaves are active low and release in the same cycle, four cycles
// after the synchronizer first samples the pin high. The root is also an
// output, one cycle ahead of the leaves, for the handshake outputs at the
// ports, which must be low before the logic behind them takes the reset.
module spe_reset #(
    parameter int LEAVES = 1
) (
    input  logic              clk,
    input  logic              reset_n_pin,
    output logic              root_n,
    output logic [LEAVES-1:0] reset_n
);

    logic synced_n;
    logic root_n_q;

    spe_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .data_in  (reset_n_pin),
        .data_out (synced_n)
    );

    always_ff @(posedge clk) begin
        root_n_q <= synced_n;
    end

    assign root_n = root_n_q;

    // Each leaf is its own register, placed near the logic that it resets,
    // so synthesis must not merge the leaves.
    for (genvar i = 0; i < LEAVES; i++) begin : leaves
        logic leaf_n_q;

        (* keep *) always_ff @(posedge clk) begin
            leaf_n_q <= root_n_q;
        end

        assign reset_n[i] = leaf_n_q;
    end

endmodule
