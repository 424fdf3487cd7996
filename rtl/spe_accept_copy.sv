// ----------------------------------------------------------------------------
// spe_accept_copy.sv: copy of the acceptance register for the root clock gates
// ----------------------------------------------------------------------------

// The root gates of the cookie unit and the delay line take their clock from
// the trunk root, about 650 ps before the registers' clock arrives, so their
// enables have about a third of the period from a register's clock pin. This
// register holds the same value as the intake's acceptance register and drives
// only the two enables, so that it can stand beside the gates while the
// intake's register stays with its other loads. It is instantiated with
// keep_hierarchy, which keeps synthesis from merging it with its twin.
module spe_accept_copy (
    input  logic clk,
    input  logic reset_n,
    input  logic din_valid,
    input  logic din_ready,
    output logic accepted
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            accepted <= 1'b0;
        end else begin
            accepted <= din_valid & din_ready;
        end
    end

endmodule
