// ----------------------------------------------------------------------------
// spe_tb_cells.sv: kit clock gate model for bench builds outside sign-off
// ----------------------------------------------------------------------------

// The kit's own model is built on a table primitive. The latch is open while
// the clock is low and holds the enable through the high phase.
module ICGx4_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
