// ----------------------------------------------------------------------------
// spe_clock_gate.sv: integrated clock gate from the kit
// ----------------------------------------------------------------------------
module spe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
