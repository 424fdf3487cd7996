// ----------------------------------------------------------------------------
// spe_slice_bank.sv: one bank and its read register
// ----------------------------------------------------------------------------
module spe_slice_bank
  import spe_slice_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // Macro pins
  input  logic [7:0]   address,
  input  logic         key_enable,
  input  logic         key_write,
  input  logic [127:0] key_data,
  input  logic         state_enable,
  input  logic         state_write,
  input  logic [31:0]  state_data,

  // Read register
  input  logic         capture,
  output entry_t       entry
);

  logic [127:0] key_read;
  logic [31:0]  state_read;
  entry_t       memory_entry;
  logic         read_clk;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  spe_sram_key key_memory (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write),
    .address    (address),
    .write_data (key_data),
    .read_data  (key_read)
  );

  spe_sram_state state_memory (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (address),
    .write_data (state_data),
    .read_data  (state_read)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  assign memory_entry = {key_read, state_read[31:2]};

  spe_clock_gate read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    entry <= memory_entry;
  end

endmodule
