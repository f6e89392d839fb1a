// Connection cache cluster top

module borax_cluster
  import borax_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_fabric,
  input  logic                           rst_core_n,
  input  logic                           rst_fabric_n,

  // pipe 0 requests, west edge
  input  logic                           pipe0_req_valid,
  output logic                           pipe0_req_ready,
  input  logic [KEY_BITS-1:0]            pipe0_req_key,
  input  logic [DESC_BITS-1:0]           pipe0_req_desc,

  // pipe 1 requests, west edge
  input  logic                           pipe1_req_valid,
  output logic                           pipe1_req_ready,
  input  logic [KEY_BITS-1:0]            pipe1_req_key,
  input  logic [DESC_BITS-1:0]           pipe1_req_desc,

  // pipe 2 requests, west edge
  input  logic                           pipe2_req_valid,
  output logic                           pipe2_req_ready,
  input  logic [KEY_BITS-1:0]            pipe2_req_key,
  input  logic [DESC_BITS-1:0]           pipe2_req_desc,

  // pipe 3 requests, west edge
  input  logic                           pipe3_req_valid,
  output logic                           pipe3_req_ready,
  input  logic [KEY_BITS-1:0]            pipe3_req_key,
  input  logic [DESC_BITS-1:0]           pipe3_req_desc,

  // pipe 0 responses, east edge
  output logic                           pipe0_rsp_valid,
  input  logic                           pipe0_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe0_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe0_rsp_backend,

  // pipe 1 responses, east edge
  output logic                           pipe1_rsp_valid,
  input  logic                           pipe1_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe1_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe1_rsp_backend,

  // pipe 2 responses, east edge
  output logic                           pipe2_rsp_valid,
  input  logic                           pipe2_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe2_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe2_rsp_backend,

  // pipe 3 responses, east edge
  output logic                           pipe3_rsp_valid,
  input  logic                           pipe3_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe3_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe3_rsp_backend,

  // AHB-Lite, south edge
  input  logic                           ahb_hsel,
  input  logic [15:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [2:0]                     ahb_hburst,
  input  logic [3:0]                     ahb_hprot,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp,

  // scan: the top's core chains, its fabric chains, then each shard's
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int REQUEST_QUEUE_DEPTH  = 3;
  localparam int RESPONSE_QUEUE_DEPTH = 2;
  localparam int REQUEST_BITS         = SET_BITS + SIG_BITS + DESC_BITS;
  localparam int RESPONSE_BITS        = DESC_BITS + BACKEND_BITS;
  localparam int OWN_SCAN_CHAINS      = CORE_SCAN_CHAINS + FABRIC_SCAN_CHAINS;

  // Core reset synchronizer: a two-flop synchronizer, then a third stage
  // repeated for each group of port gates, so that every valid and ready
  // output is one gate from a flop. The first stage feeds the second alone,
  // and every copy samples the resolved second stage, so the copies agree.
  // rst_fabric_n is synchronous to clk_fabric and is used as it is.
  logic              core_reset_first_stage;
  logic              core_reset_second_stage;
  logic              rst_core_sync_n;
  logic [PIPES-1:0]  ingress_reset_n;
  logic [PIPES-1:0]  egress_reset_n;
  logic [SHARDS-1:0] request_reset_n;
  logic [SHARDS-1:0] shard_east_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_first_stage  <= rst_core_n;
    core_reset_second_stage <= core_reset_first_stage;
    rst_core_sync_n         <= core_reset_second_stage;
    ingress_reset_n         <= {PIPES{core_reset_second_stage}};
    egress_reset_n          <= {PIPES{core_reset_second_stage}};
    request_reset_n         <= {SHARDS{core_reset_second_stage}};
    shard_east_reset_n      <= {SHARDS{core_reset_second_stage}};
  end

  // Pipe ports as arrays
  logic [PIPES-1:0]        pipe_req_valid;
  logic [PIPES-1:0]        pipe_req_ready;
  logic [KEY_BITS-1:0]     pipe_req_key [PIPES];
  logic [DESC_BITS-1:0]    pipe_req_desc [PIPES];
  logic [PIPES-1:0]        pipe_rsp_valid;
  logic [PIPES-1:0]        pipe_rsp_ready;
  logic [DESC_BITS-1:0]    pipe_rsp_desc [PIPES];
  logic [BACKEND_BITS-1:0] pipe_rsp_backend [PIPES];

  assign pipe_req_valid   = {pipe3_req_valid, pipe2_req_valid, pipe1_req_valid, pipe0_req_valid};
  assign pipe_req_key[0]  = pipe0_req_key;
  assign pipe_req_key[1]  = pipe1_req_key;
  assign pipe_req_key[2]  = pipe2_req_key;
  assign pipe_req_key[3]  = pipe3_req_key;
  assign pipe_req_desc[0] = pipe0_req_desc;
  assign pipe_req_desc[1] = pipe1_req_desc;
  assign pipe_req_desc[2] = pipe2_req_desc;
  assign pipe_req_desc[3] = pipe3_req_desc;
  assign pipe_rsp_ready   = {pipe3_rsp_ready, pipe2_rsp_ready, pipe1_rsp_ready, pipe0_rsp_ready};

  // Drop valid and ready outputs one edge before the logic enters reset
  assign {pipe3_req_ready, pipe2_req_ready, pipe1_req_ready, pipe0_req_ready} = pipe_req_ready & ingress_reset_n;
  assign {pipe3_rsp_valid, pipe2_rsp_valid, pipe1_rsp_valid, pipe0_rsp_valid} = pipe_rsp_valid & egress_reset_n;

  assign pipe0_rsp_desc    = pipe_rsp_desc[0];
  assign pipe1_rsp_desc    = pipe_rsp_desc[1];
  assign pipe2_rsp_desc    = pipe_rsp_desc[2];
  assign pipe3_rsp_desc    = pipe_rsp_desc[3];
  assign pipe0_rsp_backend = pipe_rsp_backend[0];
  assign pipe1_rsp_backend = pipe_rsp_backend[1];
  assign pipe2_rsp_backend = pipe_rsp_backend[2];
  assign pipe3_rsp_backend = pipe_rsp_backend[3];

  // Shard ports as arrays
  logic [SHARDS-1:0]       lkup_req_valid;
  logic [SHARDS-1:0]       lkup_req_ready;
  logic [SET_BITS-1:0]     lkup_req_set [SHARDS];
  logic [SIG_BITS-1:0]     lkup_req_sig [SHARDS];
  logic [PIPE_BITS-1:0]    lkup_req_pipe [SHARDS];
  logic [DESC_BITS-1:0]    lkup_req_desc [SHARDS];
  logic [SHARDS-1:0]       lkup_rsp_valid;
  logic [PIPES-1:0]        lkup_rsp_ready [SHARDS];
  logic [PIPE_BITS-1:0]    lkup_rsp_pipe [SHARDS];
  logic [DESC_BITS-1:0]    lkup_rsp_desc [SHARDS];
  logic [BACKEND_BITS-1:0] lkup_rsp_backend [SHARDS];
  logic [SHARDS-1:0]       newflow_valid;
  logic [SHARDS-1:0]       newflow_ready;
  logic [TAG_BITS-1:0]     newflow_tag [SHARDS];
  logic [SLOT_BITS-1:0]    newflow_slot [SHARDS];
  logic [SHARDS-1:0]       install_valid;
  logic [SHARDS-1:0]       install_ready;
  logic [TAG_BITS-1:0]     install_tag [SHARDS];
  logic [BACKEND_BITS-1:0] install_backend [SHARDS];

  // Core ready once every shard has raised install_ready since this reset.
  // Each shard's ready must first be seen low, because the shard has its
  // own reset synchronizer and can leave reset one edge after the top.
  logic [SHARDS-1:0] shard_seen_low_q;
  logic [SHARDS-1:0] shard_done_q;
  logic              core_ready_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      shard_seen_low_q <= '0;
      shard_done_q     <= '0;
      core_ready_q     <= 1'b0;
    end else begin
      shard_seen_low_q <= shard_seen_low_q | ~install_ready;
      shard_done_q     <= shard_done_q | (shard_seen_low_q & install_ready);
      core_ready_q     <= &shard_done_q;
    end
  end

  // Ingress and request queues
  logic [SHARDS-1:0]       request_not_empty [PIPES];
  logic [REQUEST_BITS-1:0] request_head [PIPES][SHARDS];
  logic [SHARDS-1:0]       request_pop [PIPES];
  logic [PIPES-1:0]        lookup_accepted;

  cluster_ingress #(
    .QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_ingress0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready_q),
    .req_valid       (pipe_req_valid[0]),
    .req_ready       (pipe_req_ready[0]),
    .req_key         (pipe_req_key[0]),
    .req_desc        (pipe_req_desc[0]),
    .accepted        (lookup_accepted[0]),
    .queue_not_empty (request_not_empty[0]),
    .queue_head      (request_head[0]),
    .queue_pop       (request_pop[0])
  );

  cluster_ingress #(
    .QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_ingress1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready_q),
    .req_valid       (pipe_req_valid[1]),
    .req_ready       (pipe_req_ready[1]),
    .req_key         (pipe_req_key[1]),
    .req_desc        (pipe_req_desc[1]),
    .accepted        (lookup_accepted[1]),
    .queue_not_empty (request_not_empty[1]),
    .queue_head      (request_head[1]),
    .queue_pop       (request_pop[1])
  );

  cluster_ingress #(
    .QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_ingress2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready_q),
    .req_valid       (pipe_req_valid[2]),
    .req_ready       (pipe_req_ready[2]),
    .req_key         (pipe_req_key[2]),
    .req_desc        (pipe_req_desc[2]),
    .accepted        (lookup_accepted[2]),
    .queue_not_empty (request_not_empty[2]),
    .queue_head      (request_head[2]),
    .queue_pop       (request_pop[2])
  );

  cluster_ingress #(
    .QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_ingress3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready_q),
    .req_valid       (pipe_req_valid[3]),
    .req_ready       (pipe_req_ready[3]),
    .req_key         (pipe_req_key[3]),
    .req_desc        (pipe_req_desc[3]),
    .accepted        (lookup_accepted[3]),
    .queue_not_empty (request_not_empty[3]),
    .queue_head      (request_head[3]),
    .queue_pop       (request_pop[3])
  );

  // Request crossbar
  logic [PIPES-1:0]        crossbar_not_empty [SHARDS];
  logic [REQUEST_BITS-1:0] crossbar_head [SHARDS][PIPES];
  logic [PIPES-1:0]        crossbar_pop [SHARDS];
  logic [SHARDS-1:0]       crossbar_valid;

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_request_wiring
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      assign crossbar_not_empty[shard][pipe] = request_not_empty[pipe][shard];
      assign crossbar_head[shard][pipe]      = request_head[pipe][shard];
      assign request_pop[pipe][shard]        = crossbar_pop[shard][pipe];
    end
  end

  assign lkup_req_valid = crossbar_valid & request_reset_n;

  request_crossbar u_request_crossbar0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (crossbar_not_empty[0]),
    .queue_head      (crossbar_head[0]),
    .queue_pop       (crossbar_pop[0]),
    .lkup_req_valid  (crossbar_valid[0]),
    .lkup_req_ready  (lkup_req_ready[0]),
    .lkup_req_set    (lkup_req_set[0]),
    .lkup_req_sig    (lkup_req_sig[0]),
    .lkup_req_pipe   (lkup_req_pipe[0]),
    .lkup_req_desc   (lkup_req_desc[0])
  );

  request_crossbar u_request_crossbar1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (crossbar_not_empty[1]),
    .queue_head      (crossbar_head[1]),
    .queue_pop       (crossbar_pop[1]),
    .lkup_req_valid  (crossbar_valid[1]),
    .lkup_req_ready  (lkup_req_ready[1]),
    .lkup_req_set    (lkup_req_set[1]),
    .lkup_req_sig    (lkup_req_sig[1]),
    .lkup_req_pipe   (lkup_req_pipe[1]),
    .lkup_req_desc   (lkup_req_desc[1])
  );

  request_crossbar u_request_crossbar2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (crossbar_not_empty[2]),
    .queue_head      (crossbar_head[2]),
    .queue_pop       (crossbar_pop[2]),
    .lkup_req_valid  (crossbar_valid[2]),
    .lkup_req_ready  (lkup_req_ready[2]),
    .lkup_req_set    (lkup_req_set[2]),
    .lkup_req_sig    (lkup_req_sig[2]),
    .lkup_req_pipe   (lkup_req_pipe[2]),
    .lkup_req_desc   (lkup_req_desc[2])
  );

  request_crossbar u_request_crossbar3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (crossbar_not_empty[3]),
    .queue_head      (crossbar_head[3]),
    .queue_pop       (crossbar_pop[3]),
    .lkup_req_valid  (crossbar_valid[3]),
    .lkup_req_ready  (lkup_req_ready[3]),
    .lkup_req_set    (lkup_req_set[3]),
    .lkup_req_sig    (lkup_req_sig[3]),
    .lkup_req_pipe   (lkup_req_pipe[3]),
    .lkup_req_desc   (lkup_req_desc[3])
  );

  // Response queues
  logic [PIPES-1:0]         response_not_empty [SHARDS];
  logic [RESPONSE_BITS-1:0] response_head [SHARDS][PIPES];
  logic [PIPES-1:0]         response_pop [SHARDS];
  logic [PIPES-1:0]         response_room [SHARDS];

  response_port #(
    .QUEUE_DEPTH (RESPONSE_QUEUE_DEPTH)
  ) u_response0 (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .lkup_rsp_valid   (lkup_rsp_valid[0]),
    .lkup_rsp_ready   (response_room[0]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[0]),
    .lkup_rsp_desc    (lkup_rsp_desc[0]),
    .lkup_rsp_backend (lkup_rsp_backend[0]),
    .queue_not_empty  (response_not_empty[0]),
    .queue_head       (response_head[0]),
    .queue_pop        (response_pop[0])
  );

  assign lkup_rsp_ready[0] = response_room[0] & {PIPES{shard_east_reset_n[0]}};

  response_port #(
    .QUEUE_DEPTH (RESPONSE_QUEUE_DEPTH)
  ) u_response1 (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .lkup_rsp_valid   (lkup_rsp_valid[1]),
    .lkup_rsp_ready   (response_room[1]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[1]),
    .lkup_rsp_desc    (lkup_rsp_desc[1]),
    .lkup_rsp_backend (lkup_rsp_backend[1]),
    .queue_not_empty  (response_not_empty[1]),
    .queue_head       (response_head[1]),
    .queue_pop        (response_pop[1])
  );

  assign lkup_rsp_ready[1] = response_room[1] & {PIPES{shard_east_reset_n[1]}};

  response_port #(
    .QUEUE_DEPTH (RESPONSE_QUEUE_DEPTH)
  ) u_response2 (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .lkup_rsp_valid   (lkup_rsp_valid[2]),
    .lkup_rsp_ready   (response_room[2]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[2]),
    .lkup_rsp_desc    (lkup_rsp_desc[2]),
    .lkup_rsp_backend (lkup_rsp_backend[2]),
    .queue_not_empty  (response_not_empty[2]),
    .queue_head       (response_head[2]),
    .queue_pop        (response_pop[2])
  );

  assign lkup_rsp_ready[2] = response_room[2] & {PIPES{shard_east_reset_n[2]}};

  response_port #(
    .QUEUE_DEPTH (RESPONSE_QUEUE_DEPTH)
  ) u_response3 (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .lkup_rsp_valid   (lkup_rsp_valid[3]),
    .lkup_rsp_ready   (response_room[3]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[3]),
    .lkup_rsp_desc    (lkup_rsp_desc[3]),
    .lkup_rsp_backend (lkup_rsp_backend[3]),
    .queue_not_empty  (response_not_empty[3]),
    .queue_head       (response_head[3]),
    .queue_pop        (response_pop[3])
  );

  assign lkup_rsp_ready[3] = response_room[3] & {PIPES{shard_east_reset_n[3]}};

  // Egress
  logic [SHARDS-1:0]        egress_not_empty [PIPES];
  logic [RESPONSE_BITS-1:0] egress_head [PIPES][SHARDS];
  logic [SHARDS-1:0]        egress_pop [PIPES];

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_response_wiring
    for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard
      assign egress_not_empty[pipe][shard] = response_not_empty[shard][pipe];
      assign egress_head[pipe][shard]      = response_head[shard][pipe];
      assign response_pop[shard][pipe]     = egress_pop[pipe][shard];
    end
  end

  cluster_egress u_egress0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (egress_not_empty[0]),
    .queue_head      (egress_head[0]),
    .queue_pop       (egress_pop[0]),
    .rsp_valid       (pipe_rsp_valid[0]),
    .rsp_ready       (pipe_rsp_ready[0]),
    .rsp_desc        (pipe_rsp_desc[0]),
    .rsp_backend     (pipe_rsp_backend[0])
  );

  cluster_egress u_egress1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (egress_not_empty[1]),
    .queue_head      (egress_head[1]),
    .queue_pop       (egress_pop[1]),
    .rsp_valid       (pipe_rsp_valid[1]),
    .rsp_ready       (pipe_rsp_ready[1]),
    .rsp_desc        (pipe_rsp_desc[1]),
    .rsp_backend     (pipe_rsp_backend[1])
  );

  cluster_egress u_egress2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (egress_not_empty[2]),
    .queue_head      (egress_head[2]),
    .queue_pop       (egress_pop[2]),
    .rsp_valid       (pipe_rsp_valid[2]),
    .rsp_ready       (pipe_rsp_ready[2]),
    .rsp_desc        (pipe_rsp_desc[2]),
    .rsp_backend     (pipe_rsp_backend[2])
  );

  cluster_egress u_egress3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .queue_not_empty (egress_not_empty[3]),
    .queue_head      (egress_head[3]),
    .queue_pop       (egress_pop[3]),
    .rsp_valid       (pipe_rsp_valid[3]),
    .rsp_ready       (pipe_rsp_ready[3]),
    .rsp_desc        (pipe_rsp_desc[3]),
    .rsp_backend     (pipe_rsp_backend[3])
  );

  // Insert engine and selection table
  logic                 table_read;
  logic [SLOT_BITS-1:0] table_slot;
  logic                 table_grant;
  logic [63:0]          table_read_data;
  logic                 bus_table_enable;
  logic                 bus_table_write;
  logic [8:0]           bus_table_address;
  logic [63:0]          bus_table_write_data;
  logic [SHARDS-1:0]    engine_newflow_ready;
  logic [SHARDS-1:0]    engine_install_valid;
  logic [SHARDS-1:0]    install_accepted;
  logic [6:0]           insert_level;

  insert_engine u_insert (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .newflow_valid    (newflow_valid),
    .newflow_ready    (engine_newflow_ready),
    .newflow_tag      (newflow_tag),
    .newflow_slot     (newflow_slot),
    .install_valid    (engine_install_valid),
    .install_ready    (install_ready),
    .install_tag      (install_tag),
    .install_backend  (install_backend),
    .table_read       (table_read),
    .table_slot       (table_slot),
    .table_grant      (table_grant),
    .table_data       (table_read_data),
    .install_accepted (install_accepted),
    .level            (insert_level)
  );

  assign newflow_ready = engine_newflow_ready & shard_east_reset_n;
  assign install_valid = engine_install_valid & shard_east_reset_n;

  selection_table u_table (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .bus_enable     (bus_table_enable),
    .bus_write      (bus_table_write),
    .bus_address    (bus_table_address),
    .bus_write_data (bus_table_write_data),
    .insert_read    (table_read),
    .insert_slot    (table_slot),
    .insert_grant   (table_grant),
    .read_data      (table_read_data)
  );

  // Core registers
  logic [31:0] install_count;
  logic [31:0] lookup_count;
  logic [6:0]  insert_peak;
  logic        clear_peak;

  status_registers u_status (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .lookup_accepted  (lookup_accepted),
    .install_accepted (install_accepted),
    .insert_level     (insert_level),
    .clear_peak       (clear_peak),
    .install_count    (install_count),
    .lookup_count     (lookup_count),
    .insert_peak      (insert_peak)
  );

  // AHB slave and its crossing
  logic        bus_request;
  logic [12:0] bus_request_address;
  logic [1:0]  bus_request_size;
  logic        bus_request_write;
  logic [31:0] bus_request_write_data;
  logic        bus_acknowledge;
  logic        bus_busy;
  logic [31:0] bus_read_data;

  ahb_slave u_ahb (
    .clk                (clk_fabric),
    .rst_n              (rst_fabric_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .core_reset_n       (rst_core_n),
    .core_ready         (core_ready_q),
    .request            (bus_request),
    .request_address    (bus_request_address),
    .request_size       (bus_request_size),
    .request_write      (bus_request_write),
    .request_write_data (bus_request_write_data),
    .acknowledge        (bus_acknowledge),
    .busy               (bus_busy),
    .response_read_data (bus_read_data)
  );

  ahb_core_port u_ahb_core (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .core_ready         (core_ready_q),
    .request            (bus_request),
    .request_address    (bus_request_address),
    .request_size       (bus_request_size),
    .request_write      (bus_request_write),
    .request_write_data (bus_request_write_data),
    .acknowledge        (bus_acknowledge),
    .busy               (bus_busy),
    .response_read_data (bus_read_data),
    .table_enable       (bus_table_enable),
    .table_write        (bus_table_write),
    .table_address      (bus_table_address),
    .table_write_data   (bus_table_write_data),
    .table_read_data    (table_read_data),
    .install_count      (install_count),
    .lookup_count       (lookup_count),
    .insert_level       (insert_level),
    .insert_peak        (insert_peak),
    .clear_peak         (clear_peak)
  );

  // Shards, each with its own reset synchronizer
  logic [SHARD_SCAN_CHAINS-1:0] shard_scan_out [SHARDS];

  borax_shard u_shard0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .lkup_req_valid   (lkup_req_valid[0]),
    .lkup_req_ready   (lkup_req_ready[0]),
    .lkup_req_set     (lkup_req_set[0]),
    .lkup_req_sig     (lkup_req_sig[0]),
    .lkup_req_pipe    (lkup_req_pipe[0]),
    .lkup_req_desc    (lkup_req_desc[0]),
    .lkup_rsp_valid   (lkup_rsp_valid[0]),
    .lkup_rsp_ready   (lkup_rsp_ready[0]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[0]),
    .lkup_rsp_desc    (lkup_rsp_desc[0]),
    .lkup_rsp_backend (lkup_rsp_backend[0]),
    .newflow_valid    (newflow_valid[0]),
    .newflow_ready    (newflow_ready[0]),
    .newflow_tag      (newflow_tag[0]),
    .newflow_slot     (newflow_slot[0]),
    .install_valid    (install_valid[0]),
    .install_ready    (install_ready[0]),
    .install_tag      (install_tag[0]),
    .install_backend  (install_backend[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[OWN_SCAN_CHAINS + SHARD_SCAN_CHAINS * 0 +: SHARD_SCAN_CHAINS]),
    .scan_out         (shard_scan_out[0])
  );

  borax_shard u_shard1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .lkup_req_valid   (lkup_req_valid[1]),
    .lkup_req_ready   (lkup_req_ready[1]),
    .lkup_req_set     (lkup_req_set[1]),
    .lkup_req_sig     (lkup_req_sig[1]),
    .lkup_req_pipe    (lkup_req_pipe[1]),
    .lkup_req_desc    (lkup_req_desc[1]),
    .lkup_rsp_valid   (lkup_rsp_valid[1]),
    .lkup_rsp_ready   (lkup_rsp_ready[1]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[1]),
    .lkup_rsp_desc    (lkup_rsp_desc[1]),
    .lkup_rsp_backend (lkup_rsp_backend[1]),
    .newflow_valid    (newflow_valid[1]),
    .newflow_ready    (newflow_ready[1]),
    .newflow_tag      (newflow_tag[1]),
    .newflow_slot     (newflow_slot[1]),
    .install_valid    (install_valid[1]),
    .install_ready    (install_ready[1]),
    .install_tag      (install_tag[1]),
    .install_backend  (install_backend[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[OWN_SCAN_CHAINS + SHARD_SCAN_CHAINS * 1 +: SHARD_SCAN_CHAINS]),
    .scan_out         (shard_scan_out[1])
  );

  borax_shard u_shard2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .lkup_req_valid   (lkup_req_valid[2]),
    .lkup_req_ready   (lkup_req_ready[2]),
    .lkup_req_set     (lkup_req_set[2]),
    .lkup_req_sig     (lkup_req_sig[2]),
    .lkup_req_pipe    (lkup_req_pipe[2]),
    .lkup_req_desc    (lkup_req_desc[2]),
    .lkup_rsp_valid   (lkup_rsp_valid[2]),
    .lkup_rsp_ready   (lkup_rsp_ready[2]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[2]),
    .lkup_rsp_desc    (lkup_rsp_desc[2]),
    .lkup_rsp_backend (lkup_rsp_backend[2]),
    .newflow_valid    (newflow_valid[2]),
    .newflow_ready    (newflow_ready[2]),
    .newflow_tag      (newflow_tag[2]),
    .newflow_slot     (newflow_slot[2]),
    .install_valid    (install_valid[2]),
    .install_ready    (install_ready[2]),
    .install_tag      (install_tag[2]),
    .install_backend  (install_backend[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[OWN_SCAN_CHAINS + SHARD_SCAN_CHAINS * 2 +: SHARD_SCAN_CHAINS]),
    .scan_out         (shard_scan_out[2])
  );

  borax_shard u_shard3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .lkup_req_valid   (lkup_req_valid[3]),
    .lkup_req_ready   (lkup_req_ready[3]),
    .lkup_req_set     (lkup_req_set[3]),
    .lkup_req_sig     (lkup_req_sig[3]),
    .lkup_req_pipe    (lkup_req_pipe[3]),
    .lkup_req_desc    (lkup_req_desc[3]),
    .lkup_rsp_valid   (lkup_rsp_valid[3]),
    .lkup_rsp_ready   (lkup_rsp_ready[3]),
    .lkup_rsp_pipe    (lkup_rsp_pipe[3]),
    .lkup_rsp_desc    (lkup_rsp_desc[3]),
    .lkup_rsp_backend (lkup_rsp_backend[3]),
    .newflow_valid    (newflow_valid[3]),
    .newflow_ready    (newflow_ready[3]),
    .newflow_tag      (newflow_tag[3]),
    .newflow_slot     (newflow_slot[3]),
    .install_valid    (install_valid[3]),
    .install_ready    (install_ready[3]),
    .install_tag      (install_tag[3]),
    .install_backend  (install_backend[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[OWN_SCAN_CHAINS + SHARD_SCAN_CHAINS * 3 +: SHARD_SCAN_CHAINS]),
    .scan_out         (shard_scan_out[3])
  );

  // Tie the top's own chains low until they are stitched
  always_comb begin
    scan_out = '0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      scan_out[OWN_SCAN_CHAINS + SHARD_SCAN_CHAINS * shard +: SHARD_SCAN_CHAINS] = shard_scan_out[shard];
    end
  end

  // Pipe ready only while the core is ready
  assert property (@(posedge clk_core) disable iff (rst_core_sync_n !== 1'b1) |pipe_req_ready |-> core_ready_q);

  // Port gates follow the reset of the logic behind them
  assert property (@(posedge clk_core) !$isunknown(rst_core_sync_n) |->
                   ({ingress_reset_n, egress_reset_n, request_reset_n, shard_east_reset_n} == {(2 * PIPES + 2 * SHARDS){rst_core_sync_n}}));
  assert property (@(posedge clk_core) !rst_core_sync_n |->
                   !(|{pipe0_req_ready, pipe1_req_ready, pipe2_req_ready, pipe3_req_ready,
                       pipe0_rsp_valid, pipe1_rsp_valid, pipe2_rsp_valid, pipe3_rsp_valid,
                       lkup_req_valid, lkup_rsp_ready[0], lkup_rsp_ready[1], lkup_rsp_ready[2], lkup_rsp_ready[3],
                       newflow_ready, install_valid}));

endmodule
