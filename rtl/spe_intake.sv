// ----------------------------------------------------------------------------
// spe_intake.sv: acceptance register and admission control
// ----------------------------------------------------------------------------

// Admission keeps room in the output buffer for every accepted descriptor. The
// count holds the descriptors accepted up to the previous edge less those sent
// up to this one. A descriptor is assumed accepted at this edge whenever
// din_ready was high, which keeps din_valid off the din_ready path.
module spe_intake #(
    parameter int BUFFER_DEPTH = 14
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         stop_n,
    input  logic         din_valid,
    output logic         din_ready,
    input  logic [223:0] din_data,
    input  logic         sent,
    input  logic         slices_room,
    input  logic         slices_idle,
    output logic         accepted,
    output logic [223:0] accepted_data
);

    localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

    logic [COUNT_WIDTH-1:0] count_q;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH:0]   worst;

    // Acceptance register
    always_ff @(posedge clk) begin
        accepted_data <= din_data;
        if (!reset_n) begin
            accepted <= 1'b0;
        end else begin
            accepted <= din_valid & din_ready;
        end
    end

    // Descriptors in flight
    assign count_next = count_q + COUNT_WIDTH'(accepted) - COUNT_WIDTH'(sent);
    assign worst      = (COUNT_WIDTH + 1)'(count_next) + (COUNT_WIDTH + 1)'(din_ready) + 1'b1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_q <= '0;
        end else begin
            count_q <= count_next;
        end
    end

    // din_ready falls with the root of the reset tree, one edge ahead of this
    // unit's leaf, so that no descriptor is taken at the edge at which the
    // acceptance register is reset.
    always_ff @(posedge clk) begin
        if (!reset_n || !stop_n) begin
            din_ready <= 1'b0;
        end else begin
            din_ready <= (worst <= (COUNT_WIDTH + 1)'(BUFFER_DEPTH)) & slices_room & ~slices_idle;
        end
    end

endmodule
