// ----------------------------------------------------------------------------
// spe_four_state_tb.sv: four-state reset check of the top level
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`include "slice_gated_clocks.svh"

module spe_four_state_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Reset lengths and the effect time are those of the specification's
  // resets section for both resets asserted together: 67 clk and 8 tb_clk
  // cycles, and 9 cycles from the pin to the last register. Plusargs can
  // change them, and +unknown=PORT leaves an input unknown, as the failing
  // case does.
  localparam int SLICES        = 8;
  localparam int CHAINS        = 2 * SLICES + 1;
  localparam int GATES         = 2 + SLICES * `SLICE_GATE_COUNT;
  localparam int READY_TIMEOUT = 1000;
  localparam int TRAFFIC       = 64;
  localparam int DRAIN         = 100;
  localparam int REPORT_LIMIT  = 10;
  localparam int ABORT_LIMIT   = 200;

  int    reset_cycles       = 67;
  int    tb_reset_cycles    = 8;
  int    effect_cycles      = 9;
  string unknown            = "";
  bit    unknown_din_valid  = 1'b0;
  bit    unknown_dout_ready = 1'b0;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================
  logic              clk = 1'b0;
  logic              tb_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              tb_rst_n = 1'b0;
  logic              din_valid = 1'b0;
  logic              din_ready;
  logic [223:0]      din_data = '0;
  logic              dout_valid;
  logic              dout_ready = 1'b1;
  logic [239:0]      dout_data;
  logic              evt_valid;
  logic              evt_ready = 1'b1;
  logic [127:0]      evt_data;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  // The timebase is asynchronous, so it starts at an odd phase
  initial begin
    #0.3;
    forever #4.0 tb_clk = ~tb_clk;
  end

