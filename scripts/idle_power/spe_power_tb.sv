// ----------------------------------------------------------------------------
// spe_power_tb.sv: testbench wrapper that dumps the design's activity
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module spe_power_tb;

  spe_tb bench ();

  real    stop_ns = 0;
  string  dump_file;
  bit     stopped = 1'b0;
  longint accepted = 0;

  // Activity from time zero up to the stop time. A window's activity is the
  // difference of two such runs, so both carry the same start-up toggles.
  // Without a stop time the testbench runs alone, to print its windows.
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file)) begin
        $display("POWER ERROR +dump_file is required with +stop_ns");
        $finish;
      end
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);

      #(stop_ns);
      stopped = 1'b1;
      $display("POWER stop %0.1f ns, cycle %0d, %0d descriptors accepted", $realtime, bench.cycle, accepted);
      $finish;
    end
  end

  // Descriptors accepted so far
  always @(posedge bench.clk) begin
    if (bench.din_valid && bench.din_ready)
      accepted++;
  end

  final begin
    if (stop_ns > 0 && !stopped)
      $display("POWER ERROR the run ended at %0.1f ns, before the stop time", $realtime);
  end

endmodule
