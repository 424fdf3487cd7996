// ----------------------------------------------------------------------------
// spe_sync.sv: two-flop synchronizer for each bit
// ----------------------------------------------------------------------------

module spe_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;

    always_ff @(posedge clk) begin
        first_q  <= data_in;
        second_q <= first_q;
    end

    assign data_out = second_q;

endmodule
