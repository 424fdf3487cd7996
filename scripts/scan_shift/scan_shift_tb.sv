// ----------------------------------------------------------------------------
// scan_shift_tb.sv: scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// SCAN_TOP selects the top level, else the slice is simulated. The chain
// macros come from the include file that chains.tcl writes.
`include "chains.svh"

module scan_shift_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Shift runs at 100 MHz on both clocks. In Icarus every flop starts
  // unknown, so a scan output must stay unknown until the first pattern bit
  // reaches it. Verilator has two states, and there the pattern alone
  // decides the length.
  localparam int  CHAINS  = `SCAN_CHAINS;
  localparam int  PATTERN = 256;
  localparam int  CYCLES  = `SCAN_LONGEST + PATTERN;
  localparam real PERIOD  = 10.0;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  logic         tb_clk;
  logic         din_ready;
  logic         dout_valid;
  logic [239:0] dout_data;
  logic         evt_valid;
  logic [127:0] evt_data;

  assign tb_clk = clk;

  spe dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .tb_clk     (tb_clk),
    .tb_rst_n   (1'b1),
    .din_valid  (1'b0),
    .din_ready  (din_ready),
    .din_data   (224'd0),
    .dout_valid (dout_valid),
    .dout_ready (1'b0),
    .dout_data  (dout_data),
    .evt_valid  (evt_valid),
    .evt_ready  (1'b0),
    .evt_data   (evt_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic         rsp_valid;
  logic         rsp_hit;
  logic [1:0]   rsp_state;
  logic [1:0]   rsp_bank;
  logic [31:0]  rsp_offset;
  logic [3:0]   rsp_ws_proxy;
  logic [3:0]   rsp_ws_server;
  logic [2:0]   rsp_ws_client;
  logic         rsp_room;
  logic         rsp_idle;
  logic         sev_valid;
  logic [127:0] sev_data;

  spe_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wake           (1'b0),
    .req_valid      (1'b0),
    .req_op         (2'd0),
    .req_key        (96'd0),
    .req_row_a      (8'd0),
    .req_row_b      (8'd0),
    .req_seq        (32'd0),
    .req_ws         (4'd0),
    .req_tick       (1'b0),
    .req_age_now    (8'd0),
    .req_age_limit  (8'd0),
    .req_move_limit (4'd0),
    .req_write_wait (4'd0),
    .ins_valid      (1'b0),
    .ins_key        (96'd0),
    .ins_row_a      (8'd0),
    .ins_row_b      (8'd0),
    .ins_cookie     (32'd0),
    .ins_ws         (4'd0),
    .ins_ws_client  (3'd0),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_state      (rsp_state),
    .rsp_bank       (rsp_bank),
    .rsp_offset     (rsp_offset),
    .rsp_ws_proxy   (rsp_ws_proxy),
    .rsp_ws_server  (rsp_ws_server),
    .rsp_ws_client  (rsp_ws_client),
    .rsp_room       (rsp_room),
    .rsp_idle       (rsp_idle),
    .sev_valid      (sev_valid),
    .sev_ready      (1'b0),
    .sev_data       (sev_data)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes its own pseudo-random bits for PATTERN cycles and zeros
  // after, which keeps the simulation quiet while the bits travel. Bit n is
  // applied before rising edge n, so after edge m a chain of length L shows
  // bit m - L + 1.
  // Icarus takes no unpacked array parameters, so these are variables.
  int   lengths [CHAINS];
  bit   inversions [CHAINS];
  bit   sent [CHAINS][CYCLES + 1];
  logic seen [CHAINS][CYCLES + 1];
  int   cycle = 0;

  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    lengths    = `SCAN_LENGTHS;
    inversions = `SCAN_INVERSIONS;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    for (int bit_index = 1; bit_index <= CYCLES; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][bit_index] = bit_index <= PATTERN ? state[chain][7] : 1'b0;
      end
    end

    for (cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A chain passes when its output is unknown after every edge before the
  // chain's length and shows the bits, with the chain's inversion, after
  // every edge from there on. A failing chain's output is matched against
  // the pseudo-random bits at every other delay to show its real length.
  // Icarus gives a wrong $isunknown on an element of an unpacked array.
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic int errors_at(int chain, int delay, bit invert, int last_edge);
    int errors = 0;
    for (int edge_index = delay; edge_index <= last_edge; edge_index++) begin
      if (seen[chain][edge_index] !== (sent[chain][edge_index - delay + 1] ^ invert))
        errors++;
    end
    return errors;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      int early = 0;
      int first_known = 0;
      int errors;
      for (int edge_index = 1; edge_index <= CYCLES; edge_index++) begin
        if (known(seen[chain][edge_index]) && first_known == 0)
          first_known = edge_index;
`ifndef VERILATOR
        if (edge_index < length && known(seen[chain][edge_index]))
          early++;
`endif
      end
      errors = (length < 1 || length > CYCLES - PATTERN + 1) ? CYCLES
             : errors_at(chain, length, inversions[chain], CYCLES);
      if (errors == 0 && early == 0) begin
`ifdef VERILATOR
        $display("SCAN_SHIFT INFO: chain %0d length %0d, %0d bits checked", chain, length, CYCLES - length + 1);
`else
        $display("SCAN_SHIFT INFO: chain %0d length %0d, first bit after edge %0d, %0d bits checked",
                 chain, length, first_known, CYCLES - length + 1);
`endif
      end else begin
        int best_delay = 0;
        int best_errors = PATTERN + 1;
        bit best_invert = 1'b0;
        failed++;
        for (int delay = 1; delay <= CYCLES - PATTERN + 1; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            int trial = errors_at(chain, delay, invert, delay + PATTERN - 1);
            if (trial < best_errors) begin
              best_errors = trial;
              best_delay  = delay;
              best_invert = invert;
            end
          end
        end
        $display("SCAN_SHIFT ERROR: chain %0d length %0d: %0d wrong bits, %0d known early, first known after edge %0d",
                 chain, length, errors, early, first_known);
        $display("SCAN_SHIFT ERROR: chain %0d matches best at a delay of %0d edges, inversion %0d, %0d of %0d bits wrong",
                 chain, best_delay, best_invert, best_errors, PATTERN);
      end
    end
    if (failed == 0)
      $display("SCAN_SHIFT SIM PASS: %0d chains, %0d edges", CHAINS, CYCLES);
    else
      $display("SCAN_SHIFT SIM FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
