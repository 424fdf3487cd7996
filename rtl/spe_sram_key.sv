// ----------------------------------------------------------------------------
// spe_sram_key.sv: 256 x 128 key and offset memory
// ----------------------------------------------------------------------------
module spe_sram_key (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 memory (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
