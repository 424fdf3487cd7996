// ----------------------------------------------------------------------------
// spe_slice_four_state_tb.sv: four-state reset check of one slice
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`include "slice_gated_clocks.svh"

module spe_slice_four_state_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // The slice's reset comes from the top's reset tree, so it is held for the
  // core reset's 16 cycles. It acts after 4 cycles: the slice's own reset
  // register, the root gate's enable register and latch, and one edge.
  // Plusargs can change both, and +unknown=PORT leaves an input unknown, as
  // the failing case does.
  localparam int ROOM_TIMEOUT = 1000;
  localparam int WAKES        = 64;
  localparam int DRAIN        = 100;
  localparam int REPORT_LIMIT = 10;
  localparam int ABORT_LIMIT  = 200;

  int    reset_cycles  = 16;
  int    effect_cycles = 4;
  string unknown       = "";
  bit    unknown_wake  = 1'b0;

  // ==========================================================================
  // Clock and the design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         wake = 1'b0;
  logic         req_valid = 1'b0;
  logic [1:0]   req_op = 2'd1;
  logic [95:0]  req_key = '0;
  logic [7:0]   req_row_a = '0;
  logic [7:0]   req_row_b = '0;
  logic [31:0]  req_seq = '0;
  logic [3:0]   req_ws = '0;
  logic         req_tick = 1'b0;
  logic [7:0]   req_age_now = '0;
  logic [7:0]   req_age_limit = 8'h80;
  logic [3:0]   req_move_limit = 4'd8;
  logic [3:0]   req_write_wait = 4'd15;
  logic         ins_valid = 1'b0;
  logic [95:0]  ins_key = '0;
  logic [7:0]   ins_row_a = '0;
  logic [7:0]   ins_row_b = '0;
  logic [31:0]  ins_cookie = '0;
  logic [3:0]   ins_ws = '0;
  logic [2:0]   ins_ws_client = '0;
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
  logic         sev_ready = 1'b1;
  logic [127:0] sev_data;

  always #0.5 clk = ~clk;

  spe_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wake           (wake),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_key        (req_key),
    .req_row_a      (req_row_a),
    .req_row_b      (req_row_b),
    .req_seq        (req_seq),
    .req_ws         (req_ws),
    .req_tick       (req_tick),
    .req_age_now    (req_age_now),
    .req_age_limit  (req_age_limit),
    .req_move_limit (req_move_limit),
    .req_write_wait (req_write_wait),
    .ins_valid      (ins_valid),
    .ins_key        (ins_key),
    .ins_row_a      (ins_row_a),
    .ins_row_b      (ins_row_b),
    .ins_cookie     (ins_cookie),
    .ins_ws         (ins_ws),
    .ins_ws_client  (ins_ws_client),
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
    .sev_ready      (sev_ready),
    .sev_data       (sev_data)
  );

  // A synthesized netlist keeps no gate names, so its clock gates go unchecked.
  logic [`SLICE_GATE_COUNT-1:0] gated_clocks;

