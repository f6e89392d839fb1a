// Round-robin arbiter

module round_robin_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  enable,
  output logic [REQUESTERS-1:0] pick,
  output logic [REQUESTERS-1:0] grant
);

  // Requesters above the last winner go first
  logic [REQUESTERS-1:0] above_q;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] first_masked;
  logic [REQUESTERS-1:0] first_any;
  logic [REQUESTERS-1:0] passed;

  assign masked = request & above_q;

  // Take the lowest request of each set
  always_comb begin
    logic masked_seen;
    logic any_seen;
    masked_seen = 1'b0;
    any_seen    = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      first_masked[index] = masked[index] && !masked_seen;
      first_any[index]    = request[index] && !any_seen;
      masked_seen         = masked_seen || masked[index];
      any_seen            = any_seen || request[index];
    end
  end

  // The pick does not wait for enable, so it can steer data early
  assign pick  = (|masked) ? first_masked : first_any;
  assign grant = enable ? pick : '0;

  // Mark the requesters above the winner
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      passed[index] = seen;
      seen          = seen || pick[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (enable && |request) begin
      above_q <= passed;
    end
  end

endmodule
