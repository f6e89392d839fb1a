// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // Assertion is sampled too, so a reset needs the clock running and takes
  // two edges to arrive. Every flop downstream resets synchronously, so it
  // maps to a scan flop.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_async_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
