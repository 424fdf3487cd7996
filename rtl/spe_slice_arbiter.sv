// ----------------------------------------------------------------------------
// spe_slice_arbiter.sv: bank cycle arbitration and macro pins
// ----------------------------------------------------------------------------
module spe_slice_arbiter
  import spe_slice_pkg::*;
(
  // Lookup in the input register
  input  logic         lookup,
  input  logic [7:0]   lookup_row_a,
  input  logic [7:0]   lookup_row_b,

  // Bank clear
  input  logic         clear_active,
  input  logic [7:0]   clear_row,

  // Oldest queued write
  input  logic         head_ready,
  input  write_t       head,

  // Insert, displacement or sweep step
  input  logic         background_ready,
  input  logic [3:0]   background_banks,
  input  logic [7:0]   background_row_a,
  input  logic [7:0]   background_row_b,

  // Grants
  output logic         issue,
  output logic         background_issue,
  output logic         clear_step,
  output logic [3:0]   capture,

  // Macro pins
  output logic [7:0]   address [4],
  output logic [3:0]   key_enable,
  output logic [3:0]   key_write,
  output logic [127:0] key_data,
  output logic [3:0]   state_enable,
  output logic [3:0]   state_write,
  output logic [31:0]  state_data
);

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // A lookup takes all four banks. Otherwise the oldest queued write goes
  // first, and a background step starts only with the write queue drained.
  assign clear_step       = ~lookup & clear_active;
  assign issue            = ~lookup & ~clear_active & head_ready;
  assign background_issue = ~lookup & ~clear_active & background_ready;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  assign key_data   = {head.entry.key, head.entry.offset};
  assign state_data = clear_active ? 32'd0 : {head.entry.word, 2'd0};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic write_here;
      write_here      = issue & (head.slot.bank == 2'(b));
      capture[b]      = lookup | (background_issue & background_banks[b]);
      key_write[b]    = write_here & head.key_write;
      state_write[b]  = clear_step | (write_here & head.state_write);
      key_enable[b]   = capture[b] | key_write[b];
      state_enable[b] = capture[b] | state_write[b];
      if (lookup) begin
        address[b] = (b < 2) ? lookup_row_a : lookup_row_b;
      end else if (clear_active) begin
        address[b] = clear_row;
      end else if (issue) begin
        address[b] = head.slot.row;
      end else begin
        address[b] = (b < 2) ? background_row_a : background_row_b;
      end
    end
  end

endmodule
