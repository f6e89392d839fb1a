// Response queues of one shard

module response_port
  import borax_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  localparam int RESPONSE_BITS = DESC_BITS + BACKEND_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // shard response port
  input  logic                     lkup_rsp_valid,
  output logic [PIPES-1:0]         lkup_rsp_ready,
  input  logic [PIPE_BITS-1:0]     lkup_rsp_pipe,
  input  logic [DESC_BITS-1:0]     lkup_rsp_desc,
  input  logic [BACKEND_BITS-1:0]  lkup_rsp_backend,

  // one queue per destination pipe
  output logic [PIPES-1:0]         queue_not_empty,
  output logic [RESPONSE_BITS-1:0] queue_head [PIPES],
  input  logic [PIPES-1:0]         queue_pop
);

  logic [PIPES-1:0] room;

  // Each ready bit is the room flop of its queue, so no ready depends on
  // the pipe number of the response that it accepts
  assign lkup_rsp_ready = room;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_queue
    logic load;
    logic push;

    // Clock the free entry on any valid response, count only its own
    assign load = lkup_rsp_valid && room[pipe];
    assign push = load && (lkup_rsp_pipe == PIPE_BITS'(pipe));

    queue_fifo #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (RESPONSE_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (load),
      .push      (push),
      .push_data ({lkup_rsp_desc, lkup_rsp_backend}),
      .pop       (queue_pop[pipe]),
      .head_data (queue_head[pipe]),
      .not_empty (queue_not_empty[pipe]),
      .room      (room[pipe])
    );
  end

endmodule
