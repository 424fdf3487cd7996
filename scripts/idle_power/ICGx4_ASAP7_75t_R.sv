// ----------------------------------------------------------------------------
// ICGx4_ASAP7_75t_R.sv: clock gate model for the activity simulation
// ----------------------------------------------------------------------------
// The kit's own model uses a primitive that Verilator does not take, so the
// gate is modelled as its latch and AND.
module ICGx4_ASAP7_75t_R (
  output wire  GCLK,
  input  wire  CLK,
  input  wire  ENA,
  input  wire  SE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
