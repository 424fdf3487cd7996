// ----------------------------------------------------------------------------
// spe_siphalf.sv: half of a SipHash round
// ----------------------------------------------------------------------------

// SECOND = 0 gives the half with rotations 13 and 16, SECOND = 1 the half with
// 17 and 21. Each half holds one 64-bit add on every path.
module spe_siphalf #(
    parameter bit SECOND = 1'b0
) (
    input  logic [63:0] v0_in,
    input  logic [63:0] v1_in,
    input  logic [63:0] v2_in,
    input  logic [63:0] v3_in,
    output logic [63:0] v0_out,
    output logic [63:0] v1_out,
    output logic [63:0] v2_out,
    output logic [63:0] v3_out
);

    logic [63:0] sum0;
    logic [63:0] sum2;

    if (!SECOND) begin : first_half
        assign sum0   = v0_in + v1_in;
        assign sum2   = v2_in + v3_in;
        assign v0_out = {sum0[31:0], sum0[63:32]};
        assign v1_out = {v1_in[50:0], v1_in[63:51]} ^ sum0;
        assign v2_out = sum2;
        assign v3_out = {v3_in[47:0], v3_in[63:48]} ^ sum2;
    end else begin : second_half
        assign sum0   = v0_in + v3_in;
        assign sum2   = v2_in + v1_in;
        assign v0_out = sum0;
        assign v1_out = {v1_in[46:0], v1_in[63:47]} ^ sum2;
        assign v2_out = {sum2[31:0], sum2[63:32]};
        assign v3_out = {v3_in[42:0], v3_in[63:43]} ^ sum0;
    end

endmodule
