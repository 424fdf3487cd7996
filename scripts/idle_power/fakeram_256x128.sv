// ----------------------------------------------------------------------------
// fakeram_256x128.sv: 256 x 128 SRAM model for the activity simulation
// ----------------------------------------------------------------------------
// The kit's model ORs a write into the old word, so this one writes plainly.
// The read port holds its last word while the macro is not enabled. An
// unknown there would be random in a two-state simulation and would add
// toggles to the logic that the read data feeds.
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] words [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end
  end

endmodule
