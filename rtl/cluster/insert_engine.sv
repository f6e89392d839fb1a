// Insert engine

module insert_engine
  import borax_pkg::*;
#(
  parameter int  CREDITS            = 16,
  localparam int CREDIT_BITS        = $clog2(CREDITS + 1),
  localparam int QUEUE_WORDS        = 64,
  localparam int QUEUE_ADDRESS_BITS = 6,
  localparam int LEVEL_BITS         = QUEUE_ADDRESS_BITS + 1,
  localparam int ITEM_BITS          = SHARD_BITS + TAG_BITS + SLOT_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // new flows from the shards
  input  logic [SHARDS-1:0]       newflow_valid,
  output logic [SHARDS-1:0]       newflow_ready,
  input  logic [TAG_BITS-1:0]     newflow_tag [SHARDS],
  input  logic [SLOT_BITS-1:0]    newflow_slot [SHARDS],

  // installs to the shards
  output logic [SHARDS-1:0]       install_valid,
  input  logic [SHARDS-1:0]       install_ready,
  output logic [TAG_BITS-1:0]     install_tag [SHARDS],
  output logic [BACKEND_BITS-1:0] install_backend [SHARDS],

  // selection table read
  output logic                    table_read,
  output logic [SLOT_BITS-1:0]    table_slot,
  input  logic                    table_grant,
  input  logic [63:0]             table_data,

  // status
  output logic [SHARDS-1:0]       install_accepted,
  output logic [LEVEL_BITS-1:0]   level
);

  // New flow capture, one register per shard
  logic [SHARDS-1:0]      capture_valid_q;
  logic [TAG_BITS-1:0]    capture_tag_q [SHARDS];
  logic [SLOT_BITS-1:0]   capture_slot_q [SHARDS];
  logic [SHARDS-1:0]      newflow_ready_q;
  logic [CREDIT_BITS-1:0] credit_q [SHARDS];
  logic [SHARDS-1:0]      newflow_accept;
  logic [SHARDS-1:0]      capture_pick;
  logic [SHARDS-1:0]      capture_grant;
  logic [SHARDS-1:0]      install_done_q;

  assign newflow_accept = newflow_valid & newflow_ready_q;
  assign newflow_ready  = newflow_ready_q;

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_capture
    logic                   capture_valid_next;
    logic [CREDIT_BITS-1:0] credit_next;
    logic                   ready_next;

    assign capture_valid_next = newflow_accept[shard] || (capture_valid_q[shard] && !capture_grant[shard]);

    // While ready is high the holding register is free and a credit is
    // left, so only the arriving valid decides the next ready. This keeps
    // the shard's newflow_valid one gate from the flop.
    always_comb begin
      if (newflow_ready_q[shard]) begin
        ready_next = !newflow_valid[shard];
      end else begin
        ready_next = !capture_valid_next && (credit_next != '0);
      end
    end

    // Spend a credit per new flow, return it one cycle after the install.
    // Both outcomes are ready before the shard's valid selects one.
    logic [CREDIT_BITS-1:0] credit_kept;
    logic [CREDIT_BITS-1:0] credit_spent;

    assign credit_kept  = install_done_q[shard] ? credit_q[shard] + 1'b1 : credit_q[shard];
    assign credit_spent = install_done_q[shard] ? credit_q[shard] : credit_q[shard] - 1'b1;
    assign credit_next  = newflow_accept[shard] ? credit_spent : credit_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_valid_q[shard] <= 1'b0;
        newflow_ready_q[shard] <= 1'b0;
        credit_q[shard]        <= CREDIT_BITS'(CREDITS);
      end else begin
        capture_valid_q[shard] <= capture_valid_next;
        newflow_ready_q[shard] <= ready_next;
        credit_q[shard]        <= credit_next;
      end
    end

    // Load the holding register on every ready cycle, since it is free
    // then, so that the shard's valid drives no enable
    always_ff @(posedge clk) begin
      if (newflow_ready_q[shard]) begin
        capture_tag_q[shard]  <= newflow_tag[shard];
        capture_slot_q[shard] <= newflow_slot[shard];
      end
    end

    // Credit and holding invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[shard] <= CREDIT_BITS'(CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) newflow_accept[shard] |-> credit_q[shard] != '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     install_done_q[shard] |-> credit_q[shard] != CREDIT_BITS'(CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) newflow_ready_q[shard] |-> !capture_valid_q[shard]);
  end

  // Insert queue write, one new flow a cycle
  round_robin_arbiter #(
    .REQUESTERS (SHARDS)
  ) u_capture_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (capture_valid_q),
    .enable  (1'b1),
    .pick    (capture_pick),
    .grant   (capture_grant)
  );

  logic                          queue_write;
  logic [ITEM_BITS-1:0]          queue_write_item;
  logic [QUEUE_ADDRESS_BITS-1:0] write_address_q;
  logic [QUEUE_ADDRESS_BITS-1:0] read_address_q;
  logic [LEVEL_BITS-1:0]         level_q;
  logic                          queue_read;
  logic [63:0]                   queue_read_data;

  always_comb begin
    queue_write_item = '0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (capture_pick[shard]) begin
        queue_write_item = queue_write_item | {SHARD_BITS'(shard), capture_tag_q[shard], capture_slot_q[shard]};
      end
    end
  end

  assign queue_write = |capture_grant;

  rf_64x64 u_queue (
    .write_clk     (clk),
    .write_enable  (queue_write),
    .write_address (write_address_q),
    .write_data    ({{(64 - ITEM_BITS){1'b0}}, queue_write_item}),
    .read_clk      (clk),
    .read_enable   (queue_read),
    .read_address  (read_address_q),
    .read_data     (queue_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_q <= '0;
      read_address_q  <= '0;
      level_q         <= '0;
    end else begin
      if (queue_write) begin
        write_address_q <= write_address_q + 1'b1;
      end
      if (queue_read) begin
        read_address_q <= read_address_q + 1'b1;
      end
      if (queue_write && !queue_read) begin
        level_q <= level_q + 1'b1;
      end else if (queue_read && !queue_write) begin
        level_q <= level_q - 1'b1;
      end
    end
  end

  assign level = level_q;

  // Fetch buffer for items read from the queue. It has room for every
  // read in flight, so a read can issue each cycle without waiting for the
  // table grant of the same cycle.
  localparam int FETCH_DEPTH = 3;

  logic                 read_pending_q;
  logic [1:0]           fetch_count_q;
  logic [1:0]           fetch_write_q;
  logic [1:0]           fetch_read_q;
  logic [ITEM_BITS-1:0] fetch_q [FETCH_DEPTH];
  logic [ITEM_BITS-1:0] fetch_head;
  logic                 fetch_pop;

  assign queue_read = (level_q != '0) && ((fetch_count_q + {1'b0, read_pending_q}) < 2'(FETCH_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      fetch_count_q  <= '0;
      fetch_write_q  <= '0;
      fetch_read_q   <= '0;
    end else begin
      read_pending_q <= queue_read;
      fetch_count_q  <= fetch_count_q + {1'b0, read_pending_q} - {1'b0, fetch_pop};
      if (read_pending_q) begin
        fetch_write_q <= (fetch_write_q == 2'(FETCH_DEPTH - 1)) ? '0 : fetch_write_q + 1'b1;
      end
      if (fetch_pop) begin
        fetch_read_q <= (fetch_read_q == 2'(FETCH_DEPTH - 1)) ? '0 : fetch_read_q + 1'b1;
      end
    end
  end

  // Register the queue data in the cycle after the read
  for (genvar index = 0; index < FETCH_DEPTH; index++) begin : g_fetch
    always_ff @(posedge clk) begin
      if (read_pending_q && (fetch_write_q == 2'(index))) begin
        fetch_q[index] <= queue_read_data[ITEM_BITS-1:0];
      end
    end
  end

  always_comb begin
    fetch_head = fetch_q[0];
    for (int index = 1; index < FETCH_DEPTH; index++) begin
      if (fetch_read_q == 2'(index)) begin
        fetch_head = fetch_q[index];
      end
    end
  end

  // Table read, issued only when the owner's install register is sure to
  // be free when the backend arrives
  logic [SHARD_BITS-1:0]   fetch_shard;
  logic [TAG_BITS-1:0]     fetch_tag;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic                    lookup_valid_q;
  logic [SHARD_BITS-1:0]   lookup_shard_q;
  logic [TAG_BITS-1:0]     lookup_tag_q;
  logic [1:0]              lookup_lane_q;
  logic [BACKEND_BITS-1:0] lookup_backend;
  logic [SHARDS-1:0]       install_valid_q;
  logic [TAG_BITS-1:0]     install_tag_q [SHARDS];
  logic [BACKEND_BITS-1:0] install_backend_q [SHARDS];

  assign {fetch_shard, fetch_tag, fetch_slot} = fetch_head;

  assign table_read = (fetch_count_q != '0)
                   && !install_valid_q[fetch_shard]
                   && !(lookup_valid_q && (lookup_shard_q == fetch_shard));
  assign table_slot = fetch_slot;
  assign fetch_pop  = table_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= table_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant) begin
      lookup_shard_q <= fetch_shard;
      lookup_tag_q   <= fetch_tag;
      lookup_lane_q  <= fetch_slot[1:0];
    end
  end

  // Pick the slot's lane from the table word
  assign lookup_backend = table_data[BACKEND_BITS*lookup_lane_q +: BACKEND_BITS];

  // Install registers, one per shard
  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_install
    logic load;

    assign load = lookup_valid_q && (lookup_shard_q == SHARD_BITS'(shard));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        install_valid_q[shard] <= 1'b0;
        install_done_q[shard]  <= 1'b0;
      end else begin
        install_valid_q[shard] <= load || (install_valid_q[shard] && !install_ready[shard]);
        install_done_q[shard]  <= install_valid_q[shard] && install_ready[shard];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        install_tag_q[shard]     <= lookup_tag_q;
        install_backend_q[shard] <= lookup_backend;
      end
    end

    assign install_valid[shard]   = install_valid_q[shard];
    assign install_tag[shard]     = install_tag_q[shard];
    assign install_backend[shard] = install_backend_q[shard];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> !install_valid_q[shard]);
  end

  assign install_accepted = install_done_q;

  // Queue invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) level_q <= LEVEL_BITS'(QUEUE_WORDS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (level_q == LEVEL_BITS'(QUEUE_WORDS)) |-> !queue_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_read |-> (level_q != '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_count_q <= 2'(FETCH_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_pop |-> (fetch_count_q != '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) table_grant |-> table_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(capture_grant));

endmodule
