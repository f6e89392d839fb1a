// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int PatternBits = 160;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int length [Chains];
  bit invert [Chains];
  int errors [Chains];
  int longest = 0;
  realtime half_period;
  int scan_en_edges = 0;
  int lead_errors = 0;
  bit strobe_first;

`ifdef SCAN_FABRIC
  `SCAN_TOP dut (
    .clk_core     (clk),
    .clk_fabric   (clk),
    .rst_core_n   (1'b0),
    .rst_fabric_n (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk_core   (clk),
    .rst_core_n (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Bit of a chain's pattern: alternating, a walking one, a walking zero,
  // the chain's index and pairs. The index and the walking bits differ
  // from chain to chain, so two chains with swapped tails are told apart.
  function automatic bit pattern(int chain, int position);
    if (position < 64) return position % 2 == 0;
    if (position < 96) return position == 64 + chain % 32;
    if (position < 128) return position != 96 + (chain * 7) % 32;
    if (position < 144) return (chain >> (position - 128)) & 1;
    if (position < PatternBits) return (position / 2) % 2;
    return 1'b0;
  endfunction

  always #(half_period) clk = ~clk;

  // Count the rising edges since scan_en rose
  always @(posedge clk) begin
    scan_en_edges <= scan_en ? scan_en_edges + 1 : 0;
  end

  // Check a strobe of scan_out against the tester's scan enable lead
  // The shift constraints give the path from scan_en to scan_out two shift
  // periods, because the tester strobes scan_out only once scan_en has been
  // high at a rising edge before the strobe's own cycle.
  task automatic check_strobe(int cycle);
    a_scan_enable_lead: assert (scan_en_edges >= 2)
    else begin
      if (lead_errors < 3) begin
        $display("scan_shift: scan_out strobed in cycle %0d, %0d rising edges after scan_en rose, where the two-period path needs 2",
                 cycle, scan_en_edges);
      end
      lead_errors++;
    end
  endtask

  initial begin
    string table_file;
    int period_ps;
    int handle;
    int index;
    int chain_length;
    int chain_invert;
    int count;

    // Read the chain table and the shift period
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("period_ps=%d", period_ps)) begin
      $display("scan_shift: +chains=FILE and +period_ps=N are needed");
      $display("SCAN SHIFT FAIL");
      $error("missing plusargs");
      $finish;
    end
    half_period = period_ps / 2000.0;
    handle = $fopen(table_file, "r");
    count = 0;
    while (handle != 0 && $fscanf(handle, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index >= 0 && index < Chains) begin
        length[index] = chain_length;
        invert[index] = chain_invert[0];
        if (chain_length > longest) longest = chain_length;
        count++;
      end
    end
    if (count != Chains) begin
      $display("scan_shift: %0d chains in %s, %0d expected", count, table_file, Chains);
      $display("SCAN SHIFT FAIL");
      $error("bad chain table");
      $finish;
    end
    $display("scan_shift: %0d chains, longest %0d flops, shift period %0d ps", Chains, longest, period_ps);

    // Hold scan_en low for two edges, then raise it a falling edge ahead of the first shift
    strobe_first = $test$plusargs("strobe_first");
    repeat (2) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;

    // Shift on the falling edge and compare before the next rising edge
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int cycle = 0; cycle < longest + PatternBits; cycle++) begin
      @(negedge clk);
      if (strobe_first && cycle == 0) begin
        check_strobe(cycle);
      end
      for (int chain = 0; chain < Chains; chain++) begin
        automatic int position = cycle - length[chain] + 1;
        if (position >= 0 && position < PatternBits) begin
          check_strobe(cycle);
          automatic logic expected = pattern(chain, position) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan_shift: chain %0d, bit %0d: scan_out %b, expected %b", chain, position, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("scan_shift: %0d of %0d shift cycles", cycle + 1, longest + PatternBits);
      end
    end

    // Report each chain
    count = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan_shift: chain %3d, %3d flops, %s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", errors[chain], PatternBits);
      if (errors[chain] != 0) count++;
    end
    if (lead_errors != 0) begin
      $display("scan_shift: %0d strobes of scan_out came too soon after scan_en rose", lead_errors);
    end
    if (count == 0 && lead_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains, %0d early strobes)", count, Chains, lead_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
