// Pipe ingress and virtual output queues

module cluster_ingress
  import borax_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3,
  localparam int REQUEST_BITS = SET_BITS + SIG_BITS + DESC_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    core_ready,

  // west edge
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [KEY_BITS-1:0]     req_key,
  input  logic [DESC_BITS-1:0]    req_desc,
  output logic                    accepted,

  // one queue per shard
  output logic [SHARDS-1:0]       queue_not_empty,
  output logic [REQUEST_BITS-1:0] queue_head [SHARDS],
  input  logic [SHARDS-1:0]       queue_pop
);

  logic                         ready_q;
  logic                         accepted_q;
  logic                         head_valid_q;
  logic [KEY_BITS-1:0]          head_key_q;
  logic [DESC_BITS-1:0]         head_desc_q;
  logic [SHARD_BITS-1:0]        head_owner_q;
  logic                         skid_valid_q;
  logic [KEY_BITS-1:0]          skid_key_q;
  logic [DESC_BITS-1:0]         skid_desc_q;
  logic [SHARD_BITS-1:0]        skid_owner_q;

  logic                         accept;
  logic [SHARD_BITS-1:0]        request_owner;
  logic [SET_BITS+SIG_BITS-1:0] hash;
  logic [SHARDS-1:0]            queue_room;
  logic [SHARDS-1:0]            push;
  logic                         advance;
  logic                         head_free;
  logic                         skid_valid_next;
  logic [REQUEST_BITS-1:0]      entry;

  assign accept = req_valid && ready_q;

  // Hash the owner bits of an arriving key ahead of the rest, so that the
  // queue choice comes from a flop
  flow_hash #(
    .LOW_BIT  (HASH_BITS - SHARD_BITS),
    .HIGH_BIT (HASH_BITS - 1)
  ) u_owner_hash (
    .key  (req_key),
    .hash (request_owner)
  );

  // Hash set and signature of the held key
  flow_hash #(
    .LOW_BIT  (0),
    .HIGH_BIT (SET_BITS + SIG_BITS - 1)
  ) u_hash (
    .key  (head_key_q),
    .hash (hash)
  );

  assign entry   = {hash, head_desc_q};
  assign advance = head_valid_q && queue_room[head_owner_q];

  always_comb begin
    push = '0;
    push[head_owner_q] = advance;
  end

  // Hold a second request while the head waits for its queue
  assign head_free       = !head_valid_q || advance;
  assign skid_valid_next = !head_free && (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      accepted_q   <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= core_ready && !skid_valid_next;
      accepted_q   <= accept;
      head_valid_q <= head_free ? (skid_valid_q || accept) : 1'b1;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid_q) begin
      head_key_q   <= skid_key_q;
      head_desc_q  <= skid_desc_q;
      head_owner_q <= skid_owner_q;
    end else if (head_free && accept) begin
      head_key_q   <= req_key;
      head_desc_q  <= req_desc;
      head_owner_q <= request_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !head_free) begin
      skid_key_q   <= req_key;
      skid_desc_q  <= req_desc;
      skid_owner_q <= request_owner;
    end
  end

  assign req_ready = ready_q;
  assign accepted  = accepted_q;

  // Queue by owner shard
  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_queue
    queue_fifo #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (REQUEST_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (push[shard]),
      .push      (push[shard]),
      .push_data (entry),
      .pop       (queue_pop[shard]),
      .head_data (queue_head[shard]),
      .not_empty (queue_not_empty[shard]),
      .room      (queue_room[shard])
    );
  end

  // Skid invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid_q |-> head_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid_q |-> !accept);

endmodule
