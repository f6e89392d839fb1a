// Activity window of a testbench run

`timescale 1ns/1ps

module power_bench;

  `POWER_BENCH bench ();

  string   dump_file;
  longint  first_edge;
  longint  window_edges;
  longint  lookups;
  realtime window_start;

  // Dump the design over the window, and let the bench run on to its verdict
  // Depth 2 takes the design's nets and the ports of every cell below it,
  // which is where power analysis finds a pin's activity. The dump is cut
  // at $dumpoff afterwards, because it writes every signal as unknown.
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("power_bench: no +power_vcd");
      $finish;
    end
    if (!$value$plusargs("power_from=%d", first_edge) || !$value$plusargs("power_edges=%d", window_edges)) begin
      $display("power_bench: no +power_from or +power_edges");
      $finish;
    end
    wait (bench.cycle >= first_edge);
    @(posedge bench.clk_core);
    window_start = $realtime;
    first_edge = bench.cycle;
    $dumpfile(dump_file);
    $dumpvars(2, bench.dut);
    lookups = 0;
    repeat (window_edges) begin
      @(posedge bench.clk_core);
      lookups += $countones(`POWER_VALID & `POWER_READY);
    end
    $dumpflush;
    $dumpoff;
    $display("power_bench: window %0d ps to %0d ps, core edges %0d to %0d, %0d lookups accepted",
             longint'(window_start * 1000.0), longint'($realtime * 1000.0), first_edge, bench.cycle, lookups);
  end

endmodule
