// ----------------------------------------------------------------------------
// spe_delay.sv: descriptor delay line behind the root gate
// ----------------------------------------------------------------------------

// The records shift on the gated clock without reset or enable. The valid bits
// shift on the free clock and tell which records hold a descriptor.
module spe_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic                        clk,
    input  logic                        gated_clk,
    input  logic                        reset_n,
    input  logic                        valid_in,
    input  logic [WIDTH-1:0]            data_in,
    output logic [DEPTH-1:0]            valid,
    output logic [DEPTH-1:0][WIDTH-1:0] data
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[DEPTH-2:0], valid_in};
        end
    end

    always_ff @(posedge gated_clk) begin
        data <= {data[DEPTH-2:0], data_in};
    end

endmodule