`ifdef NETLIST
  spe dut (
`else
  spe #(
    .SLICES (SLICES)
  ) dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .tb_clk     (tb_clk),
    .tb_rst_n   (tb_rst_n),
    .din_valid  (din_valid),
    .din_ready  (din_ready),
    .din_data   (din_data),
    .dout_valid (dout_valid),
    .dout_ready (dout_ready),
    .dout_data  (dout_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A synthesized netlist keeps no gate names, so its clock gates go
  // unchecked. SLICE_NETLIST marks RTL with the slices as netlists.
  logic [GATES-1:0] gated_clocks;

`ifdef NETLIST
  assign gated_clocks = '0;
`else
  assign gated_clocks[1:0] = {dut.u_cookie_gate.gated_clk, dut.u_delay_gate.gated_clk};

`ifdef SLICE_NETLIST
  assign gated_clocks[GATES-1:2] = '0;
`else
  for (genvar s = 0; s < SLICES; s++) begin : slice_clocks
    assign gated_clocks[2 + s * `SLICE_GATE_COUNT +: `SLICE_GATE_COUNT] = `SLICE_GATED_CLOCKS(dut.slices[s].u_slice);
  end
`endif
`endif

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets are low from time zero and rise on a falling edge of their
  // own clock, after the given number of rising edges.
  int cycle = 0;
  int tb_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge tb_clk) tb_cycle <= tb_cycle + 1;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("tb_reset_cycles=%d", tb_reset_cycles));
    void'($value$plusargs("effect_cycles=%d", effect_cycles));
    void'($value$plusargs("unknown=%s", unknown));
    // Icarus cannot take a case statement on a string
    if (unknown == "din_valid")
      din_valid = 1'bx;
    else if (unknown == "dout_ready")
      dout_ready = 1'bx;
    else if (unknown == "evt_ready")
      evt_ready = 1'bx;
    else if (unknown == "scan_en")
      scan_en = 1'bx;
    else if (unknown != "") begin
      $display("FOUR_STATE FAIL spe: no input %s", unknown);
      $finish;
    end
    if (unknown != "")
      $display("FOUR_STATE INFO spe: %s left unknown", unknown);
    unknown_din_valid  = unknown == "din_valid";
    unknown_dout_ready = unknown == "dout_ready";
  end

  initial begin
    wait (cycle == reset_cycles);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (tb_cycle == tb_reset_cycles);
    @(negedge tb_clk) tb_rst_n = 1'b1;
  end

  // ==========================================================================
  // Traffic after the bank clear
  // ==========================================================================
  // Descriptors of kind 2 and configuration reads reach no slice, so the
  // memories, whose kit model leaves cleared rows unknown, are never read.
  int ready_cycle = -1;
  int accepted = 0;
  int delivered = 0;
  logic [31:0] pattern = 32'h1d87_2b41;

  function automatic logic [31:0] next_pattern(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  always @(negedge clk) begin
    if (rst_n && ready_cycle < 0 && din_ready === 1'b1)
      ready_cycle = cycle;
    if (ready_cycle >= 0 && cycle >= ready_cycle + 4 && accepted < TRAFFIC) begin
      pattern = next_pattern(pattern);
      if (!unknown_din_valid) begin
        din_valid = pattern[0] | pattern[1];
        din_data  = {pattern[2] ? 2'd1 : 2'd2, 14'd0, 8'(accepted % 20), pattern[7:0], {6{pattern}}};
      end
      if (!unknown_dout_ready)
        dout_ready = pattern[3] | pattern[4];
    end else if (accepted >= TRAFFIC) begin
      if (!unknown_din_valid)
        din_valid = 1'b0;
      if (!unknown_dout_ready)
        dout_ready = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (din_valid === 1'b1 && din_ready === 1'b1) begin
      accepted <= accepted + 1;
    end
    if (dout_valid === 1'b1 && dout_ready === 1'b1)
      delivered <= delivered + 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every control output must be 0 or 1 from the effect time on. The three
  // handshake outputs must also be low while the core reset is applied and
  // until the bank clear has ended. Every gated clock must be known while clk
  // is high, since Icarus takes an edge to x for a rising edge. A run ends
  // early once ABORT_LIMIT unknown samples are seen.
  int samples = 0;
  int unknown_samples = 0;
  int low_errors = 0;
  int gate_samples = 0;
  int gate_errors = 0;
  int gate_cycles = 0;
  int first_checked = -1;
  int dout_data_unknown = 0;
  int evt_data_unknown = 0;
  int last_cycle;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("FOUR_STATE ERROR spe: %s is %b in cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= effect_cycles && cycle <= last_cycle) begin
      if (first_checked < 0)
        first_checked = cycle;
      samples++;
      note_unknown("din_ready", din_ready);
      note_unknown("dout_valid", dout_valid);
      note_unknown("evt_valid", evt_valid);
      for (int chain = 0; chain < CHAINS; chain++)
        note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);

      if (!rst_n || ready_cycle < 0) begin
        if (din_ready !== 1'b0 && !rst_n || dout_valid !== 1'b0 || evt_valid !== 1'b0) begin
          low_errors++;
          if (low_errors <= REPORT_LIMIT)
            $display("FOUR_STATE ERROR spe: din_ready %b dout_valid %b evt_valid %b in cycle %0d, in reset",
                     din_ready, dout_valid, evt_valid, cycle);
        end
      end

      if ($isunknown(dout_data))
        dout_data_unknown++;
      if ($isunknown(evt_data))
        evt_data_unknown++;
    end
  end

  always @(posedge clk) begin
    #0.25;
    if (cycle >= effect_cycles && cycle <= last_cycle) begin
      gate_samples++;
      if ($isunknown(gated_clocks))
        gate_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(gated_clocks[gate])) begin
          gate_errors++;
          if (gate_errors <= REPORT_LIMIT)
            $display("FOUR_STATE ERROR spe: gated clock %0d unknown in cycle %0d", gate, cycle);
        end
      end
    end
  end

  initial begin
    last_cycle = 2 * READY_TIMEOUT;
    wait (ready_cycle >= 0 || cycle == reset_cycles + READY_TIMEOUT);
    if (ready_cycle < 0) begin
      $display("FOUR_STATE FAIL spe: din_ready not high %0d cycles after the reset", READY_TIMEOUT);
      $finish;
    end
    wait (accepted == TRAFFIC || cycle == ready_cycle + 20 * TRAFFIC || unknown_samples >= ABORT_LIMIT);
    last_cycle = cycle + DRAIN;
    wait (cycle == last_cycle + 1);
    @(negedge clk);

    $display("FOUR_STATE INFO spe: resets %0d clk and %0d tb_clk cycles, din_ready high in cycle %0d",
             reset_cycles, tb_reset_cycles, ready_cycle);
    $display("FOUR_STATE INFO spe: %0d descriptors accepted, %0d delivered", accepted, delivered);
`ifdef NETLIST
    $display("FOUR_STATE INFO spe: netlist, gated clocks not checked");
`elsif SLICE_NETLIST
    $display("FOUR_STATE INFO spe: slices as netlists, 2 top gated clocks all known in %0d of %0d cycles",
             gate_samples - gate_cycles, gate_samples);
`else
    $display("FOUR_STATE INFO spe: %0d gated clocks all known in %0d of %0d cycles", GATES,
             gate_samples - gate_cycles, gate_samples);
`endif
    $display("FOUR_STATE INFO spe: dout_data unknown in %0d and evt_data in %0d of %0d cycles",
             dout_data_unknown, evt_data_unknown, samples);
    if (unknown_samples == 0 && low_errors == 0 && gate_errors == 0 && accepted == TRAFFIC && delivered == accepted)
      $display("FOUR_STATE PASS spe: %0d control outputs known in cycles %0d to %0d (%0d cycles)",
               3 + CHAINS, first_checked, last_cycle, samples);
    else
      $display("FOUR_STATE FAIL spe: %0d unknown samples, %0d outputs high in reset, %0d unknown gated clocks, %0d of %0d delivered",
               unknown_samples, low_errors, gate_errors, delivered, TRAFFIC);
    $finish;
  end

endmodule
