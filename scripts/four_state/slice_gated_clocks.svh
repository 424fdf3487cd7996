// ----------------------------------------------------------------------------
// slice_gated_clocks.svh: every gated clock of one slice
// ----------------------------------------------------------------------------

`define SLICE_GATE_COUNT 80

// Root gate, bank read gates, queue and held-flow gates, in that order
`define SLICE_GATED_CLOCKS(slice) { \
  slice.gated_clk, \
  slice.banks[0].bank.read_clk, \
  slice.banks[1].bank.read_clk, \
  slice.banks[2].bank.read_clk, \
  slice.banks[3].bank.read_clk, \
  slice.write_queue.entry_clk, \
  slice.write_queue.moved_clk, \
  slice.insert_queue.fixed_clk, \
  slice.insert_queue.dynamic_clk, \
  slice.event_queue.entries[0].entry_clk, \
  slice.event_queue.entries[1].entry_clk, \
  slice.engine.held_fixed_clk, \
  slice.engine.held_dynamic_clk }
