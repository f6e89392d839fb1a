// Request crossbar port of one shard

module request_crossbar
  import borax_pkg::*;
#(
  localparam int REQUEST_BITS = SET_BITS + SIG_BITS + DESC_BITS,
  localparam int STAGE_BITS   = PIPE_BITS + REQUEST_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // the four pipes' queues for this shard
  input  logic [PIPES-1:0]        queue_not_empty,
  input  logic [REQUEST_BITS-1:0] queue_head [PIPES],
  output logic [PIPES-1:0]        queue_pop,

  // shard lookup port
  output logic                    lkup_req_valid,
  input  logic                    lkup_req_ready,
  output logic [SET_BITS-1:0]     lkup_req_set,
  output logic [SIG_BITS-1:0]     lkup_req_sig,
  output logic [PIPE_BITS-1:0]    lkup_req_pipe,
  output logic [DESC_BITS-1:0]    lkup_req_desc
);

  logic                  head_valid_q;
  logic [STAGE_BITS-1:0] head_q;
  logic                  spare_valid_q;
  logic [STAGE_BITS-1:0] spare_q;

  logic [PIPES-1:0]      pick;
  logic [PIPES-1:0]      grant;
  logic                  push;
  logic [STAGE_BITS-1:0] push_data;
  logic                  head_take;
  logic                  head_load;
  logic                  spare_load;
  logic                  head_clk;
  logic                  spare_clk;

  // Grant only while the spare register is free, so that the port ready
  // never reaches the arbiter
  round_robin_arbiter #(
    .REQUESTERS (PIPES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_not_empty),
    .enable  (!spare_valid_q),
    .pick    (pick),
    .grant   (grant)
  );

  assign queue_pop = grant;
  assign push      = |grant;

  // Select the picked queue head
  always_comb begin
    push_data = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pick[pipe]) begin
        push_data = push_data | {PIPE_BITS'(pipe), queue_head[pipe]};
      end
    end
  end

  // Two-entry output stage, the head drives the port
  assign head_take = !head_valid_q || lkup_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid_q  <= spare_valid_q || push;
        spare_valid_q <= 1'b0;
      end else begin
        spare_valid_q <= spare_valid_q || push;
      end
    end
  end

  // The port ready only reaches the clock gate enables
  assign head_load  = head_take && (spare_valid_q || push);
  assign spare_load = push && !head_take;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= push_data;
  end

  assign lkup_req_valid = head_valid_q;
  assign {lkup_req_pipe, lkup_req_set, lkup_req_sig, lkup_req_desc} = head_q;

  // Stage invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) spare_valid_q |-> head_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));

endmodule
