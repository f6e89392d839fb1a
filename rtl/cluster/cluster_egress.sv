// Pipe egress

module cluster_egress
  import borax_pkg::*;
#(
  localparam int RESPONSE_BITS = DESC_BITS + BACKEND_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // this pipe's queue in each shard's response port
  input  logic [SHARDS-1:0]        queue_not_empty,
  input  logic [RESPONSE_BITS-1:0] queue_head [SHARDS],
  output logic [SHARDS-1:0]        queue_pop,

  // east edge
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [DESC_BITS-1:0]     rsp_desc,
  output logic [BACKEND_BITS-1:0]  rsp_backend
);

  logic                     valid_q;
  logic [RESPONSE_BITS-1:0] data_q;
  logic                     free;
  logic                     load;
  logic                     gated_clk;
  logic [SHARDS-1:0]        pick;
  logic [SHARDS-1:0]        grant;
  logic [RESPONSE_BITS-1:0] selected;

  assign free = !valid_q || rsp_ready;

  round_robin_arbiter #(
    .REQUESTERS (SHARDS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_not_empty),
    .enable  (free),
    .pick    (pick),
    .grant   (grant)
  );

  assign queue_pop = grant;

  // Select the picked queue head
  always_comb begin
    selected = '0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (pick[shard]) begin
        selected = selected | queue_head[shard];
      end
    end
  end

  // Register the east edge. The response ready only enables the clock
  // gate, which keeps it off the wide data path.
  assign load = free && |queue_not_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (free) begin
      valid_q <= |queue_not_empty;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_q <= selected;
  end

  assign rsp_valid               = valid_q;
  assign {rsp_desc, rsp_backend} = data_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));

endmodule