`ifdef NETLIST
  assign gated_clocks = '0;
`else
  assign gated_clocks = `SLICE_GATED_CLOCKS(dut);
`endif

  // ==========================================================================
  // Reset
  // ==========================================================================
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("effect_cycles=%d", effect_cycles));
    void'($value$plusargs("unknown=%s", unknown));
    // Icarus cannot take a case statement on a string
    if (unknown == "wake")
      wake = 1'bx;
    else if (unknown == "req_valid")
      req_valid = 1'bx;
    else if (unknown == "sev_ready")
      sev_ready = 1'bx;
    else if (unknown == "scan_en")
      scan_en = 1'bx;
    else if (unknown != "") begin
      $display("FOUR_STATE FAIL spe_slice: no input %s", unknown);
      $finish;
    end
    if (unknown != "")
      $display("FOUR_STATE INFO spe_slice: %s left unknown", unknown);
    unknown_wake = unknown == "wake";
  end

  initial begin
    wait (cycle == reset_cycles);
    @(negedge clk) rst_n = 1'b1;
  end

  // ==========================================================================
  // Wake pulses after the bank clear
  // ==========================================================================
  // wake opens and closes the root gate without a request. Requests would
  // read the memories, whose kit model leaves cleared rows unknown.
  int room_cycle = -1;
  int wakes = 0;
  logic [31:0] pattern = 32'h5a3c_96e1;

  function automatic logic [31:0] next_pattern(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  always @(negedge clk) begin
    if (rst_n && room_cycle < 0 && rsp_room === 1'b1)
      room_cycle = cycle;
    if (room_cycle >= 0 && cycle >= room_cycle + 4 && wakes < WAKES) begin
      pattern = next_pattern(pattern);
      if (!unknown_wake)
        wake = pattern[0] & pattern[1];
      wakes++;
    end else if (!unknown_wake) begin
      wake = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Control outputs must be 0 or 1 from the effect time on, and the response
  // fields 0 whenever rsp_valid is 0. Nothing is valid in reset or during the
  // bank clear. Every gated clock must be known while clk is high. A run ends
  // early once ABORT_LIMIT unknown samples are seen.
  int samples = 0;
  int unknown_samples = 0;
  int field_errors = 0;
  int low_errors = 0;
  int gate_samples = 0;
  int gate_errors = 0;
  int gate_cycles = 0;
  int first_checked = -1;
  int sev_data_unknown = 0;
  int last_cycle;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("FOUR_STATE ERROR spe_slice: %s is %b in cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= effect_cycles && cycle <= last_cycle) begin
      if (first_checked < 0)
        first_checked = cycle;
      samples++;
      note_unknown("rsp_valid", rsp_valid);
      note_unknown("rsp_hit", rsp_hit);
      note_unknown("rsp_room", rsp_room);
      note_unknown("rsp_idle", rsp_idle);
      note_unknown("sev_valid", sev_valid);
      note_unknown("scan_out[0]", scan_out[0]);
      note_unknown("scan_out[1]", scan_out[1]);

      if (rsp_valid !== 1'b1
          && {rsp_hit, rsp_state, rsp_bank, rsp_offset, rsp_ws_proxy, rsp_ws_server, rsp_ws_client} !== '0) begin
        field_errors++;
        if (field_errors <= REPORT_LIMIT)
          $display("FOUR_STATE ERROR spe_slice: response fields %b %b %b %h %h %h %h with rsp_valid %b in cycle %0d",
                   rsp_hit, rsp_state, rsp_bank, rsp_offset, rsp_ws_proxy, rsp_ws_server, rsp_ws_client, rsp_valid,
                   cycle);
      end

      if (!rst_n || room_cycle < 0) begin
        if (rsp_valid !== 1'b0 || sev_valid !== 1'b0 || rsp_room !== 1'b0 && !rst_n) begin
          low_errors++;
          if (low_errors <= REPORT_LIMIT)
            $display("FOUR_STATE ERROR spe_slice: rsp_valid %b sev_valid %b rsp_room %b in cycle %0d, in reset",
                     rsp_valid, sev_valid, rsp_room, cycle);
        end
      end

      if ($isunknown(sev_data))
        sev_data_unknown++;
    end
  end

  always @(posedge clk) begin
    #0.25;
    if (cycle >= effect_cycles && cycle <= last_cycle) begin
      gate_samples++;
      if ($isunknown(gated_clocks))
        gate_cycles++;
      for (int gate = 0; gate < `SLICE_GATE_COUNT; gate++) begin
        if ($isunknown(gated_clocks[gate])) begin
          gate_errors++;
          if (gate_errors <= REPORT_LIMIT)
            $display("FOUR_STATE ERROR spe_slice: gated clock %0d unknown in cycle %0d", gate, cycle);
        end
      end
    end
  end

  initial begin
    last_cycle = 2 * ROOM_TIMEOUT;
    wait (room_cycle >= 0 || cycle == reset_cycles + ROOM_TIMEOUT);
    if (room_cycle < 0) begin
      $display("FOUR_STATE FAIL spe_slice: rsp_room not high %0d cycles after the reset", ROOM_TIMEOUT);
      $finish;
    end
    wait (wakes == WAKES || unknown_samples >= ABORT_LIMIT);
    last_cycle = cycle + DRAIN;
    wait (cycle == last_cycle + 1);
    @(negedge clk);

    $display("FOUR_STATE INFO spe_slice: reset %0d cycles, rsp_room high in cycle %0d", reset_cycles, room_cycle);
`ifdef NETLIST
    $display("FOUR_STATE INFO spe_slice: netlist, gated clocks not checked");
`else
    $display("FOUR_STATE INFO spe_slice: %0d gated clocks all known in %0d of %0d cycles", `SLICE_GATE_COUNT,
             gate_samples - gate_cycles, gate_samples);
`endif
    $display("FOUR_STATE INFO spe_slice: sev_data unknown in %0d of %0d cycles", sev_data_unknown, samples);
    if (unknown_samples == 0 && field_errors == 0 && low_errors == 0 && gate_errors == 0)
      $display("FOUR_STATE PASS spe_slice: 7 control outputs known in cycles %0d to %0d (%0d cycles)",
               first_checked, last_cycle, samples);
    else
      $display("FOUR_STATE FAIL spe_slice: %0d unknown samples, %0d response fields set, %0d valid in reset, %0d unknown gated clocks",
               unknown_samples, field_errors, low_errors, gate_errors);
    $finish;
  end

endmodule
