// Cluster testbench

`timescale 1ns/1ps

`include "model/borax_model_pkg.sv"

module cluster_tb;

  import borax_pkg::*;
  import flow_hash_pkg::*;
  import borax_model_pkg::*;

  localparam real       FABRIC_PERIOD_NS = 2.5;
  localparam int        AHB_MAX_WAITS    = 16;
  localparam int        AHB_HANG_CYCLES  = 40;
  localparam bit [31:0] ID_VALUE         = 32'h4246_4302;
  localparam int        SWEEP_MIN_EDGES  = 256;
  localparam int        SWEEP_MAX_EDGES  = 300;
  // Edge of a core reset from which the top's logic is in reset (Borax-FC
  // interface, Core reset)
  localparam int        CORE_RESET_EDGE  = 3;
  localparam int        LATENCY_LIMIT    = 12;
  // Insert-queue level that the filled queue must reach, so that INSERT_PEAK bits 5 and 4 are set
  localparam int        INSERT_PEAK_HIGH = 48;
  // Core edges after an INSERT_PEAK read's address phase at which a core reset comes after its acknowledge
  localparam int        PEAK_RESET_LATE  = 32;
  // Fabric cycles from the clock phase of a clear trial to its address phase, and the range of core edges
  // after that phase over which a single new flow's lookup is moved
  localparam int        CLEAR_ADDRESS_AT = 8;
  localparam int        CLEAR_SWEEP_LOW  = 4;
  localparam int        CLEAR_SWEEP_HIGH = 44;
  // Least distance from a core edge of the fabric edges that start a clear trial and raise its request
  localparam real       PHASE_MARGIN_NS  = 0.1;
  localparam longint    NEVER            = 64'sh3fff_ffff_ffff_ffff;
  localparam real       FAR_FUTURE       = 1.0e30;
  // Full-rate edges of the heavy run before its power window opens, and the window's length
  localparam int        HEAVY_RAMP_EDGES   = 100;
  localparam int        HEAVY_WINDOW_EDGES = 2500;

  // Take the tracker size from the same define as the shards, for the printout only
`ifdef BORAX_TRACKER_ENTRIES
  localparam int        TRACKER_ENTRIES  = `BORAX_TRACKER_ENTRIES;
`else
  localparam int        TRACKER_ENTRIES  = 16;
`endif

  // New-flow flood on every pipe
  localparam int        SHARD_CREDITS    = 16;
  localparam int        FLOOD_EDGES      = 3000;
  // Edges in which each credit of a shard carries at least one newflow under the flood. The newflow
  // reaches the insert queue within 4 edges, waits behind at most 63 entries popped one per cycle, and
  // passes the fetch buffer, the table read and an install_ready held low for up to 8 edges, about 85
  // edges in all. The documents give no bound on installs held back by other shards, so 100 is a chosen
  // figure.
  localparam int        CREDIT_ROUND     = 100;
  // Longest wait from a west-edge handshake to its response in the flood. The shard takes at most 20
  // lookups before this one: four of its own pipe (in the ingress register and its queue), up to three
  // from the other pipes' queues before each of those five (served round robin), and one in the crossbar
  // register. They take tracker entries as the 16 credits free them, so within two rounds. The entry is
  // written within 37 edges after the shard takes the lookup (S4 at 4, and up to 32 in the skid while
  // the installs of 16 credits hold the way SRAMs for two cycles each). It then waits for at most
  // TRACKER_ENTRIES newflows on 16 credits (two rounds at 24 entries) and for its install one more round.
  // The paths from the west edge to the shard and back to the east edge, with the drain and the response
  // queues, get a chosen allowance of 43 edges.
  localparam int        FLOOD_WAIT_LIMIT = 2 * CREDIT_ROUND + 5 + 2 * SHARD_CREDITS
                                           + (TRACKER_ENTRIES + SHARD_CREDITS - 1) / SHARD_CREDITS * CREDIT_ROUND
                                           + CREDIT_ROUND + 43;

  // AHB transfer types
  localparam bit [1:0] TRANS_IDLE   = 2'd0;
  localparam bit [1:0] TRANS_BUSY   = 2'd1;
  localparam bit [1:0] TRANS_NONSEQ = 2'd2;
  localparam bit [1:0] TRANS_SEQ    = 2'd3;

  // AHB map
  localparam int ADDR_ID            = 16'h1000;
  localparam int ADDR_STATUS        = 16'h1004;
  localparam int ADDR_INSTALL_COUNT = 16'h1100;
  localparam int ADDR_LOOKUP_COUNT  = 16'h1104;
  localparam int ADDR_INSERT_LEVEL  = 16'h1108;
  localparam int ADDR_INSERT_PEAK   = 16'h110c;

  // decoded kinds of AHB transfer
  localparam int KIND_NONE     = 0;
  localparam int KIND_FABRIC   = 1;
  localparam int KIND_TABLE    = 2;
  localparam int KIND_CORE_REG = 3;
  localparam int KIND_REFUSED  = 4;
  localparam int KIND_CLEAR    = 5;

  // core readiness as the fabric side may see it
  localparam int CORE_READY     = 0;
  localparam int CORE_NOT_READY = 1;
  localparam int CORE_UNSURE    = 2;

  typedef struct packed {
    int     flow;
    longint at_edge;
  } lookup_item_t;

  typedef struct packed {
    int        id;
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] data;
    longint    at_edge;
    bit        follow;
  } ahb_item_t;

  // clocks and resets
  real    period_ns;
  logic   clk_core;
  logic   clk_fabric;
  logic   rst_core_n;
  logic   rst_fabric_n;
  longint cycle;
  longint fabric_cycle;
  real    core_edge_time;

  // pipe ports
  logic [PIPES-1:0]        req_valid;
  logic [PIPES-1:0]        req_ready;
  logic [KEY_BITS-1:0]     req_key [PIPES];
  logic [DESC_BITS-1:0]    req_desc [PIPES];
  logic [PIPES-1:0]        rsp_valid;
  logic [PIPES-1:0]        rsp_ready;
  logic [DESC_BITS-1:0]    rsp_desc [PIPES];
  logic [BACKEND_BITS-1:0] rsp_backend [PIPES];

  // AHB port
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // scan
  logic                           scan_en;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  borax_cluster dut (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .pipe0_req_valid   (req_valid[0]),
    .pipe0_req_ready   (req_ready[0]),
    .pipe0_req_key     (req_key[0]),
    .pipe0_req_desc    (req_desc[0]),
    .pipe1_req_valid   (req_valid[1]),
    .pipe1_req_ready   (req_ready[1]),
    .pipe1_req_key     (req_key[1]),
    .pipe1_req_desc    (req_desc[1]),
    .pipe2_req_valid   (req_valid[2]),
    .pipe2_req_ready   (req_ready[2]),
    .pipe2_req_key     (req_key[2]),
    .pipe2_req_desc    (req_desc[2]),
    .pipe3_req_valid   (req_valid[3]),
    .pipe3_req_ready   (req_ready[3]),
    .pipe3_req_key     (req_key[3]),
    .pipe3_req_desc    (req_desc[3]),
    .pipe0_rsp_valid   (rsp_valid[0]),
    .pipe0_rsp_ready   (rsp_ready[0]),
    .pipe0_rsp_desc    (rsp_desc[0]),
    .pipe0_rsp_backend (rsp_backend[0]),
    .pipe1_rsp_valid   (rsp_valid[1]),
    .pipe1_rsp_ready   (rsp_ready[1]),
    .pipe1_rsp_desc    (rsp_desc[1]),
    .pipe1_rsp_backend (rsp_backend[1]),
    .pipe2_rsp_valid   (rsp_valid[2]),
    .pipe2_rsp_ready   (rsp_ready[2]),
    .pipe2_rsp_desc    (rsp_desc[2]),
    .pipe2_rsp_backend (rsp_backend[2]),
    .pipe3_rsp_valid   (rsp_valid[3]),
    .pipe3_rsp_ready   (rsp_ready[3]),
    .pipe3_rsp_desc    (rsp_desc[3]),
    .pipe3_rsp_backend (rsp_backend[3]),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // model and bench state
  scoreboard    model;
  flow_hasher   hasher;
  prng          rng;
  string        test_name;
  string        then_name;
  int           seed;
  bit           trace;
  int           flow_by_hash [longint];
  int           pool [$];
  int           flow_slots [$];
  int           spare_words [$];
  flow_rec      recent_flows [$];

  // pipe requests
  lookup_item_t pipe_queue [PIPES][$];
  bit           presented [PIPES];
  int           request_serial;
  longint       accepted_total;
  longint       lookups_since_reset;

  // edges of single lookups, for the directed timing checks
  bit           record_edges;
  int           last_accepted_id [PIPES];
  longint       accepted_at [int];
  longint       responded_at [int];

  // lookup waits under the flood
  bit           wait_checks;
  longint       longest_wait;
  bit           wait_reported [int];

  // core edge until which the insert-queue load sends no new flows
  longint       insert_load_pause_end;

  // pipe responses
  bit           rsp_hold [PIPES];
  int           rsp_ready_percent;
  bit           last_rsp_valid [PIPES];
  logic [DESC_BITS+BACKEND_BITS-1:0] last_rsp_payload [PIPES];

  // core reset tracking
  longint       core_edge0;
  longint       core_edge_r;
  bit           core_window;
  bit           core_last_high;
  bit           core_judged;
  bit           pipe_ready_seen [PIPES];
  real          core_low_from [$];
  real          core_low_sure [$];
  real          core_high_from [$];
  real          core_high_sure [$];

  // fabric reset tracking
  longint       fabric_edge0;
  longint       fabric_edge_r;
  bit           fabric_last_high;
  bit           fabric_judged;

  // AHB master
  ahb_item_t    ahb_queue [$];
  ahb_item_t    follow_item;
  ahb_item_t    armed_item;
  bit           armed;
  ahb_item_t    after_reset_items [$];
  longint       fabric_planned_r;
  int           fabric_reset_request;
  int           fabric_reset_left;
  bit           address_active;
  ahb_item_t    address_item;
  bit           data_active;
  ahb_item_t    data_item;
  int           data_kind;
  real          data_start;
  longint       data_edge;
  bit           data_in_reset;
  int           data_waits;
  bit           data_error_seen;
  longint       data_lookups_before;
  int           data_peak_before;
  int           data_epoch;
  table_write   data_writes [$];
  int           data_slots [$];
  bit [31:0]    data_old_word;
  logic         select_q;
  int           ahb_serial;
  bit           ahb_done [int];
  bit [31:0]    ahb_read_data [int];
  bit           ahb_error [int];
  int           ahb_waits [int];
  bit [31:0]    ambiguous_old [int];
  bit           expect_idle_registers;
  longint       idle_install_count;

  // Return the ready of the slave that owns the data phase, as the interconnect does
  assign ahb_hready = select_q ? ahb_hreadyout : 1'b1;

  // Generate the core clock from +period_ns
  initial begin
    real high_ns;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // Start the fabric clock off the core clock's edges
  initial begin
    clk_fabric = 1'b0;
    #0.317;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) clk_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) clk_fabric = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    fabric_cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // Drive the fabric reset from a flop on clk_fabric, as the bus does.
  // A task that drives it after its own wait can change it after the edge's
  // updates, and the simulator's sampled copy for assertions then lags a cycle.
  always @(posedge clk_fabric) begin
    if (fabric_reset_request > 0) begin
      rst_fabric_n <= 1'b0;
      fabric_reset_left = fabric_reset_request;
      fabric_planned_r = fabric_cycle + 1 + fabric_reset_request;
      fabric_reset_request = 0;
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        rst_fabric_n <= 1'b1;
      end
    end
  end

  // Stop once errors pile up
  always @(posedge clk_core) begin
    if (model != null && model.error_count >= model.error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", model.error_count);
      $finish;
    end
  end

  function automatic flow_rec make_flow(int shard, int set, int slot);
    flow_rec flow;
    hash_t hash;
    key_t key;
    bit [63:0] high;
    bit [63:0] low;
    bit [63:0] noise;
    forever begin
      noise = rng.next();
      hash[47:46] = (shard < 0) ? noise[1:0] : shard[1:0];
      hash[45:38] = (set < 0) ? noise[9:2] : set[7:0];
      hash[37:11] = noise[36:10];
      hash[10:0]  = (slot < 0) ? flow_slots[rng.below(flow_slots.size())][10:0] : slot[10:0];
      if (!flow_by_hash.exists(longint'(hash))) begin
        break;
      end
    end
    high = rng.next();
    low = rng.next();
    key = hasher.key_for(hash, {high[39:0], low});
    if (hasher.hash(key) != hash) begin
      $display("BENCH FAIL: key construction gave hash %h, wanted %h", hasher.hash(key), hash);
      $finish;
    end
    flow = model.add_flow();
    flow.key = key;
    flow.hash = hash;
    flow.shard = int'(hash[47:46]);
    flow.set = int'(hash[45:38]);
    flow.sig = hash[37:0];
    flow.slot = int'(hash[10:0]);
    flow_by_hash[longint'(hash)] = flow.id;
    pool.push_back(flow.id);
    return flow;
  endfunction

  function automatic flow_rec pick_flow(int new_numerator, int new_denominator);
    if (pool.size() == 0 || rng.chance(new_numerator, new_denominator)) begin
      return make_flow(-1, -1, -1);
    end
    return model.flows[pool[rng.below(pool.size())]];
  endfunction

  function automatic void send(flow_rec flow, int pipe, longint at_edge);
    lookup_item_t item;
    item.flow = flow.id;
    item.at_edge = at_edge;
    pipe_queue[pipe].push_back(item);
  endfunction

  function automatic void note(string text);
    $display("[%0t] core edge %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // Offer lookups on one pipe, keeping its queue short
  task automatic traffic_pipe(int pipe, int lookups, int new_numerator, int new_denominator, int idle_percent,
                              longint until_edge);
    for (int i = 0; i < lookups && cycle < until_edge; i++) begin
      while (pipe_queue[pipe].size() >= 3 && cycle < until_edge) begin
        @(posedge clk_core);
      end
      send(pick_flow(new_numerator, new_denominator), pipe,
           (idle_percent > 0 && rng.chance(idle_percent, 100)) ? cycle + 2 + rng.below(6) : 0);
    end
  endtask

  task automatic traffic(int lookups_per_pipe, int new_numerator, int new_denominator, int idle_percent,
                         longint until_edge = NEVER);
    fork
      traffic_pipe(0, lookups_per_pipe, new_numerator, new_denominator, idle_percent, until_edge);
      traffic_pipe(1, lookups_per_pipe, new_numerator, new_denominator, idle_percent, until_edge);
      traffic_pipe(2, lookups_per_pipe, new_numerator, new_denominator, idle_percent, until_edge);
      traffic_pipe(3, lookups_per_pipe, new_numerator, new_denominator, idle_percent, until_edge);
    join
  endtask

  function automatic bit pipes_quiet();
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_queue[p].size() != 0 || presented[p]) begin
        return 0;
      end
    end
    return model.outstanding() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!pipes_quiet()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.error($sformatf("not idle after %0d cycles: %0d lookups outstanding", limit, model.outstanding()));
        return;
      end
    end
  endtask

  // Handle the pipes at each core edge

  always @(posedge clk_core) begin
    if (model != null) begin
      core_edge();
    end
  end

  task automatic core_edge();
    // Number the reset edges as the core domain sees them
    if (rst_core_n === 1'b0 && core_last_high) begin
      core_window = 1;
      core_edge0 = cycle;
      core_edge_r = NEVER;
      for (int p = 0; p < PIPES; p++) begin
        pipe_ready_seen[p] = 0;
      end
      core_low_from.push_back($realtime - period_ns);
      core_low_sure.push_back($realtime + real'(CORE_RESET_EDGE) * period_ns + 4.0 * FABRIC_PERIOD_NS + 1.0);
      core_high_from.push_back(FAR_FUTURE);
      core_high_sure.push_back(FAR_FUTURE);
    end
    if (rst_core_n === 1'b1 && core_window && core_edge_r == NEVER) begin
      core_edge_r = cycle;
    end
    core_last_high = (rst_core_n !== 1'b0);

    if (core_window && cycle == core_edge0 + CORE_RESET_EDGE) begin
      core_judged = 1;
      model.reset_epoch();
      model.bump("core_resets");
      lookups_since_reset = 0;
      for (int p = 0; p < PIPES; p++) begin
        last_rsp_valid[p] = 0;
      end
    end

    // Check the pipe ports low from the reset edge until the sweep is done
    if (core_window && cycle >= core_edge0 + CORE_RESET_EDGE) begin
      bit all_seen;
      all_seen = 1;
      for (int p = 0; p < PIPES; p++) begin
        if (!pipe_ready_seen[p]) begin
          if (rsp_valid[p] !== 1'b0) begin
            model.error($sformatf("pipe %0d response valid not low at edge %0d of the core reset", p, cycle - core_edge0));
          end
          if (req_ready[p] === 1'b1 && core_edge_r != NEVER) begin
            longint distance;
            pipe_ready_seen[p] = 1;
            distance = cycle - core_edge_r;
            if (p == 0) begin
              $display("[%0t] pipe ready high %0d edges after the core reset pin rose", $realtime, distance);
            end
            if (distance < SWEEP_MIN_EDGES || distance > SWEEP_MAX_EDGES + 1) begin
              model.error($sformatf("pipe %0d ready rose %0d edges after the core reset pin rose, expected %0d to %0d",
                                    p, distance, SWEEP_MIN_EDGES, SWEEP_MAX_EDGES));
            end
            if (req_valid[p] === 1'b1) begin
              model.bump("first_ready_cycle_lookups");
            end
            if (core_high_from[core_high_from.size() - 1] == FAR_FUTURE) begin
              core_high_from[core_high_from.size() - 1] = $realtime - 10.0 * period_ns;
              core_high_sure[core_high_sure.size() - 1] = $realtime + 4.0 * FABRIC_PERIOD_NS + 1.0;
            end
          end else if (req_ready[p] !== 1'b0) begin
            model.error($sformatf("pipe %0d request ready is %b at edge %0d of the core reset", p, req_ready[p],
                                  cycle - core_edge0));
          end
        end
        all_seen &= pipe_ready_seen[p];
      end
      if (core_edge_r != NEVER && cycle > core_edge_r + SWEEP_MAX_EDGES + 1 && !all_seen) begin
        model.error($sformatf("pipe ready not high %0d edges after the core reset pin rose", cycle - core_edge_r));
        all_seen = 1;
      end
      if (all_seen) begin
        core_window = 0;
      end
    end

    if (core_judged) begin
      if ($isunknown({req_ready, rsp_valid})) begin
        model.error("pipe control output unknown after reset");
      end
      if (scan_out !== '0) begin
        model.error($sformatf("scan_out is %h in function mode, expected all low", scan_out));
      end
    end

    // Take responses at the east edge
    for (int p = 0; p < PIPES; p++) begin
      bit taken;
      logic [DESC_BITS+BACKEND_BITS-1:0] payload;
      taken = (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1);
      payload = {rsp_desc[p], rsp_backend[p]};
      if (core_judged && rsp_valid[p] === 1'b1 && $isunknown(payload)) begin
        model.error($sformatf("pipe %0d response payload unknown while valid", p));
      end
      if (core_judged && last_rsp_valid[p]) begin
        if (rsp_valid[p] !== 1'b1) begin
          model.error($sformatf("pipe %0d response valid fell before its transfer", p));
        end else if (payload !== last_rsp_payload[p]) begin
          model.error($sformatf("pipe %0d response changed before its transfer", p));
        end
      end
      if (taken && core_judged) begin
        model.respond(p, rsp_desc[p], rsp_backend[p], cycle, $realtime);
        if (model.last_latency > longest_wait) begin
          longest_wait = model.last_latency;
        end
        if (record_edges) begin
          responded_at[int'(rsp_desc[p][REQUEST_ID_BITS-1:0])] = cycle;
        end
      end
      if (rsp_valid[p] === 1'b1 && !taken) begin
        model.bump("response_wait_cycles");
      end
      last_rsp_valid[p] = core_judged && (rsp_valid[p] === 1'b1) && !taken;
      last_rsp_payload[p] = payload;
    end

    if (wait_checks) begin
      check_waits();
    end

    // Retire lookups taken at the west edge
    for (int p = 0; p < PIPES; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        lookup_item_t item;
        item = pipe_queue[p].pop_front();
        void'(model.accept(model.flows[item.flow], p, req_desc[p], cycle, $realtime));
        last_accepted_id[p] = int'(req_desc[p][REQUEST_ID_BITS-1:0]);
        if (record_edges) begin
          accepted_at[last_accepted_id[p]] = cycle;
        end
        presented[p] = 0;
        accepted_total++;
        lookups_since_reset++;
      end else if (req_valid[p] === 1'b1 && !core_window) begin
        model.bump("request_wait_cycles");
      end
    end
    if (req_valid == 4'hf && req_ready == 4'h0 && !core_window) begin
      model.bump("all_pipes_blocked_cycles");
    end

    // Present the next requests and response ready
    for (int p = 0; p < PIPES; p++) begin
      if (!presented[p] && pipe_queue[p].size() > 0 && pipe_queue[p][0].at_edge <= cycle + 1) begin
        flow_rec flow;
        bit [63:0] noise;
        flow = model.flows[pipe_queue[p][0].flow];
        noise = rng.next();
        request_serial++;
        req_key[p]   <= flow.key;
        req_desc[p]  <= {noise[63:REQUEST_ID_BITS], request_serial[REQUEST_ID_BITS-1:0]};
        req_valid[p] <= 1'b1;
        presented[p] = 1;
      end else if (!presented[p]) begin
        req_valid[p] <= 1'b0;
        req_key[p]   <= 'x;
        req_desc[p]  <= 'x;
      end
      rsp_ready[p] <= !rsp_hold[p] && rng.chance(rsp_ready_percent, 100);
    end
  endtask

  // Report a lookup that waits longer than the flood allows, the first three as errors
  function automatic void check_waits();
    foreach (model.requests[id]) begin
      if (cycle - model.requests[id].accept_cycle > FLOOD_WAIT_LIMIT && !wait_reported.exists(id)) begin
        wait_reported[id] = 1;
        model.bump("waits_over_limit");
        if (model.get("waits_over_limit") <= 3) begin
          model.error($sformatf("lookup %0d on pipe %0d (flow %0d, shard %0d) accepted at core edge %0d is unanswered after %0d edges, the limit is %0d",
                                id, model.requests[id].pipe, model.requests[id].flow,
                                model.flows[model.requests[id].flow].shard, model.requests[id].accept_cycle,
                                cycle - model.requests[id].accept_cycle, FLOOD_WAIT_LIMIT));
        end
      end
    end
  endfunction

  // Core readiness that the fabric side can have seen during a transfer
  function automatic int core_state(real from_time, real to_time);
    int state;
    state = CORE_READY;
    foreach (core_low_from[i]) begin
      if (to_time >= core_low_from[i] && from_time <= core_low_sure[i]) begin
        return CORE_UNSURE;
      end
      if (to_time >= core_high_from[i] && from_time <= core_high_sure[i]) begin
        return CORE_UNSURE;
      end
      if (from_time > core_low_sure[i] && to_time < core_high_from[i]) begin
        state = CORE_NOT_READY;
      end
    end
    return state;
  endfunction

  // Run the AHB master and judge the slave at each fabric edge

  always @(posedge clk_fabric) begin
    if (model != null) begin
      fabric_edge();
    end
  end

  function automatic int decode(ahb_item_t item);
    int addr;
    addr = int'(item.addr);
    if (!item.sel || !item.trans[1]) begin
      return KIND_NONE;
    end
    if (item.size >= 3 || (item.size == 1 && addr[0]) || (item.size == 2 && addr[1:0] != 0)) begin
      return KIND_REFUSED;
    end
    if (addr < 16'h1000) begin
      return KIND_TABLE;
    end
    if (addr == ADDR_ID || addr == ADDR_STATUS) begin
      return (item.write || item.size != 2) ? KIND_REFUSED : KIND_FABRIC;
    end
    if (addr == ADDR_INSERT_PEAK && item.write && item.size == 2) begin
      return KIND_CLEAR;
    end
    if (addr == ADDR_INSTALL_COUNT || addr == ADDR_LOOKUP_COUNT || addr == ADDR_INSERT_LEVEL
        || addr == ADDR_INSERT_PEAK) begin
      return (item.write || item.size != 2) ? KIND_REFUSED : KIND_CORE_REG;
    end
    return KIND_REFUSED;
  endfunction

  // An address phase sampled at edges 0 to R-1 of a fabric reset meets the slave in reset
  function automatic bit fabric_in_reset(longint edge_number);
    return fabric_edge0 != NEVER && edge_number >= fabric_edge0
           && (fabric_edge_r == NEVER || edge_number < fabric_edge_r);
  endfunction

  // Outputs sampled at edges 1 to R were driven by the slave in reset
  function automatic bit fabric_reset_drives(longint edge_number);
    return fabric_edge0 != NEVER && edge_number >= fabric_edge0 + 1
           && (fabric_edge_r == NEVER || edge_number <= fabric_edge_r);
  endfunction

  function automatic bit [3:0] byte_lanes(ahb_item_t item);
    case (item.size)
      3'd0: return 4'b0001 << item.addr[1:0];
      3'd1: return 4'b0011 << item.addr[1:0];
      default: return 4'b1111;
    endcase
  endfunction

  function automatic bit [31:0] model_word(int word);
    return {table_state_value(2 * word + 1), table_state_value(2 * word)};
  endfunction

  function automatic bit [15:0] table_state_value(int slot);
    return model.table_state.value[slot];
  endfunction

  task automatic fabric_edge();
    bit hready_now;
    hready_now = (ahb_hready === 1'b1);

    // Number the fabric reset edges
    if (rst_fabric_n === 1'b0 && fabric_last_high) begin
      fabric_edge0 = fabric_cycle;
      fabric_edge_r = NEVER;
      model.bump("fabric_resets");
    end
    if (rst_fabric_n === 1'b1 && fabric_edge0 != NEVER && fabric_edge_r == NEVER) begin
      fabric_edge_r = fabric_cycle;
    end
    fabric_last_high = (rst_fabric_n !== 1'b0);
    if (fabric_edge0 != NEVER && fabric_cycle == fabric_edge0 + 1) begin
      fabric_judged = 1;
    end
    if (fabric_reset_drives(fabric_cycle)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        model.error($sformatf("AHB hreadyout %b hresp %b at edge %0d of the fabric reset, expected a ready OKAY",
                              ahb_hreadyout, ahb_hresp, fabric_cycle - fabric_edge0));
      end
    end else if (fabric_judged && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      model.error("AHB hreadyout or hresp unknown after reset");
    end

    // Follow the data phase
    if (data_active) begin
      if (data_kind == KIND_NONE) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          model.error($sformatf("idle or unselected transfer at %h answered hreadyout %b hresp %b",
                                data_item.addr, ahb_hreadyout, ahb_hresp));
        end
        model.bump("ahb_idle_or_unselected");
        ahb_read_data[data_item.id] = 32'd0;
        ahb_error[data_item.id] = (ahb_hresp === 1'b1);
        ahb_waits[data_item.id] = 0;
        ahb_done[data_item.id] = 1;
        data_active = 0;
      end else if (hready_now) begin
        finish_transfer();
        data_active = 0;
      end else begin
        if (data_error_seen) begin
          model.error($sformatf("ERROR at %h not followed by its second cycle", data_item.addr));
        end
        data_error_seen = (ahb_hresp === 1'b1);
        data_waits++;
        if (data_waits == AHB_HANG_CYCLES) begin
          model.error($sformatf("AHB transfer at %h held %0d wait states, the bus hangs", data_item.addr, data_waits));
        end
      end
    end

    // Start the data phase of an address taken at this edge, and present the next
    if (hready_now) begin
      if (address_active) begin
        start_transfer(address_item);
      end
      address_active = 0;
      if (follow_item.id != 0) begin
        ahb_queue.push_front(follow_item);
        follow_item.id = 0;
      end

      // Present the planned accesses so that the first address phase is sampled at edge R
      if (after_reset_items.size() > 0 && fabric_planned_r != NEVER && fabric_cycle == fabric_planned_r - 1) begin
        for (int i = after_reset_items.size() - 1; i >= 0; i--) begin
          ahb_queue.push_front(after_reset_items[i]);
        end
        after_reset_items.delete();
        model.bump("ahb_first_cycle_after_fabric_reset");
      end
      if (ahb_queue.size() > 0 && ahb_queue[0].at_edge <= fabric_cycle + 1) begin
        address_item = ahb_queue.pop_front();
        address_active = 1;
        ahb_hsel   <= address_item.sel;
        ahb_haddr  <= address_item.addr;
        ahb_htrans <= address_item.trans;
        ahb_hwrite <= address_item.write;
        ahb_hsize  <= address_item.size;
        ahb_hburst <= address_item.burst;
        ahb_hprot  <= 4'(rng.below(16));
      end else begin
        ahb_hsel   <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
        ahb_haddr  <= 16'(rng.below(65536));
        ahb_hwrite <= rng.chance(1, 2);
      end
    end
    if (hready_now) begin
      select_q <= ahb_hsel;
    end
  endtask

  // Start the data phase of a taken address
  task automatic start_transfer(ahb_item_t item);
    bit [31:0] noise;
    bit [3:0] lanes;
    data_active = 1;
    data_item = item;
    data_kind = decode(item);
    data_start = $realtime;
    data_edge = fabric_cycle;
    data_in_reset = fabric_in_reset(fabric_cycle);
    data_waits = 0;
    data_error_seen = 0;
    data_lookups_before = lookups_since_reset;
    data_peak_before = model.insert_peak_low;
    data_epoch = model.epoch;
    model.open_peak_window();
    if (data_kind == KIND_CLEAR && !data_in_reset) begin
      model.start_peak_clear();
    end
    data_writes.delete();
    data_slots.delete();

    // Fill unselected lanes with noise
    lanes = byte_lanes(item);
    noise = 32'(rng.next());
    for (int b = 0; b < 4; b++) begin
      if (!lanes[b]) begin
        item.data[8 * b +: 8] = noise[8 * b +: 8];
      end
    end
    ahb_hwdata <= item.data;

    if (data_kind == KIND_TABLE && item.write && !data_in_reset) begin
      int word;
      word = int'(item.addr[11:2]);
      data_old_word = model_word(word);
      for (int half = 0; half < 2; half++) begin
        bit [1:0] enables;
        enables = lanes[2 * half +: 2];
        if (enables != 0) begin
          data_writes.push_back(model.table_state.start_write(2 * word + half, enables,
                                                             item.data[16 * half +: 16], $realtime));
          data_slots.push_back(2 * word + half);
        end
      end
    end
  endtask

  // Judge the response that ends a data phase
  function automatic void finish_transfer();
    bit error;
    bit cut;
    bit [31:0] read_data;
    int state;
    int word;
    bit effect;
    bit ambiguous;
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    cut = !data_in_reset && fabric_reset_drives(fabric_cycle);
    state = core_state(data_start, $realtime);
    word = int'(data_item.addr[11:2]);
    effect = 0;
    ambiguous = 0;

    // Check the two-cycle ERROR, which a fabric reset may cut short
    if (error && !data_error_seen) begin
      model.error($sformatf("ERROR at %h without its first cycle", data_item.addr));
    end
    if (!error && data_error_seen && !cut) begin
      model.error($sformatf("first ERROR cycle at %h ended with OKAY", data_item.addr));
    end

    if (data_in_reset || cut) begin
      if (error) begin
        model.error($sformatf("transfer at %h during the fabric reset got ERROR", data_item.addr));
      end
      if (data_in_reset && data_waits != 0) begin
        model.error($sformatf("transfer at %h during the fabric reset got %0d wait states", data_item.addr, data_waits));
      end
      model.bump(data_in_reset ? "ahb_in_fabric_reset" : "ahb_cut_by_fabric_reset");
      if (cut && data_writes.size() > 0) begin
        ambiguous_old[word] = data_old_word;
        close_writes(1);
      end
      if (cut && data_kind == KIND_CLEAR) begin
        model.finish_peak_clear(0, model.epoch == data_epoch, $realtime);
      end
    end else begin
      case (data_kind)
        KIND_REFUSED: begin
          expect_refused(error, "refused");
          model.bump("ahb_error_protocol");
        end
        KIND_FABRIC: begin
          if (error || data_waits != 0) begin
            model.error($sformatf("read of %h got %s after %0d wait states, expected a zero-wait OKAY",
                                  data_item.addr, error ? "ERROR" : "OKAY", data_waits));
          end else if (data_item.addr == ADDR_ID) begin
            if (read_data !== ID_VALUE) begin
              model.error($sformatf("ID read %h", read_data));
            end
          end else begin
            if (read_data[31:1] !== 31'd0 || (state == CORE_READY && read_data[0] !== 1'b1)
                || (state == CORE_NOT_READY && read_data[0] !== 1'b0)) begin
              model.error($sformatf("STATUS read %h with the core %s", read_data,
                                    state == CORE_READY ? "ready" : state == CORE_NOT_READY ? "in reset" : "changing"));
            end
            if (read_data[0] === 1'b0) begin
              model.bump("status_not_ready_reads");
            end
          end
          model.bump("ahb_fabric_reads");
        end
        default: begin
          if (state == CORE_NOT_READY) begin
            expect_refused(error, "core not ready");
            model.bump("ahb_error_core_not_ready");
            if (data_item.addr == ADDR_INSERT_PEAK) begin
              model.bump(data_kind == KIND_CLEAR ? "insert_peak_clears_core_not_ready" : "insert_peak_core_not_ready");
            end
          end else if (error) begin
            if (state == CORE_READY) begin
              model.error($sformatf("%s of %h got ERROR with the core ready", data_item.write ? "write" : "read",
                                    data_item.addr));
            end else begin
              model.bump(data_waits > 1 ? "ahb_error_lost_core_ready" : "ahb_error_core_not_ready");
              if (data_kind == KIND_CLEAR && data_waits > 1) begin
                model.bump("insert_peak_clears_lost_core_ready");
              end
              if (data_writes.size() > 0) begin
                ambiguous_old[word] = data_old_word;
                ambiguous = 1;
              end
            end
          end else begin
            if (data_waits < 1 || data_waits > AHB_MAX_WAITS) begin
              model.error($sformatf("access to %h took %0d wait states, expected 1 to %0d", data_item.addr,
                                    data_waits, AHB_MAX_WAITS));
            end
            effect = 1;
            check_read(read_data, state);
            model.bump(data_item.write ? "ahb_writes" : "ahb_reads");
            if (data_kind == KIND_CLEAR) begin
              model.bump("insert_peak_clears");
            end
          end
        end
      endcase
      if (data_writes.size() > 0) begin
        close_writes(effect || ambiguous);
      end

      // A clear that ended OKAY was done, and one that lost core-ready may have been done before the reset.
      // The model drops its peak at a core reset, so a clear from before one changes nothing.
      if (data_kind == KIND_CLEAR) begin
        model.finish_peak_clear(effect && model.epoch == data_epoch,
                                error && state != CORE_NOT_READY && model.epoch == data_epoch, $realtime);
      end
    end

    if (trace) begin
      $display("[%0t] AHB %s %h size %0d data %h: %s after %0d waits%s%s, core %0d", $realtime,
               data_item.write ? "write" : "read", data_item.addr, data_item.size,
               data_item.write ? ahb_hwdata : read_data, error ? "ERROR" : "OKAY", data_waits,
               data_in_reset ? ", in fabric reset" : "", cut ? ", cut by fabric reset" : "", state);
    end
    ahb_read_data[data_item.id] = (data_in_reset || cut) ? 32'd0 : read_data;
    ahb_error[data_item.id] = error;
    ahb_waits[data_item.id] = data_waits;
    ahb_done[data_item.id] = 1;

    // Release the access waiting on a ready STATUS
    if (data_item.follow && armed && !error && read_data[0] === 1'b1) begin
      follow_item = armed_item;
      armed = 0;
    end
  endfunction

  function automatic void expect_refused(bit error, string reason);
    if (!error || data_waits != 1) begin
      model.error($sformatf("%s %s of %h size %0d: got %s after %0d wait states, expected ERROR at once",
                            reason, data_item.write ? "write" : "read", data_item.addr, data_item.size,
                            error ? "ERROR" : "OKAY", data_waits));
    end
  endfunction

  function automatic void close_writes(bit accepted);
    foreach (data_writes[i]) begin
      model.table_state.finish_write(data_slots[i], data_writes[i], accepted, $realtime);
    end
  endfunction

  function automatic void check_read(bit [31:0] read_data, int state);
    int word;
    word = int'(data_item.addr[11:2]);
    if (data_item.write) begin
      return;
    end
    case (data_kind)
      KIND_TABLE: begin
        bit [31:0] expected;
        expected = model_word(word);
        if (!model.table_state.known[2 * word] || !model.table_state.known[2 * word + 1]) begin
          return;
        end
        if (ambiguous_old.exists(word)) begin
          if (read_data === expected) begin
            model.bump("ambiguous_writes_done");
          end else if (read_data === ambiguous_old[word]) begin
            model.bump("ambiguous_writes_dropped");
            model.table_state.value[2 * word] = ambiguous_old[word][15:0];
            model.table_state.value[2 * word + 1] = ambiguous_old[word][31:16];
          end else begin
            model.error($sformatf("table word %0d read %h after an interrupted write, expected %h or %h",
                                  word, read_data, ambiguous_old[word], expected));
          end
          ambiguous_old.delete(word);
        end else if (read_data !== expected) begin
          model.error($sformatf("table word %0d (address %h) read %h, expected %h", word, data_item.addr,
                                read_data, expected));
        end
      end
      KIND_CORE_REG: begin
        if (int'(data_item.addr) == ADDR_INSERT_PEAK) begin
          check_peak_read(read_data);
          return;
        end
        if (state != CORE_READY) begin
          return;
        end
        case (int'(data_item.addr))
          ADDR_LOOKUP_COUNT: begin
            if (longint'(read_data) < (data_lookups_before & 64'hffff_ffff)
                || longint'(read_data) > (lookups_since_reset & 64'hffff_ffff)) begin
              model.error($sformatf("LOOKUP_COUNT read %0d, expected %0d to %0d", read_data, data_lookups_before,
                                    lookups_since_reset));
            end
          end
          ADDR_INSTALL_COUNT: begin
            if (longint'(read_data) > lookups_since_reset) begin
              model.error($sformatf("INSTALL_COUNT read %0d with only %0d lookups", read_data, lookups_since_reset));
            end
            if (expect_idle_registers && longint'(read_data) != idle_install_count) begin
              model.error($sformatf("INSTALL_COUNT read %0d with the cluster idle, expected %0d", read_data,
                                    idle_install_count));
            end
          end
          default: begin
            if (read_data > INSERT_LEVEL_LIMIT) begin
              model.error($sformatf("INSERT_LEVEL read %0d, at most %0d", read_data, INSERT_LEVEL_LIMIT));
            end else begin
              model.raise_insert_peak(int'(read_data));
            end
            if (expect_idle_registers && read_data != 0) begin
              model.error($sformatf("INSERT_LEVEL read %0d with the cluster idle", read_data));
            end
            if (read_data > model.get("insert_level_max")) begin
              model.count["insert_level_max"] = int'(read_data);
            end
          end
        endcase
      end
      default: ;
    endcase
  endfunction

  // Judge an INSERT_PEAK read that ended OKAY, also one that crossed a core reset. The core side sampled
  // the peak before the reset if the acknowledge won, so the upper bound is the highest of the whole
  // access, and the read tells nothing about the peak since the reset.
  function automatic void check_peak_read(bit [31:0] read_data);
    if (read_data > INSERT_LEVEL_LIMIT || int'(read_data) < data_peak_before
        || int'(read_data) > model.insert_peak_window_high) begin
      model.error($sformatf("INSERT_PEAK read %0d, expected %0d to %0d", read_data, data_peak_before,
                            model.insert_peak_window_high));
    end else if (model.epoch == data_epoch) begin
      model.raise_insert_peak(int'(read_data));
    end
    if (model.epoch != data_epoch) begin
      model.bump("insert_peak_reads_across_core_reset");
    end
    model.bump("insert_peak_reads");
  endfunction

  // Number a single transfer without queueing it
  function automatic ahb_item_t ahb_single(bit write, int addr, bit [31:0] data);
    ahb_item_t item;
    ahb_serial++;
    item = '0;
    item.id = ahb_serial;
    item.sel = 1;
    item.trans = TRANS_NONSEQ;
    item.write = write;
    item.addr = 16'(addr);
    item.size = 3'd2;
    item.data = data;
    return item;
  endfunction

  // Queue a transfer and return its number
  function automatic int ahb_post(bit write, int addr, int size, bit [31:0] data, bit sel = 1,
                                  bit [1:0] trans = TRANS_NONSEQ, longint at_edge = 0, bit [2:0] burst = 3'd0,
                                  bit follow = 0);
    ahb_item_t item;
    ahb_serial++;
    item.id = ahb_serial;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.addr = 16'(addr);
    item.size = 3'(size);
    item.burst = burst;
    item.data = data;
    item.at_edge = at_edge;
    item.follow = follow;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id)) begin
      @(posedge clk_fabric);
    end
  endtask

  task automatic ahb_read(int addr, output bit [31:0] data, output bit error, input int size = 2);
    int id;
    id = ahb_post(0, addr, size, 32'd0);
    ahb_wait(id);
    data = ahb_read_data[id];
    error = ahb_error[id];
  endtask

  task automatic ahb_write(int addr, bit [31:0] data, output bit error, input int size = 2);
    int id;
    id = ahb_post(1, addr, size, data);
    ahb_wait(id);
    error = ahb_error[id];
  endtask

  // Poll STATUS and make one access in the first cycle after it shows the core ready
  task automatic access_when_ready(bit write, int addr, bit [31:0] data, output int id, input int limit = 400);
    int status_id;
    for (int tries = 0; tries < limit; tries++) begin
      ahb_serial++;
      armed_item = '0;
      armed_item.id = ahb_serial;
      armed_item.sel = 1;
      armed_item.trans = TRANS_NONSEQ;
      armed_item.write = write;
      armed_item.addr = 16'(addr);
      armed_item.size = 3'd2;
      armed_item.data = data;
      armed = 1;
      status_id = ahb_post(0, ADDR_STATUS, 2, 32'd0, 1, TRANS_NONSEQ, 0, 3'd0, 1);
      ahb_wait(status_id);
      if (!armed) begin
        id = armed_item.id;
        ahb_wait(id);
        if (ahb_error[id]) begin
          model.error($sformatf("access to %h in the first cycle after STATUS showed the core ready got ERROR", addr));
        end
        model.bump("ahb_first_cycle_after_ready");
        return;
      end
      armed = 0;
    end
    model.error("core never became ready on STATUS");
    id = 0;
  endtask

  task automatic wait_core_ready(int limit);
    bit [31:0] data;
    bit error;
    for (int tries = 0; tries < limit; tries++) begin
      ahb_read(ADDR_STATUS, data, error);
      if (!error && data[0] === 1'b1) begin
        return;
      end
    end
    model.error("STATUS never showed the core ready");
  endtask

  // Program table words with random values, keeping spare words for the AHB tests
  task automatic program_table(int words, int spares);
    int chosen [int];
    int ids [$];
    while (chosen.size() < words + spares) begin
      chosen[int'(rng.below(1024))] = 1;
    end
    foreach (chosen[word]) begin
      bit [31:0] value;
      value = 32'(rng.next());
      ids.push_back(ahb_post(1, 4 * word, 2, value));
      if (spare_words.size() < spares) begin
        spare_words.push_back(word);
      end else begin
        flow_slots.push_back(2 * word);
        flow_slots.push_back(2 * word + 1);
      end
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]]) begin
        model.error("table programming got ERROR");
      end
    end
    $display("[%0t] table programmed: %0d slots for flows, %0d spare words", $realtime, flow_slots.size(),
             spare_words.size());
  endtask

  // Check the core registers with the cluster idle
  task automatic check_idle_registers();
    bit [31:0] data;
    bit error;
    wait_idle(20000);
    wait_cycles(20);
    idle_install_count = model.installed_flows() + model.get("reinstalls_seen");
    expect_idle_registers = !model.sets_overflowed();
    ahb_read(ADDR_LOOKUP_COUNT, data, error);
    if (error || longint'(data) != (lookups_since_reset & 64'hffff_ffff)) begin
      model.error($sformatf("LOOKUP_COUNT read %0d (%s) with the cluster idle, expected %0d", data,
                            error ? "ERROR" : "OKAY", lookups_since_reset));
    end
    ahb_read(ADDR_INSTALL_COUNT, data, error);
    ahb_read(ADDR_INSERT_LEVEL, data, error);
    expect_idle_registers = 0;
    check_idle_peak();
    $display("[%0t] idle registers read: %0d lookups, %0d installs expected", $realtime, lookups_since_reset,
             idle_install_count);
  endtask

  // Read INSERT_PEAK twice with the cluster idle, and it must not change
  task automatic check_idle_peak();
    bit [31:0] first;
    bit [31:0] second;
    bit error;
    int low;
    int high;
    low = model.insert_peak_low;
    high = model.insert_peak_high;
    ahb_read(ADDR_INSERT_PEAK, first, error);
    if (error) begin
      model.error("INSERT_PEAK read got ERROR with the cluster idle");
    end
    ahb_read(ADDR_INSERT_PEAK, second, error);
    if (error || second !== first) begin
      model.error($sformatf("INSERT_PEAK read %0d and then %0d (%s) with the cluster idle", first, second,
                            error ? "ERROR" : "OKAY"));
    end
    if (model.insert_peak_known()) begin
      model.bump("insert_peak_exact_reads");
    end
    $display("[%0t] INSERT_PEAK read %0d twice with the cluster idle, expected %0d to %0d", $realtime, first, low,
             high);
  endtask

  // Wait until every pipe has handed over its queued lookups
  task automatic wait_pipes_sent();
    for (int p = 0; p < PIPES; p++) begin
      while (pipe_queue[p].size() != 0 || presented[p]) begin
        @(posedge clk_core);
      end
    end
  endtask

  // Hold a reset low for some edges of its own clock
  task automatic core_reset(int low_edges);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (low_edges) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic fabric_reset(int low_edges);
    fabric_reset_request = low_edges;
    do begin
      @(posedge clk_fabric);
    end while (fabric_reset_request != 0 || fabric_reset_left != 0);
  endtask

  task automatic warm(int flows);
    note($sformatf("warming %0d flows", flows));
    for (int i = 0; i < flows; i++) begin
      while (pipe_queue[i % PIPES].size() >= 3) begin
        @(posedge clk_core);
      end
      send(make_flow(-1, -1, -1), i % PIPES, 0);
    end
    wait_idle(20000);
    wait_cycles(30);
  endtask

  task automatic test_latency();
    int warm_count;
    warm(64);
    warm_count = pool.size();
    for (int i = 0; i < 32; i++) begin
      send(model.flows[pool[i]], i % PIPES, cycle + 2);
      wait_idle(200);
      wait_cycles(6);
    end
    $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
    if (model.max_hit_latency == 0) begin
      model.error("no hit was measured");
    end else if (model.max_hit_latency > LATENCY_LIMIT) begin
      model.error($sformatf("hit latency %0d edges, the limit is %0d", model.max_hit_latency, LATENCY_LIMIT));
    end
    model.require("hits", 32);
    check_idle_registers();
  endtask

  task automatic test_throughput();
    longint start_edge;
    longint start_count;
    real rate;
    warm(1024);

    // Offer on every pipe every cycle, and measure after warm-up
    note("full rate on every pipe");
    fork
      traffic(3500, 1, 16, 0);
      begin
        wait_cycles(600);
        start_edge = cycle;
        start_count = accepted_total;
        wait_cycles(2000);
        rate = real'(accepted_total - start_count) / real'(cycle - start_edge);
        $display("FIGURE sustained_lookups_per_cycle %.3f", rate);
        $display("[%0t] %0d lookups in %0d cycles", $realtime, accepted_total - start_count, cycle - start_edge);
        if (rate < 3.0) begin
          model.error($sformatf("sustained %.3f lookups per cycle, at least 3.0 required", rate));
        end
      end
    join
    model.require("hits", 8000);
    model.require("misses", 500);
    check_idle_registers();
  endtask

  task automatic test_heavy();
    longint window_start;
    longint window_end;
    warm(256);

    // Run full rate on every pipe, and mark the power window inside it
    note("full rate on every pipe, 1 lookup in 8 from a new flow");
    window_start = cycle + HEAVY_RAMP_EDGES;
    window_end = window_start + HEAVY_WINDOW_EDGES;
    fork
      traffic(4 * HEAVY_WINDOW_EDGES, 1, 8, 0, window_end);
      begin
        wait_cycles(HEAVY_RAMP_EDGES);
        $display("FIGURE heavy_traffic_start_ns %.3f", $realtime);
        note("power window opens");
        while (cycle < window_end) begin
          @(posedge clk_core);
          if (req_valid !== 4'hf) begin
            model.bump("heavy_window_gaps");
          end
        end
        $display("FIGURE heavy_traffic_end_ns %.3f", $realtime);
        note("power window closes");
      end
    join
    if (model.get("heavy_window_gaps") != 0) begin
      model.error($sformatf("%0d edges in the power window with a pipe not offering", model.get("heavy_window_gaps")));
    end
    model.require("misses", 800);
    model.require("joins", 50);
    model.require("hits", 4000);
    check_idle_registers();
  endtask

  task automatic test_cold();
    bit [31:0] data;
    bit error;
    fork
      traffic(400, 1, 1, 0);
      begin
        for (int i = 0; i < 30; i++) begin
          ahb_read(ADDR_INSERT_LEVEL, data, error);
          wait_fabric(8);
        end
      end
    join
    wait_idle(20000);

    // Join recent new flows while every shard sends new flows, so that installs queue and parks fill
    note("joins while the insert engine is saturated");
    traffic_recent(500);
    wait_idle(20000);

    // Fill the park buffers behind a slow insert queue. Pipe 0 sends new flows into one set of
    // shard 0, whose installs wait for each other, and the other pipes join their own shard's
    // recent new flows while those wait.
    for (int round = 0; round < 3; round++) begin
      int set;
      bit filled;
      set = int'(rng.below(256));
      note($sformatf("park buffers filled behind installs to set %0d of shard 0", set));
      filled = 0;
      fork
        begin
          fork
            park_fill_pipe(0, 0, 300, 1, 1, set);
            park_fill_pipe(1, 1, 400, 4 + round, 12 + 4 * round, -1);
            park_fill_pipe(2, 2, 400, 4 + round, 12 + 4 * round, -1);
            park_fill_pipe(3, 3, 400, 4 + round, 12 + 4 * round, -1);
          join
          filled = 1;
        end

        // Read the level and the peak while the queue is long
        for (int i = 0; !filled; i++) begin
          ahb_read(i % 2 ? ADDR_INSERT_PEAK : ADDR_INSERT_LEVEL, data, error);
        end
      join
    end
    wait_idle(20000);

    // Fill one set of each shard past its eight ways and count the installs
    for (int shard = 0; shard < SHARDS; shard++) begin
      flow_rec group [$];
      int set;
      set = int'(rng.below(256)) & ~8;
      note($sformatf("shard %0d set %0d filled past eight ways", shard, set));
      for (int i = 0; i < 12; i++) begin
        group.push_back(make_flow(shard, set, -1));
      end
      expect_installs(group, 0, 8, 8);
      expect_installs(group, 0, 8, 0);
      expect_installs(group, 8, 12, 4);
      expect_installs(group, 4, 12, 0);
      expect_installs(group, 0, 4, 4);
      expect_installs(group, 0, 4, 0);
      expect_installs(group, 8, 12, 0);

      // Fill the set eight apart as well, so that a wrong set bit in one way SRAM shows as a miss
      // there or in the first set, which still holds flows 0 to 3 and 8 to 11
      begin
        flow_rec other_group [$];
        for (int i = 0; i < 8; i++) begin
          other_group.push_back(make_flow(shard, set + 8, -1));
        end
        expect_installs(other_group, 0, 8, 8);
        expect_installs(other_group, 0, 8, 0);
        expect_installs(group, 0, 4, 0);
        expect_installs(group, 8, 12, 0);
      end
    end
    model.require("misses", 1500);
    model.require("insert_level_max", 8);
    model.require("install_count_checks", 44);
    check_idle_registers();
  endtask

  // Look flows up one at a time in order, and the install count must rise by the given number
  task automatic expect_installs(flow_rec group [$], int first, int last, int installs);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit error;
    wait_idle(5000);
    wait_cycles(20);
    ahb_read(ADDR_INSTALL_COUNT, count_before, error);
    for (int i = first; i < last; i++) begin
      send(group[i], i % PIPES, 0);
      wait_idle(2000);
      wait_cycles(8);
    end
    wait_cycles(20);
    ahb_read(ADDR_INSTALL_COUNT, count_after, error);
    if (count_after - count_before != 32'(installs)) begin
      model.error($sformatf("flows %0d to %0d of set %0d in shard %0d made %0d installs, expected %0d", first,
                            last - 1, group[0].set, group[0].shard, count_after - count_before, installs));
    end
    model.bump("install_count_checks");
  endtask

  // Offer half new flows and half lookups of the last 24 new flows on every pipe
  task automatic traffic_recent(int lookups_per_pipe);
    recent_flows.delete();
    fork
      traffic_recent_pipe(0, lookups_per_pipe);
      traffic_recent_pipe(1, lookups_per_pipe);
      traffic_recent_pipe(2, lookups_per_pipe);
      traffic_recent_pipe(3, lookups_per_pipe);
    join
  endtask

  task automatic traffic_recent_pipe(int pipe, int lookups);
    for (int i = 0; i < lookups; i++) begin
      flow_rec flow;
      while (pipe_queue[pipe].size() >= 3) begin
        @(posedge clk_core);
      end
      if (recent_flows.size() == 0 || rng.chance(1, 2)) begin
        flow = make_flow(-1, -1, -1);
        recent_flows.push_back(flow);
        if (recent_flows.size() > 24) begin
          void'(recent_flows.pop_front());
        end
      end else begin
        flow = recent_flows[rng.below(recent_flows.size())];
      end
      send(flow, pipe, 0);
    end
  endtask

  // Send one pipe's lookups to one shard, a new flow in every new_every and the rest to recent new flows
  task automatic park_fill_pipe(int pipe, int shard, int lookups, int new_every, int window, int set);
    flow_rec recent [$];
    for (int i = 0; i < lookups; i++) begin
      flow_rec flow;
      while (pipe_queue[pipe].size() >= 3) begin
        @(posedge clk_core);
      end
      if (i % new_every == 0 || recent.size() == 0) begin
        flow = make_flow(shard, set, -1);
        recent.push_back(flow);
        if (recent.size() > window) begin
          void'(recent.pop_front());
        end
      end else begin
        flow = recent[rng.below(recent.size())];
      end
      send(flow, pipe, 0);
    end
  endtask

  // Send only new flows of one set to one shard until stopped. Its installs then take three cycles each,
  // so its sixteen insert credits stay in the insert queue and every other shard's install waits behind them.
  task automatic load_insert_queue(int pipe, int shard, ref bit stop);
    int set;
    set = int'(rng.below(256));
    while (!stop) begin
      while ((pipe_queue[pipe].size() >= 3 || cycle < insert_load_pause_end) && !stop) begin
        @(posedge clk_core);
      end
      if (!stop) begin
        send(make_flow(shard, set, -1), pipe, 0);
      end
    end
  endtask

  // Send only new flows, to every shard, until stopped
  task automatic send_new_flows(int pipe, ref bit stop);
    while (!stop) begin
      while (pipe_queue[pipe].size() >= 3 && !stop) begin
        @(posedge clk_core);
      end
      if (!stop) begin
        send(make_flow(-1, -1, -1), pipe, 0);
      end
    end
  endtask

  // Fill one shard's park buffer behind a flow that waits for an insert credit. Sixteen flows of one
  // lookup each take the shard's credits, so the seventeenth flow's newflow waits for the first of their
  // installs and its install comes after all of theirs, while its own lookups keep parking.
  task automatic fill_park(int shard, int first_pipe, int second_pipe);
    flow_rec flows [$];
    flow_rec flow;
    note($sformatf("park buffer of shard %0d filled behind a flow without an insert credit", shard));
    for (int i = 0; i < 16; i++) begin
      flows.push_back(make_flow(shard, -1, -1));
      send(flows[i], first_pipe, 0);
    end
    flow = make_flow(shard, -1, -1);
    flows.push_back(flow);
    for (int i = 0; i < 60; i++) begin
      send(flow, first_pipe, 0);
    end

    // Start the second pipe once the first has sent the sixteen, so that they come first
    for (int i = 0; i < 80; i++) begin
      send(flow, second_pipe, cycle + 20 + i);
    end
    foreach (flows[i]) begin
      while (flows[i].outstanding != 0 || pipe_queue[first_pipe].size() + pipe_queue[second_pipe].size() != 0) begin
        @(posedge clk_core);
      end
    end
    wait_cycles(20);
  endtask

  // Fill the park buffers of three shards at a time while a fourth keeps the insert queue long. Each
  // other pipe feeds one of the three, and the pairing changes every round, so that the high park
  // slots of every shard take lookups from different pipes.
  task automatic test_park_full();
    for (int epoch = 0; epoch < 2; epoch++) begin
      bit stop;
      int loaded;
      int others [$];
      loaded = 2 * epoch;
      for (int i = 0; i < SHARDS; i++) begin
        if (i != loaded) begin
          others.push_back(i);
        end
      end
      stop = 0;
      fork
        load_insert_queue(loaded, loaded, stop);

        // Write the table meanwhile, since the bus goes first at the table and slows the inserts further
        begin
          bit error;
          while (!stop) begin
            ahb_write(4 * spare_words[rng.below(spare_words.size())], 32'(rng.next()), error);
          end
        end

        begin
          for (int round = 0; round < 4; round++) begin
            note($sformatf("park buffers filled behind the installs of shard %0d, round %0d", loaded, round));
            fork
              park_fill_pipe(others[0], others[round % 3], 250, 5, 16, -1);
              park_fill_pipe(others[1], others[(round + 1) % 3], 250, 5, 16, -1);
              park_fill_pipe(others[2], others[(round + 2) % 3], 250, 5, 16, -1);
            join

            // Let the three shards drain before the next round fills them from empty
            foreach (others[i]) begin
              while (pipe_queue[others[i]].size() > 0) begin
                @(posedge clk_core);
              end
            end
            wait_cycles(100);
          end

          // Fill each of the three alone
          for (int k = 0; k < 3; k++) begin
            fill_park(others[k], others[(k + 1) % 3], others[(k + 2) % 3]);
          end
          stop = 1;
        end
      join
      wait_idle(20000);
    end
    model.require("max_parked_in_one_shard", PARK_SLOTS);
    check_idle_registers();
  endtask

  // Send one shard sixteen flows of one lookup each, whose installs wait behind another shard's, and
  // then a flow that takes the seventeenth tracker entry and gets a lookup every third cycle. Once that
  // flow is installed and its parked lookups have left, each of its lookups reaches the decision stage
  // while the entry is retiring, in the two cycles between the drain of the previous one and the free.
  task automatic test_retire_join();
    for (int shard = 0; shard < SHARDS; shard++) begin
      bit stop;
      int pipe;
      flow_rec flow;
      pipe = (shard + 1) % PIPES;
      note($sformatf("joins to a retiring tracker entry in shard %0d", shard));
      stop = 0;
      fork
        load_insert_queue((shard + 3) % PIPES, (shard + 2) % SHARDS, stop);
        begin
          wait_cycles(100);
          for (int i = 0; i < 16; i++) begin
            send(make_flow(shard, -1, -1), pipe, 0);
          end
          flow = make_flow(shard, -1, -1);
          send(flow, pipe, 0);
          for (int i = 1; i < 100; i++) begin
            send(flow, pipe, cycle + 20 + 3 * i);
          end
          while (pipe_queue[pipe].size() > 0) begin
            @(posedge clk_core);
          end
          stop = 1;
        end
      join
      wait_idle(5000);
      wait_cycles(20);
    end
    check_idle_registers();
  endtask

  // Fill shard 1's park buffer with one flow whose newflow waits for an insert credit, so that its list
  // runs through the last free slot and on to a slot that a drain frees. Sixteen flows of one lookup take
  // the shard's credits, the first of them with a few more lookups, and the flow's lookups take their slots
  // again as they are answered, once no more than the last four of them wait. Each trial loads the insert
  // queue from other shards in another way, so that the last slot is taken at another point of the drains.
  task automatic test_park_wrap();
    // trials: loading shards (one bit each), edges of load before the fill, edges of pause, extra lookups
    int loaded [8] = '{9, 9, 13, 13, 13, 13, 9, 9};
    int warm_edges [8] = '{150, 200, 360, 400, 500, 550, 300, 250};
    int pause_edges [8] = '{40, 40, 0, 0, 0, 0, 40, 35};
    int extra [8] = '{4, 4, 4, 4, 4, 4, 5, 6};
    for (int trial = 0; trial < 8; trial++) begin
      bit stop;
      flow_rec holders [$];
      flow_rec flow;
      stop = 0;
      fork
        begin
          if (loaded[trial] & 1) load_insert_queue(0, 0, stop);
        end
        begin
          if (loaded[trial] & 4) load_insert_queue(2, 2, stop);
        end
        begin
          if (loaded[trial] & 8) load_insert_queue(3, 3, stop);
        end

        // Write the table meanwhile, since the bus goes first at the table
        begin
          bit error;
          while (!stop) begin
            ahb_write(4 * spare_words[rng.below(spare_words.size())], 32'(rng.next()), error);
          end
        end

        begin
          int sent;
          wait_cycles(warm_edges[trial]);
          note($sformatf("park buffer of shard 1 filled by one flow, trial %0d", trial));

          // Take the credits while the other shards send no new flows
          insert_load_pause_end = cycle + pause_edges[trial];
          for (int i = 0; i < 16; i++) begin
            holders.push_back(make_flow(1, -1, -1));
            send(holders[i], 1, 0);
          end
          for (int i = 0; i < extra[trial]; i++) begin
            send(holders[0], 1, 0);
          end

          // Park the flow, one lookup more for each of theirs answered
          flow = make_flow(1, -1, -1);
          sent = 0;
          while (sent < PARK_SLOTS + 8) begin
            int waiting;
            waiting = 0;
            foreach (holders[i]) begin
              waiting += holders[i].outstanding;
            end
            if (waiting <= 4 || sent < PARK_SLOTS - 1 - waiting) begin
              send(flow, 1, 0);
              sent++;
            end else begin
              @(posedge clk_core);
            end
          end
          while (flow.outstanding != 0 || pipe_queue[1].size() != 0) begin
            @(posedge clk_core);
          end
          stop = 1;
        end
      join
      wait_idle(5000);
    end
    model.require("max_parked_in_one_shard", PARK_SLOTS);
    check_idle_registers();
  endtask

  task automatic test_ahb_table();
    bit [31:0] data;
    bit error;
    int ids [$];
    int word;
    int slot;

    // Read the fabric registers
    ahb_read(ADDR_ID, data, error);
    ahb_read(ADDR_STATUS, data, error);

    // Read INSERT_PEAK at its reset value, since no lookup has run yet
    ahb_read(ADDR_INSERT_PEAK, data, error);
    if (error || data !== 32'd0) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) after the core reset, expected 0", data,
                            error ? "ERROR" : "OKAY"));
    end
    fill_insert_queue_singly(8);
    refuse_partial_peak_writes();
    clear_peak_idle();
    clear_meets_level_change();

    // Write and read back every size on spare words
    note("table writes and reads of every size");
    foreach (spare_words[i]) begin
      word = spare_words[i];
      ids.push_back(ahb_post(1, 4 * word, 2, 32'(rng.next())));
      ids.push_back(ahb_post(0, 4 * word, 2, 0));
      for (int b = 0; b < 4; b++) begin
        ids.push_back(ahb_post(1, 4 * word + b, 0, 32'(rng.next())));
        ids.push_back(ahb_post(0, 4 * word + b, 0, 0));
      end
      for (int h = 0; h < 2; h++) begin
        ids.push_back(ahb_post(1, 4 * word + 2 * h, 1, 32'(rng.next())));
        ids.push_back(ahb_post(0, 4 * word + 2 * h, 1, 0));
        ids.push_back(ahb_post(0, 4 * word, 2, 0));
      end
    end

    // Send a burst, a busy cycle, and idle and unselected transfers
    word = spare_words[0];
    ids.push_back(ahb_post(1, 4 * word, 2, 32'(rng.next()), 1, TRANS_NONSEQ, 0, 3'd3));
    ids.push_back(ahb_post(0, 4 * word, 2, 0, 1, TRANS_BUSY, 0, 3'd3));
    ids.push_back(ahb_post(0, 4 * word, 2, 0, 1, TRANS_SEQ, 0, 3'd3));
    ids.push_back(ahb_post(1, 4 * spare_words[1], 2, 32'(rng.next()), 1, TRANS_SEQ, 0, 3'd3));
    ids.push_back(ahb_post(1, 4 * word, 2, 32'hdead_beef, 1, TRANS_IDLE));
    ids.push_back(ahb_post(1, 4 * word, 2, 32'hfeed_f00d, 0, TRANS_NONSEQ));
    ids.push_back(ahb_post(0, 4 * word, 2, 0, 0, TRANS_NONSEQ));
    ids.push_back(ahb_post(0, 4 * word, 2, 0));
    ids.push_back(ahb_post(0, 4 * spare_words[1], 2, 0));

    // Try every ERROR case of the map
    note("ERROR cases");
    ids.push_back(ahb_post(0, 16'h1008, 2, 0));
    ids.push_back(ahb_post(0, 16'h1010, 2, 0));
    ids.push_back(ahb_post(0, 16'h10fc, 2, 0));
    ids.push_back(ahb_post(0, 16'h1110, 2, 0));
    ids.push_back(ahb_post(1, 16'h2000, 2, 0));
    ids.push_back(ahb_post(0, 16'hfffc, 2, 0));
    ids.push_back(ahb_post(1, ADDR_ID, 2, 32'h1234_5678));
    ids.push_back(ahb_post(1, ADDR_STATUS, 2, 32'hffff_ffff));
    ids.push_back(ahb_post(1, ADDR_INSTALL_COUNT, 2, 32'h0));
    ids.push_back(ahb_post(1, ADDR_LOOKUP_COUNT, 2, 32'h0));
    ids.push_back(ahb_post(1, ADDR_INSERT_LEVEL, 2, 32'h0));
    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 1, 32'h0));
    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 0, 32'h0));
    ids.push_back(ahb_post(0, ADDR_ID, 0, 0));
    ids.push_back(ahb_post(0, ADDR_STATUS + 2, 1, 0));
    ids.push_back(ahb_post(0, ADDR_LOOKUP_COUNT, 1, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_LEVEL + 3, 0, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 1, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK + 2, 1, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 0, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK + 1, 0, 0));
    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 3, 0));
    ids.push_back(ahb_post(1, 4 * word + 1, 1, 32'hffff_ffff));
    ids.push_back(ahb_post(1, 4 * word + 2, 2, 32'hffff_ffff));
    ids.push_back(ahb_post(0, 4 * word + 3, 1, 0));
    ids.push_back(ahb_post(0, 4 * word + 1, 2, 0));
    for (int size = 3; size < 8; size++) begin
      ids.push_back(ahb_post(1, 4 * word, size, 32'hffff_ffff));
      ids.push_back(ahb_post(0, 4 * spare_words[1], size, 0));
    end
    ids.push_back(ahb_post(0, ADDR_ID, 5, 0));
    ids.push_back(ahb_post(0, ADDR_LOOKUP_COUNT, 3, 0));
    ids.push_back(ahb_post(0, 4 * word, 2, 0));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
    end

    // Read the core registers with lookups running, then idle
    note("core registers under traffic");
    fork
      traffic(300, 1, 8, 20);
      begin
        for (int i = 0; i < 16; i++) begin
          ahb_read(ADDR_INSTALL_COUNT + 4 * (i % 4), data, error);
        end
      end
    join
    check_idle_registers();
    fill_insert_queue_high();
    clear_under_inserts();

    // Write slots while inserts read them
    note("table writes meeting inserts");
    for (int trial = 0; trial < 12; trial++) begin
      flow_rec flow;
      bit [31:0] value;
      slot = flow_slots[rng.below(flow_slots.size())];
      value = 32'(rng.next());
      flow = make_flow(-1, -1, slot);
      fork
        begin
          wait_fabric(trial % 6);
          ahb_write(2 * slot, value << (16 * (slot % 2)), error, 1);
        end
        begin
          wait_cycles(trial % 5);
          send(flow, trial % PIPES, 0);
          send(flow, (trial + 1) % PIPES, 0);
        end
      join
      wait_idle(2000);
      model.bump("table_writes_meeting_inserts");

      // Look up again, and start a new flow on the slot
      send(flow, 0, 0);
      send(make_flow(-1, -1, slot), 1, 0);
      wait_idle(2000);
    end

    // Access during core resets, some losing core-ready on the way
    note("accesses across core resets");
    for (int trial = 0; trial < 6; trial++) begin
      int id;
      word = spare_words[trial % spare_words.size()];
      fork
        begin
          id = ahb_post(1, 4 * word, 2, 32'(rng.next()));
          ahb_wait(id);
          id = ahb_post(0, ADDR_INSTALL_COUNT, 2, 0);
          ahb_wait(id);
        end
        begin
          wait_cycles(trial * 2);
          core_reset(4);
        end
      join
      ahb_read(ADDR_STATUS, data, error);
      ahb_read(4 * word, data, error);
      ahb_write(4 * word, 32'(rng.next()), error);
      ahb_read(ADDR_LOOKUP_COUNT, data, error);
      ahb_read(ADDR_INSERT_PEAK, data, error);
      ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
      access_when_ready(0, 4 * word, 0, id);
      ahb_read(4 * word, data, error);
    end
    model.require("ahb_error_protocol", 44);
    model.require("ahb_error_core_not_ready", 12);
    model.require("ahb_error_lost_core_ready", 1);
    model.require("table_writes_meeting_inserts", 12);
    model.require("ahb_reads", 40);
    model.require("insert_peak_reads", 8);
    model.require("insert_peak_core_not_ready", 6);
    model.require("insert_peak_clears_core_not_ready", 6);
    model.require("insert_peak_partial_writes_refused", 6);
    model.require("insert_peak_idle_clears", 1);
    model.require("insert_peak_clear_level_falling", 1);
    model.require("insert_peak_clear_level_rising", 1);
    model.require("insert_peak_highest_level", 1);
    model.require("insert_peak_clears_under_traffic", 1);
    model.require("insert_peak_clears", 12);
  endtask

  // Write INSERT_PEAK by byte and halfword. Each write must be refused and leave the peak as it was.
  task automatic refuse_partial_peak_writes();
    int sizes [6] = '{0, 0, 0, 0, 1, 1};
    int offsets [6] = '{0, 1, 2, 3, 0, 2};
    bit [31:0] peak_before;
    bit [31:0] peak;
    bit error;
    note("byte and halfword writes to INSERT_PEAK");
    ahb_read(ADDR_INSERT_PEAK, peak_before, error);
    if (error || peak_before == 0) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) before the partial writes, so a clear by them cannot be seen",
                            peak_before, error ? "ERROR" : "OKAY"));
    end
    foreach (sizes[i]) begin
      ahb_write(ADDR_INSERT_PEAK + offsets[i], 32'(rng.next()), error, sizes[i]);
      ahb_read(ADDR_INSERT_PEAK, peak, error);
      if (error || peak !== peak_before) begin
        model.error($sformatf("INSERT_PEAK read %0d (%s) after a size %0d write to %h, expected %0d", peak,
                              error ? "ERROR" : "OKAY", sizes[i], ADDR_INSERT_PEAK + offsets[i], peak_before));
      end else begin
        model.bump("insert_peak_partial_writes_refused");
      end
    end
  endtask

  // Clear INSERT_PEAK with the cluster idle, read it right after, and let it count again
  task automatic clear_peak_idle();
    bit [31:0] peak_before;
    bit [31:0] peak;
    bit error;
    note("INSERT_PEAK cleared with the cluster idle");
    wait_idle(5000);
    wait_cycles(20);
    ahb_read(ADDR_INSERT_PEAK, peak_before, error);
    ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
    ahb_read(ADDR_INSERT_PEAK, peak, error);
    $display("[%0t] INSERT_PEAK read %0d before the clear and %0d right after it", $realtime, peak_before, peak);
    if (peak_before == 0 || error || peak !== 32'd0) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) right after a clear with the cluster idle, %0d before, expected 0",
                            peak, error ? "ERROR" : "OKAY", peak_before));
    end else begin
      model.bump("insert_peak_idle_clears");
    end
    fill_insert_queue_singly(4);
  endtask

  // Move one new flow's lookup over the core edges around a clear made at a fixed phase of the two clocks.
  // The flow's entry stays in the insert queue for one cycle, so the INSERT_PEAK read afterwards steps from
  // 0 to 1 at the first offset whose clear sees the entry. At that offset the level falls at the clearing
  // edge, and one offset later it rises there. An INSERT_LEVEL read at the same phase samples the level of
  // the clearing cycle, so it must read 1 at the first offset and 0 at the next.
  task automatic clear_meets_level_change();
    int low;
    int high;
    bit [31:0] value;
    bit [31:0] level_at_step;
    bit [31:0] level_after_step;
    bit [31:0] peak_after_step;
    note("INSERT_PEAK clears meeting a change of the insert-queue level");

    // Check both ends of the range, then halve it
    low = CLEAR_SWEEP_LOW;
    high = CLEAR_SWEEP_HIGH;
    level_trial(low, 1, value);
    if (value !== 32'd0) begin
      model.error($sformatf("INSERT_PEAK read %0d after a clear made once a new flow's entry had left the queue, expected 0",
                            value));
      return;
    end
    level_trial(high, 1, value);
    if (value !== 32'd1) begin
      model.error($sformatf("INSERT_PEAK read %0d after a clear made before a new flow's lookup, expected 1", value));
      return;
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      level_trial(middle, 1, value);
      if (value === 32'd0) begin
        low = middle;
      end else if (value === 32'd1) begin
        high = middle;
      end else begin
        model.error($sformatf("INSERT_PEAK read %0d after a clear near a single new flow, expected 0 or 1", value));
        return;
      end
    end

    // Read the level of the clearing cycle at the step and one offset later, and clear once more past it
    level_trial(high, 0, level_at_step);
    level_trial(high + 1, 0, level_after_step);
    level_trial(high + 1, 1, peak_after_step);
    $display("[%0t] clear keeps the new flow's entry from lookup offset %0d: INSERT_LEVEL %0d there and %0d at %0d, INSERT_PEAK %0d there",
             $realtime, high, level_at_step, level_after_step, high + 1, peak_after_step);
    if (level_at_step !== 32'd1) begin
      model.error($sformatf("INSERT_LEVEL read %0d in the cycle of the first clear that keeps the entry, %s",
                            level_at_step, "expected 1 since the level falls at the clearing edge"));
    end else begin
      model.bump("insert_peak_clear_level_falling");
    end
    if (level_after_step !== 32'd0 || peak_after_step !== 32'd1) begin
      model.error($sformatf("INSERT_LEVEL read %0d and INSERT_PEAK %0d with the level rising at the clearing edge, %s",
                            level_after_step, peak_after_step, "expected 0 and 1"));
    end else begin
      model.bump("insert_peak_clear_level_rising");
    end
  endtask

  // Clear INSERT_PEAK or read INSERT_LEVEL from a trial phase of the two clocks, with a new flow's lookup a
  // number of core edges after it. A clear returns the peak read once the cluster is idle again.
  task automatic level_trial(int offset, bit clear, output bit [31:0] value);
    flow_rec flow;
    longint start;
    int id;
    bit error;
    wait_idle(2000);
    wait_cycles(20);
    flow = make_flow(-1, -1, -1);
    wait_trial_phase();
    start = cycle;
    id = ahb_post(clear, clear ? ADDR_INSERT_PEAK : ADDR_INSERT_LEVEL, 2, clear ? 32'(rng.next()) : 32'd0, 1,
                  TRANS_NONSEQ, fabric_cycle + CLEAR_ADDRESS_AT);
    send(flow, 0, start + offset);
    ahb_wait(id);
    if (ahb_error[id]) begin
      model.error($sformatf("%s at the trial phase got ERROR", clear ? "INSERT_PEAK clear" : "INSERT_LEVEL read"));
    end
    value = ahb_read_data[id];
    if (clear) begin
      wait_idle(2000);
      wait_cycles(20);
      ahb_read(ADDR_INSERT_PEAK, value, error);
    end
    note($sformatf("%s with a new flow's lookup %0d core edges after the phase: %0d", clear ? "clear, then INSERT_PEAK"
                   : "INSERT_LEVEL", offset, value));
  endtask

  // Wait for a fabric edge from which a trial's request, raised CLEAR_ADDRESS_AT + 1 fabric cycles later, is
  // first sampled by the same core edge as in every other trial. The start's phase after a core edge must keep
  // clear of the core edges, and of the phase at which the request's edge moves on to the next core edge. Take
  // the wider of the two ranges that these bound, less a margin at each end.
  task automatic wait_trial_phase();
    real delay;
    real low;
    real high;
    real phase;
    delay = (CLEAR_ADDRESS_AT + 1) * FABRIC_PERIOD_NS;
    delay = delay - period_ns * $floor(delay / period_ns);
    if (period_ns - delay > delay) begin
      low = PHASE_MARGIN_NS;
      high = period_ns - delay - PHASE_MARGIN_NS;
    end else begin
      low = period_ns - delay + PHASE_MARGIN_NS;
      high = period_ns - PHASE_MARGIN_NS;
    end
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge clk_fabric);
      phase = $realtime - core_edge_time;
      if (phase >= low && phase <= high) begin
        return;
      end
    end
    model.error($sformatf("no fabric edge between %.3f and %.3f ns after a core edge", low, high));
  endtask

  // Clear INSERT_PEAK from its value after the queue was held high, while new flows keep inserts running. The
  // peak restarts below the old value, and a read after the clear must stay within the highest bound since.
  task automatic clear_under_inserts();
    bit [31:0] data;
    bit error;
    bit done;
    note("INSERT_PEAK cleared while inserts run");
    done = 0;
    fork
      begin
        traffic(250, 1, 8, 0);
        done = 1;
      end
      begin
        wait_cycles(60);
        for (int i = 0; i < 4 && !done; i++) begin
          int peak_before;
          peak_before = model.insert_peak_low;
          ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
          ahb_read(ADDR_INSERT_PEAK, data, error);
          if (!error && model.insert_peak_window_high < peak_before) begin
            model.bump("insert_peak_clears_under_traffic");
          end
          ahb_read(ADDR_INSERT_LEVEL, data, error);
          ahb_read(ADDR_INSERT_PEAK, data, error);
        end
      end
    join
    wait_idle(20000);
    wait_cycles(20);
    check_idle_peak();
  endtask

  // Hold the insert queue at its highest levels and read the level and the peak meanwhile. Pipe 0 sends new
  // flows of one set of shard 0, whose installs wait for each other, so the queue stalls at each of its
  // entries. The other pipes send only new flows to every shard, which keeps each shard's 16 credits
  // spent, and table writes take the table ahead of the inserts.
  task automatic fill_insert_queue_high();
    bit stop;
    bit [31:0] level;
    bit [31:0] peak;
    bit [31:0] level_max;
    bit level_error;
    bit peak_error;
    bit write_error;
    int pairs;
    note($sformatf("insert queue held above %0d entries", INSERT_PEAK_HIGH));
    ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), peak_error);
    stop = 0;
    level_max = 0;
    peak = 0;
    fork
      load_insert_queue(0, 0, stop);
      send_new_flows(1, stop);
      send_new_flows(2, stop);
      send_new_flows(3, stop);
      begin
        while (!stop) begin
          ahb_write(4 * spare_words[rng.below(spare_words.size())], 32'(rng.next()), write_error);
        end
      end
      begin
        for (pairs = 0; pairs < 100 && (model.get("insert_peak_high_reads") < 4 || peak < INSERT_LEVEL_LIMIT);
             pairs++) begin
          ahb_read(ADDR_INSERT_LEVEL, level, level_error);
          ahb_read(ADDR_INSERT_PEAK, peak, peak_error);
          if (level_error || peak_error) begin
            model.error("INSERT_LEVEL or INSERT_PEAK read got ERROR with the insert queue long");
            continue;
          end
          if (level > level_max) begin
            level_max = level;
          end
          if (peak < level || peak > INSERT_LEVEL_LIMIT) begin
            model.error($sformatf("INSERT_PEAK read %0d after INSERT_LEVEL read %0d, expected %0d to %0d", peak,
                                  level, level, INSERT_LEVEL_LIMIT));
          end
          if (level >= INSERT_PEAK_HIGH) begin
            model.bump("insert_level_high_reads");
          end
          if (peak >= INSERT_PEAK_HIGH && level >= INSERT_PEAK_HIGH) begin
            model.bump("insert_peak_high_reads");
          end
        end
        stop = 1;
      end
    join
    wait_idle(20000);
    wait_cycles(20);

    // Read it idle, where it must hold the highest level that the queue can reach
    ahb_read(ADDR_INSERT_PEAK, peak, peak_error);
    $display("[%0t] INSERT_PEAK read %0d after %0d pairs of reads, highest INSERT_LEVEL read %0d", $realtime, peak,
             pairs, level_max);
    if (peak_error || peak != INSERT_LEVEL_LIMIT || peak < level_max) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) after the insert queue was held high, expected exactly %0d",
                            peak, peak_error ? "ERROR" : "OKAY", INSERT_LEVEL_LIMIT));
    end else begin
      model.bump("insert_peak_highest_level");
    end
    check_idle_peak();
    model.require("insert_level_high_reads", 1);
    model.require("insert_peak_high_reads", 1);
  endtask

  // Send new flows one at a time, so that the insert queue holds one entry at most and its peak is exactly 1
  task automatic fill_insert_queue_singly(int flows);
    bit [31:0] data;
    bit error;
    note($sformatf("INSERT_PEAK after %0d new flows one at a time", flows));
    for (int i = 0; i < flows; i++) begin
      send(make_flow(-1, -1, -1), i % PIPES, 0);
      wait_idle(2000);
    end
    wait_cycles(20);
    if (!model.insert_peak_known() || model.insert_peak_high != 1) begin
      model.error($sformatf("new flows one at a time left the peak between %0d and %0d, expected exactly 1",
                            model.insert_peak_low, model.insert_peak_high));
    end
    ahb_read(ADDR_INSERT_PEAK, data, error);
    if (error || data !== 32'(model.insert_peak_high)) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) after one new flow at a time, expected %0d", data,
                            error ? "ERROR" : "OKAY", model.insert_peak_high));
    end
    check_idle_peak();
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit error;
    int id;
    int early;
    int late;
    warm(128);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("core reset round %0d", round));
      fork
        traffic(600, 1, 8, 0);
        begin
          for (int i = 0; i < 80; i++) begin
            int word;
            word = spare_words[i % spare_words.size()];
            case (i % 4)
              0: ahb_write(4 * word, 32'(rng.next()), error);
              1: ahb_read(4 * word, data, error);
              2: ahb_read(ADDR_STATUS, data, error);
              default: ahb_read(ADDR_LOOKUP_COUNT, data, error);
            endcase
          end
        end
        begin
          wait_cycles(200 + 100 * round + int'(rng.below(50)));
          core_reset(6 + round);
        end
      join

      // Wait for the first cycle after the reset, with lookups waiting and an AHB access
      if (round == 0) begin
        access_when_ready(0, 4 * spare_words[0], 0, id);
      end else begin
        access_when_ready(0, ADDR_INSERT_PEAK, 0, id);
        check_peak_after_core_reset(id);
      end
      wait_idle(20000);
      check_idle_registers();
    end

    peak_read_meets_core_reset(early, late);
    if (early >= 0) begin
      peak_clear_meets_core_reset(early, late);
    end

    // Reset while new flows are installed, with no lookup after it, and the peak must read 0
    note("core reset with the insert queue in use, then INSERT_PEAK before any lookup");
    begin
      bit [31:0] peak_before;
      flow_rec burst [$];
      traffic(100, 1, 2, 0);
      wait_idle(20000);
      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
      if (error || peak_before == 0) begin
        model.error($sformatf("INSERT_PEAK read %0d (%s) after new flows, so its clearing cannot be seen",
                              peak_before, error ? "ERROR" : "OKAY"));
      end
      for (int i = 0; i < 32; i++) begin
        burst.push_back(make_flow(i % SHARDS, -1, -1));
        send(burst[i], i % PIPES, 0);
      end
      wait_pipes_sent();
      core_reset(4);

      // Clear in the first cycle after the reset, which must be refused, and again once STATUS shows core-ready
      id = ahb_post(1, ADDR_INSERT_PEAK, 2, 32'(rng.next()), 1, TRANS_NONSEQ, fabric_cycle + 1);
      ahb_wait(id);
      if (!ahb_error[id]) begin
        model.error("INSERT_PEAK clear in the first cycle after a core reset got OKAY before core-ready");
      end else begin
        model.bump("insert_peak_clears_before_core_ready");
      end
      access_when_ready(1, ADDR_INSERT_PEAK, 32'(rng.next()), id);
      if (id != 0 && !ahb_error[id]) begin
        model.bump("insert_peak_clears_first_ready");
      end
      access_when_ready(0, ADDR_INSERT_PEAK, 0, id);
      if (model.insert_peak_high != 0 || ahb_read_data[id] !== 32'd0) begin
        model.error($sformatf("INSERT_PEAK read %0d after a core reset with no lookup since, expected 0 (%0d before)",
                              ahb_read_data[id], peak_before));
      end
      model.bump("insert_peak_cleared_by_core_reset");
      check_idle_peak();
      foreach (burst[i]) begin
        send(burst[i], (i + 1) % PIPES, 0);
      end
      wait_idle(5000);
      check_idle_peak();
    end

    // Reset with new flows waiting in every shard, then look each of them up again
    note("core reset with new flows waiting");
    begin
      flow_rec burst [$];
      for (int i = 0; i < 64; i++) begin
        burst.push_back(make_flow(i % SHARDS, -1, -1));
        send(burst[i], i % PIPES, 0);
      end
      wait_cycles(14);
      core_reset(4);
      wait_idle(20000);
      foreach (burst[i]) begin
        send(burst[i], (i + 1) % PIPES, 0);
        send(burst[i], (i + 2) % PIPES, 0);
      end
      wait_idle(5000);
    end

    // Look up flows from before the reset, which miss and read the kept table
    note("flows from before the reset");
    for (int i = 0; i < 32; i++) begin
      send(model.flows[pool[i]], i % PIPES, 0);
    end
    wait_idle(5000);

    // Reset while every tracker entry of one shard waits for its install, then look the flows up again.
    // Another shard's new flows keep the insert queue long, so that no install comes before the reset.
    for (int shard = 0; shard < SHARDS; shard++) begin
      flow_rec waiting [$];
      bit stop;
      note($sformatf("core reset with the tracker of shard %0d full", shard));
      stop = 0;
      fork
        load_insert_queue((shard + 3) % PIPES, (shard + 2) % SHARDS, stop);
        begin
          wait_cycles(100);
          for (int i = 0; i < 28; i++) begin
            waiting.push_back(make_flow(shard, -1, -1));
            send(waiting[i], (shard + 1) % PIPES, 0);
          end
          wait_cycles(45);
          core_reset(4);
          stop = 1;
        end
      join
      wait_idle(20000);
      foreach (waiting[i]) begin
        send(waiting[i], i % PIPES, 0);
        send(waiting[i], (i + 1) % PIPES, 0);
      end
      wait_idle(5000);
    end
    model.require("core_resets", 4);
    model.require("first_ready_cycle_lookups", 2);
    model.require("ahb_error_core_not_ready", 4);
    model.require("status_not_ready_reads", 1);
    model.require("ahb_first_cycle_after_ready", 2);
    model.require("dropped_by_reset", 1);
    model.require("insert_peak_cleared_by_core_reset", 1);
    model.require("insert_peak_after_core_reset", 1);
    model.require("insert_peak_reads_across_core_reset", 1);
    model.require("insert_peak_reads_meeting_core_reset", 1);
    model.require("insert_peak_clears_before_core_ready", 1);
    model.require("insert_peak_clears_first_ready", 1);
    model.require("insert_peak_clears_lost_core_ready", 2);
    model.require("insert_peak_clears_meeting_core_reset", 3);
    check_idle_registers();
  endtask

  // Start a core reset at later and later core edges of an INSERT_PEAK read, always at the same phase of
  // the two clocks, until the read turns from ERROR to OKAY. The step of one core edge is shorter than a
  // fabric cycle, so at the first offset that ends OKAY the fall of core-ready reaches the fabric side on
  // the same edge as the acknowledge, and one offset earlier it comes one edge before. The read must then
  // win with the peak from before the reset, and the ERROR one offset earlier must end on the same edge.
  task automatic peak_read_meets_core_reset(output int early, output int late);
    int repeat_cycles;
    bit early_seen;
    bit error;
    int waits;
    bit [31:0] data;
    bit [31:0] peak_before;
    int okay_waits;
    int error_waits;
    note("INSERT_PEAK reads meeting the start of a core reset");
    early = -1;
    late = -1;
    repeat_cycles = phase_repeat_cycles();
    if (repeat_cycles == 0) begin
      return;
    end

    // Take a reset well after the acknowledge, which must end OKAY
    late = PEAK_RESET_LATE;
    peak_reset_trial(late, repeat_cycles, error, waits, data, peak_before);
    if (error || data !== peak_before) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) with a core reset %0d edges after its address phase, expected %0d",
                            data, error ? "ERROR" : "OKAY", late, peak_before));
      late = -1;
      return;
    end
    okay_waits = waits;

    // Halve the range of offsets between the last ERROR and the first OKAY
    early = 0;
    early_seen = 0;
    error_waits = 0;
    while (late - early > 1 || !early_seen) begin
      int offset;
      offset = (late - early > 1) ? (early + late) / 2 : early;
      peak_reset_trial(offset, repeat_cycles, error, waits, data, peak_before);
      if (error) begin
        early = offset;
        early_seen = 1;
        error_waits = waits;
      end else if (offset == early) begin
        model.error($sformatf("INSERT_PEAK read ended OKAY with a core reset %0d core edges after its address phase",
                              offset));
        early = -1;
        return;
      end else begin
        late = offset;
        if (data !== peak_before) begin
          model.error($sformatf("INSERT_PEAK read %0d with OKAY as a core reset began, expected %0d from before it",
                                data, peak_before));
        end
        if (waits != okay_waits) begin
          model.error($sformatf("INSERT_PEAK read OKAY after %0d wait states, %0d at the same clock phase before",
                                waits, okay_waits));
        end
      end
    end
    $display("[%0t] INSERT_PEAK read: ERROR after %0d wait states with the reset at core edge %0d, OKAY after %0d at %0d",
             $realtime, error_waits, early, okay_waits, late);
    if (error_waits != okay_waits) begin
      model.error({$sformatf("INSERT_PEAK read cut by a core reset ended after %0d wait states, %0d for the OKAY ",
                             error_waits, okay_waits),
                   "one core edge later, so the acknowledge lost to core-ready falling on the same edge"});
    end
    model.bump("insert_peak_reads_meeting_core_reset");
  endtask

  // Clear INSERT_PEAK with a core reset at the offsets of the read sweep: at once, so that the core side never
  // takes the write, one core edge before the acknowledge wins, and where it wins. The first two must end with
  // ERROR after wait states, the last with OKAY, and in all three the peak counts from the reset's end.
  task automatic peak_clear_meets_core_reset(int early, int late);
    int repeat_cycles;
    int offsets [3];
    bit error;
    int waits;
    bit [31:0] data;
    bit [31:0] peak_before;
    bit [31:0] peak;
    note("INSERT_PEAK clears meeting the start of a core reset");
    repeat_cycles = phase_repeat_cycles();
    if (repeat_cycles == 0) begin
      return;
    end
    offsets = '{0, early, late};
    foreach (offsets[i]) begin
      bit okay_expected;
      okay_expected = (i == 2);
      peak_reset_trial(offsets[i], repeat_cycles, error, waits, data, peak_before, 1);
      if (error == okay_expected || waits < 2) begin
        model.error($sformatf("INSERT_PEAK clear with a core reset %0d core edges into it got %s after %0d wait states, expected %s",
                              offsets[i], error ? "ERROR" : "OKAY", waits, okay_expected ? "OKAY" : "ERROR"));
      end
      ahb_read(ADDR_INSERT_PEAK, peak, error);
      if (error || peak !== 32'd0) begin
        model.error($sformatf("INSERT_PEAK read %0d (%s) after a clear that met a core reset, %0d before, expected 0",
                              peak, error ? "ERROR" : "OKAY", peak_before));
      end
      fill_insert_queue_singly(2);
      model.bump("insert_peak_clears_meeting_core_reset");
    end
  endtask

  // Return the number of fabric cycles after which both clocks have the same phase again
  function automatic int phase_repeat_cycles();
    int core_ps;
    int fabric_ps;
    int repeat_cycles;
    core_ps = int'(period_ns * 1000.0);
    fabric_ps = int'(FABRIC_PERIOD_NS * 1000.0);
    repeat_cycles = core_ps / greatest_common_divisor(core_ps, fabric_ps);
    if (repeat_cycles > 1000) begin
      model.error($sformatf("the clocks repeat their phase only every %0d fabric cycles, too slow for the phase sweeps",
                            repeat_cycles));
      return 0;
    end
    return repeat_cycles;
  endfunction

  // Raise the peak with new flows, read it idle, and read or clear it with a core reset starting a number of
  // core edges after the address phase
  task automatic peak_reset_trial(int offset, int repeat_cycles, output bit error, output int waits,
                                  output bit [31:0] data, output bit [31:0] peak_before, input bit clear = 0);
    bit peak_before_error;
    int id;
    for (int i = 0; i < 16; i++) begin
      send(make_flow(-1, -1, -1), i % PIPES, 0);
    end
    wait_idle(5000);
    wait_cycles(20);
    ahb_read(ADDR_INSERT_PEAK, peak_before, peak_before_error);
    if (peak_before_error || peak_before == 0) begin
      model.error($sformatf("INSERT_PEAK read %0d (%s) after new flows", peak_before,
                            peak_before_error ? "ERROR" : "OKAY"));
    end

    // Start the read at the phase of the other trials
    do begin
      @(posedge clk_fabric);
    end while (fabric_cycle % repeat_cycles != 0);
    id = ahb_post(clear, ADDR_INSERT_PEAK, 2, clear ? 32'(rng.next()) : 32'd0, 1, TRANS_NONSEQ, fabric_cycle + 4);
    wait (data_active && data_item.id == id);
    repeat (offset + 1) @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (4) @(posedge clk_core);
    rst_core_n <= 1'b1;
    ahb_wait(id);
    error = ahb_error[id];
    waits = ahb_waits[id];
    data = ahb_read_data[id];
    note($sformatf("core reset %0d core edges after the address phase: INSERT_PEAK %s, %s after %0d wait states",
                   offset, clear ? "clear" : $sformatf("read %0d", data), error ? "ERROR" : "OKAY", waits));
    wait_core_ready(400);
    while (core_window) begin
      @(posedge clk_core);
    end
  endtask

  function automatic int greatest_common_divisor(int first, int second);
    while (second != 0) begin
      int rest;
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // A read in the first cycle after a core reset sees the peak of the lookups since, and no older one
  function automatic void check_peak_after_core_reset(int id);
    if (id == 0 || ahb_error[id]) begin
      return;
    end
    if (ahb_read_data[id] > 32'(model.insert_peak_high)) begin
      model.error($sformatf("INSERT_PEAK read %0d in the first cycle after a core reset, at most %0d since it ended",
                            ahb_read_data[id], model.insert_peak_high));
    end
    model.raise_insert_peak(int'(ahb_read_data[id]));
    model.bump("insert_peak_after_core_reset");
  endfunction

  task automatic test_fabric_reset();
    bit [31:0] data;
    bit error;
    int ids [$];
    int after [$];
    int word [4];
    fork
      traffic(1500, 1, 8, 10);
      begin
        for (int round = 0; round < 8; round++) begin
          note($sformatf("fabric reset round %0d", round));
          foreach (word[i]) begin
            word[i] = spare_words[(i + round) % spare_words.size()];
          end

          // Keep table writes and reads crossing when the reset falls
          ids.delete();
          for (int i = 0; i < 3; i++) begin
            ids.push_back(ahb_post(1, 4 * word[i], 2, 32'(rng.next())));
            ids.push_back(ahb_post(0, 4 * word[(i + 1) % 4], 2, 0));
          end

          // Plan back-to-back accesses from edge R, each to its own word
          after_reset_items.delete();
          case (round % 4)
            0: begin
              after_reset_items.push_back(ahb_single(0, ADDR_STATUS, 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[1], 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[2], 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[3], 0));
            end
            1: begin
              after_reset_items.push_back(ahb_single(1, 4 * word[1], 32'(rng.next())));
              after_reset_items.push_back(ahb_single(0, 4 * word[1], 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[3], 0));
            end
            2: begin
              after_reset_items.push_back(ahb_single(0, 4 * word[2], 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[3], 0));
              after_reset_items.push_back(ahb_single(0, 16'h2000, 0));
              after_reset_items.push_back(ahb_single(0, 4 * word[0], 0));
            end
            default: begin
              after_reset_items.push_back(ahb_single(0, ADDR_LOOKUP_COUNT, 0));
              after_reset_items.push_back(ahb_single(1, 4 * word[3], 32'(rng.next())));
              after_reset_items.push_back(ahb_single(0, 4 * word[3], 0));
              after_reset_items.push_back(ahb_single(0, ADDR_ID, 0));
              after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
            end
          endcase
          after.delete();
          foreach (after_reset_items[i]) begin
            after.push_back(after_reset_items[i].id);
          end

          fork
            begin
              wait_fabric(1 + int'(rng.below(10)));
              fabric_reset(4 + round % 4);
            end
          join_none
          wait_fabric(1);
          foreach (ids[i]) begin
            ahb_wait(ids[i]);
          end
          foreach (after[i]) begin
            ahb_wait(after[i]);
          end

          // Judge the first accesses after the reset
          if (round % 4 == 0 && (ahb_read_data[after[0]][0] !== 1'b1 || ahb_error[after[0]])) begin
            model.error("STATUS did not show the core ready in the first cycle after the fabric reset");
          end
          if (round % 4 == 1 && ahb_error[after[0]]) begin
            model.error("table write in the first cycle after the fabric reset got ERROR");
          end
          if (round % 4 == 2 && !ahb_error[after[2]]) begin
            model.error("unmapped read right after the fabric reset got OKAY");
          end
          foreach (after[i]) begin
            if (i > 0 && ahb_error[after[i]] && !(round % 4 == 2 && i == 2)) begin
              model.error($sformatf("access %0d after the fabric reset got ERROR", i));
            end
          end
          model.bump("ahb_back_to_back_after_fabric_reset", after.size() - 1);

          // Read every spare word back
          ids.delete();
          foreach (spare_words[i]) begin
            ids.push_back(ahb_post(0, 4 * spare_words[i], 2, 0));
          end
          foreach (ids[i]) begin
            ahb_wait(ids[i]);
          end
          wait_fabric(int'(rng.below(12)));
        end
      end
    join

    // Cut a table write in its first request cycles with a 4-edge reset, then read other words from edge R
    for (int delay = 0; delay < 6; delay++) begin
      int write_id;
      note($sformatf("fabric reset %0d edges into a table write", delay));
      write_id = ahb_post(1, 4 * spare_words[0], 2, 32'(rng.next()));
      while (!(data_active && data_item.id == write_id)) begin
        @(posedge clk_fabric);
      end
      after_reset_items.delete();
      after_reset_items.push_back(ahb_single(0, 4 * spare_words[1 + delay % 3], 0));
      after_reset_items.push_back(ahb_single(0, 4 * spare_words[1 + (delay + 1) % 3], 0));
      after.delete();
      foreach (after_reset_items[i]) begin
        after.push_back(after_reset_items[i].id);
      end
      wait_fabric(delay);
      fabric_reset(4);
      foreach (after[i]) begin
        ahb_wait(after[i]);
        if (ahb_error[after[i]]) begin
          model.error($sformatf("read %0d after a cut table write got ERROR", i));
        end
      end
      ahb_read(4 * spare_words[0], data, error);
      model.bump("ahb_back_to_back_after_fabric_reset", after.size() - 1);
    end

    // Read the peak with the cluster idle, then again from edge R of a fabric reset, which must keep it
    for (int round = 0; round < 2; round++) begin
      bit [31:0] peak_before;
      note($sformatf("INSERT_PEAK across a fabric reset, round %0d", round));
      wait_idle(20000);
      wait_cycles(20);
      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
      if (error || peak_before == 0) begin
        model.error($sformatf("INSERT_PEAK read %0d (%s) after lookups, so a fabric reset clearing it cannot be seen",
                              peak_before, error ? "ERROR" : "OKAY"));
      end
      after_reset_items.delete();
      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
      after.delete();
      foreach (after_reset_items[i]) begin
        after.push_back(after_reset_items[i].id);
      end
      fabric_reset(4 + 2 * round);
      foreach (after[i]) begin
        ahb_wait(after[i]);
        if (ahb_error[after[i]] || ahb_read_data[after[i]] !== peak_before) begin
          model.error($sformatf("INSERT_PEAK read %0d (%s) as access %0d after a fabric reset, %0d before it",
                                ahb_read_data[after[i]], ahb_error[after[i]] ? "ERROR" : "OKAY", i, peak_before));
        end
      end
      model.bump("insert_peak_kept_over_fabric_reset");
    end

    // Cut a table write with a fabric reset and clear INSERT_PEAK from edge R, so that the clear waits for the
    // core side to finish the write. The clear must end OKAY and the read after it must see the idle level.
    for (int delay = 0; delay < 2; delay++) begin
      bit [31:0] peak_before;
      int write_id;
      note($sformatf("INSERT_PEAK cleared in the first cycle after a fabric reset, %0d edges into a table write",
                     delay));
      send(make_flow(-1, -1, -1), 0, 0);
      wait_idle(20000);
      wait_cycles(20);
      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
      write_id = ahb_post(1, 4 * spare_words[0], 2, 32'(rng.next()));
      while (!(data_active && data_item.id == write_id)) begin
        @(posedge clk_fabric);
      end
      after_reset_items.delete();
      after_reset_items.push_back(ahb_single(1, ADDR_INSERT_PEAK, 32'(rng.next())));
      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
      after.delete();
      foreach (after_reset_items[i]) begin
        after.push_back(after_reset_items[i].id);
      end
      wait_fabric(delay);
      fabric_reset(4);
      foreach (after[i]) begin
        ahb_wait(after[i]);
      end
      $display("[%0t] INSERT_PEAK clear from edge R: %s after %0d wait states, then read %0d (%0d before)", $realtime,
               ahb_error[after[0]] ? "ERROR" : "OKAY", ahb_waits[after[0]], ahb_read_data[after[1]], peak_before);
      if (peak_before == 0 || ahb_error[after[0]] || ahb_error[after[1]] || ahb_read_data[after[1]] !== 32'd0) begin
        model.error($sformatf("INSERT_PEAK clear from edge R of a fabric reset got %s, then read %0d (%s), %0d before, expected OKAY and 0",
                              ahb_error[after[0]] ? "ERROR" : "OKAY", ahb_read_data[after[1]],
                              ahb_error[after[1]] ? "ERROR" : "OKAY", peak_before));
      end else begin
        model.bump("insert_peak_clears_after_fabric_reset");
      end
      ahb_read(4 * spare_words[0], data, error);
    end
    model.require("insert_peak_clears_after_fabric_reset", 2);
    model.require("insert_peak_kept_over_fabric_reset", 2);
    model.require("fabric_resets", 15);
    model.require("ahb_in_fabric_reset", 4);
    model.require("ahb_cut_by_fabric_reset", 2);
    model.require("ahb_first_cycle_after_fabric_reset", 8);
    model.require("ahb_back_to_back_after_fabric_reset", 20);
    model.require("hits", 2000);
    check_idle_registers();
  endtask

  task automatic test_backpressure();
    warm(128);

    // Hold pipe 1, and every pipe must stop in time
    note("holding pipe 1 response ready");
    rsp_hold[1] = 1;
    traffic(2000, 1, 12, 0, cycle + 1500);
    if (req_ready !== 4'h0) begin
      model.error($sformatf("pipe request ready %b after 1500 cycles with pipe 1 held", req_ready));
    end
    rsp_hold[1] = 0;
    wait_idle(5000);

    // Give every pipe ready at random
    note("random response ready");
    rsp_ready_percent = 30;
    traffic(600, 1, 8, 0);
    rsp_ready_percent = 100;
    wait_idle(5000);

    offer_while_held();
    model.require("all_pipes_blocked_cycles", 100);
    model.require("response_wait_cycles", 1000);
    model.require("responses_offered_while_held", PIPES);
    check_idle_registers();
  endtask

  // Hold each pipe's response ready low while a hit comes back. The east-edge register is loaded
  // while it is empty whatever the ready, so the hit is offered during the hold and moves at the first
  // edge with ready high.
  task automatic offer_while_held();
    record_edges = 1;
    for (int p = 0; p < PIPES; p++) begin
      flow_rec flow;
      int id;
      longint release_edge;

      // Install a new flow, so that its next lookup hits
      flow = make_flow(-1, -1, -1);
      send(flow, p, 0);
      wait_idle(2000);
      wait_cycles(8);

      // Look it up with the response ready held low
      note($sformatf("hit on pipe %0d with its response ready held low", p));
      rsp_hold[p] = 1;
      wait_cycles(2);
      send(flow, p, 0);
      while (pipe_queue[p].size() != 0 || presented[p]) begin
        @(posedge clk_core);
      end
      id = last_accepted_id[p];
      wait_cycles(LATENCY_LIMIT + 8);
      if (rsp_valid[p] !== 1'b1) begin
        model.error($sformatf("pipe %0d offers no response %0d edges after a hit was accepted with its response ready low",
                              p, cycle - accepted_at[id]));
      end

      // Release the ready, and the response must move at the next edges
      rsp_hold[p] = 0;
      release_edge = cycle;
      wait_idle(100);
      if (!responded_at.exists(id) || responded_at[id] > release_edge + 2) begin
        model.error($sformatf("pipe %0d response left %0d edges after its ready was released, expected at most 2", p,
                              responded_at.exists(id) ? responded_at[id] - release_edge : -1));
      end
      model.bump("responses_offered_while_held");
    end
    record_edges = 0;
  endtask

  task automatic test_same_flow_pipes();
    for (int trial = 0; trial < 40; trial++) begin
      flow_rec flow;
      int first;
      int second;
      flow = make_flow(-1, -1, -1);
      first = trial % PIPES;
      second = (trial + 1 + trial / PIPES) % PIPES;
      if (second == first) begin
        second = (first + 2) % PIPES;
      end
      for (int i = 0; i < 6; i++) begin
        send(flow, (i % 2 == 0) ? first : second, (trial % 3 == 0) ? 0 : cycle + 2 + i / 2);
      end
      if (trial % 4 == 3) begin
        for (int p = 0; p < PIPES; p++) begin
          send(flow, p, 0);
        end
      end
      wait_cycles(trial % 7);
    end
    wait_idle(5000);

    // Send a few flows on all four pipes at full rate
    note("a few flows on all pipes");
    begin
      int group [$];
      group = pool;
      for (int i = 0; i < 400; i++) begin
        send(model.flows[group[i % 5]], i % PIPES, 0);
      end
    end
    wait_idle(5000);

    check_round_robin();
    model.require("joins", 60);
    model.require("hits", 400);
    model.require("round_robin_checks", 2 * PIPES * SHARDS);
    check_idle_registers();
  endtask

  // Offer one flow from two pipes at the same edge, after a third lookup of it from another pipe. The
  // owner shard's arbiter is round robin, so it takes first the pipe that follows the last one it took,
  // and that pipe's hit leaves its east edge one edge before the other.
  task automatic check_round_robin();
    int pairs [2][2];
    pairs = '{'{0, 3}, '{1, 2}};
    record_edges = 1;
    for (int shard = 0; shard < SHARDS; shard++) begin
      flow_rec flow;
      note($sformatf("round robin between pipes at shard %0d", shard));
      flow = make_flow(shard, -1, -1);
      send(flow, 0, 0);
      wait_idle(2000);
      for (int last = 0; last < PIPES; last++) begin
        for (int k = 0; k < 2; k++) begin
          int id [PIPES];
          int first;
          int second;
          longint start;

          // Make the shard take a lookup from the last pipe alone
          send(flow, last, 0);
          wait_idle(200);
          wait_cycles(3);

          // Offer the pair at one edge
          start = cycle + 2;
          send(flow, pairs[k][0], start);
          send(flow, pairs[k][1], start);
          wait_idle(200);
          foreach (id[p]) begin
            id[p] = last_accepted_id[p];
          end
          if (accepted_at[id[pairs[k][0]]] != accepted_at[id[pairs[k][1]]]) begin
            model.error($sformatf("pipes %0d and %0d were not accepted at one edge", pairs[k][0], pairs[k][1]));
          end

          // Find the pipe that follows the last one
          first = pairs[k][0];
          for (int step = 1; step <= PIPES; step++) begin
            if ((last + step) % PIPES == pairs[k][0] || (last + step) % PIPES == pairs[k][1]) begin
              first = (last + step) % PIPES;
              break;
            end
          end
          second = (first == pairs[k][0]) ? pairs[k][1] : pairs[k][0];
          if (!responded_at.exists(id[first]) || !responded_at.exists(id[second])
              || responded_at[id[first]] >= responded_at[id[second]]) begin
            model.error($sformatf("shard %0d took pipe %0d at or after pipe %0d, but pipe %0d follows pipe %0d, the last taken",
                                  shard, first, second, first, last));
          end
          model.bump("round_robin_checks");
        end
      end
    end
    record_edges = 0;
  endtask

  // Offer a new flow on every pipe at every edge, and every lookup must be answered within
  // FLOOD_WAIT_LIMIT edges however long the flood lasts
  task automatic test_newflow_flood();
    longint flood_end;
    int lookups_before;
    int blocked_before;
    rsp_ready_percent = 100;
    for (int p = 0; p < PIPES; p++) begin
      rsp_hold[p] = 0;
    end
    wait_idle(20000);
    note($sformatf("new flows on every pipe at every edge for %0d edges, wait limit %0d edges", FLOOD_EDGES,
                   FLOOD_WAIT_LIMIT));
    lookups_before = model.get("lookups");
    blocked_before = model.get("all_pipes_blocked_cycles");
    longest_wait = 0;
    wait_checks = 1;
    flood_end = cycle + FLOOD_EDGES;
    while (cycle < flood_end) begin
      for (int p = 0; p < PIPES; p++) begin
        while (pipe_queue[p].size() < 2) begin
          send(make_flow(-1, -1, -1), p, 0);
        end
      end
      @(posedge clk_core);
      if (req_valid !== 4'hf && cycle > flood_end - FLOOD_EDGES + 2) begin
        model.bump("flood_gaps");
      end
      if (cycle > flood_end - FLOOD_EDGES && cycle < flood_end && (flood_end - cycle) % 1000 == 0) begin
        note($sformatf("%0d lookups taken, %0d outstanding, longest wait so far %0d edges",
                       model.get("lookups") - lookups_before, model.outstanding(), longest_wait));
      end
    end

    // Drain, then report the longest wait
    note("flood over, draining");
    wait_idle(20000);
    wait_checks = 0;
    $display("[%0t] %0d lookups in the flood, longest wait %0d edges, limit %0d, %0d lookups over the limit", $realtime,
             model.get("lookups") - lookups_before, longest_wait, FLOOD_WAIT_LIMIT, model.get("waits_over_limit"));
    if (model.get("waits_over_limit") > 3) begin
      model.error($sformatf("%0d lookups waited over %0d edges, the first three shown", model.get("waits_over_limit"),
                            FLOOD_WAIT_LIMIT));
    end
    if (model.get("flood_gaps") != 0) begin
      model.error($sformatf("%0d edges of the flood with a pipe not offering", model.get("flood_gaps")));
    end
    model.count["flood_lookups"] = model.get("lookups") - lookups_before;
    model.count["flood_longest_wait"] = int'(longest_wait);
    model.count["flood_all_pipes_blocked_cycles"] = model.get("all_pipes_blocked_cycles") - blocked_before;
    model.require("flood_lookups", FLOOD_EDGES / 2);
    model.require("flood_all_pipes_blocked_cycles", FLOOD_EDGES / 4);
    check_idle_registers();
  endtask

  task automatic test_random();
    bit [31:0] data;
    bit error;
    warm(128);
    for (int phase = 0; phase < 10; phase++) begin
      int kind;
      kind = int'(rng.below(5));
      note($sformatf("random phase %0d, kind %0d", phase, kind));
      rsp_ready_percent = rng.chance(1, 3) ? rng.between(30, 90) : 100;
      case (kind)
        0: traffic(300, 1, 8, 0);
        1: traffic(200, 1, 3, 30);
        2: begin
          for (int p = 0; p < PIPES; p++) begin
            rsp_hold[p] = rng.chance(1, 4);
          end
          traffic(300, 1, 8, 0, cycle + rng.between(100, 600));
          for (int p = 0; p < PIPES; p++) begin
            rsp_hold[p] = 0;
          end
        end
        3: begin
          // Rewrite slots that live flows use
          fork
            traffic(200, 1, 8, 0);
            for (int i = 0; i < 6; i++) begin
              int slot;
              slot = flow_slots[rng.below(flow_slots.size())];
              ahb_write(2 * slot, 32'(rng.next()), error, 1);
              ahb_read(2 * slot - 2 * (slot % 2), data, error);
            end
          join
        end
        default: begin
          fork
            traffic(300, 1, 8, 10);
            begin
              wait_cycles(rng.between(50, 400));
              if (rng.chance(1, 2)) begin
                core_reset(rng.between(4, 8));
              end else begin
                fabric_reset(rng.between(4, 6));
              end
            end
            begin
              for (int i = 0; i < 10; i++) begin
                ahb_read(ADDR_STATUS + 4 * int'(rng.below(2)) - 4, data, error);
                ahb_read(ADDR_INSERT_PEAK, data, error);
              end
            end
          join
        end
      endcase
    end
    rsp_ready_percent = 100;
    wait_idle(20000);
    model.require("misses", 200);
    model.require("joins", 20);
    model.require("hits", 1000);
    check_idle_registers();
  endtask

  task automatic run_test(string name);
    case (name)
      "latency":         test_latency();
      "throughput":      test_throughput();
      "heavy":           test_heavy();
      "cold":            test_cold();
      "ahb_table":       test_ahb_table();
      "core_reset":      test_core_reset();
      "fabric_reset":    test_fabric_reset();
      "backpressure":    test_backpressure();
      "same_flow_pipes": test_same_flow_pipes();
      "random":          test_random();
      "park_full": begin
        test_park_wrap();
        test_park_full();
      end
      "retire_join":     test_retire_join();
      "newflow_flood":   test_newflow_flood();
      default:           model.error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    rsp_ready = '0;
    for (int p = 0; p < PIPES; p++) begin
      req_key[p] = '0;
      req_desc[p] = '0;
      presented[p] = 0;
      rsp_hold[p] = 0;
      last_rsp_valid[p] = 0;
      pipe_ready_seen[p] = 0;
    end
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    select_q = 1'b0;
    address_active = 0;
    data_active = 0;
    follow_item = '0;
    armed = 0;
    fabric_planned_r = NEVER;
    fabric_reset_request = 0;
    fabric_reset_left = 0;
    ahb_serial = 0;
    request_serial = 0;
    accepted_total = 0;
    lookups_since_reset = 0;
    rsp_ready_percent = 100;
    core_window = 0;
    core_last_high = 1;
    core_judged = 0;
    core_edge0 = NEVER;
    core_edge_r = NEVER;
    fabric_edge0 = NEVER;
    fabric_edge_r = NEVER;
    fabric_last_high = 1;
    fabric_judged = 0;
    expect_idle_registers = 0;
    record_edges = 0;
    wait_checks = 0;
    longest_wait = 0;
    insert_load_pause_end = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'd104729 + 64'(test_name.len()));
    model = new("cluster", 1);
    hasher = new();
    for (int i = 0; i < HASH_BITS; i++) begin
      hasher.set_mask(i, HASH_MASK[i]);
    end
    if (!hasher.build_inverse()) begin
      $display("BENCH FAIL: hash masks are not independent");
      $finish;
    end
    $display("cluster_tb: test %s, seed %0d, core clock %.3f ns, fabric clock %.3f ns, %0d tracker entries",
             test_name, seed, period_ns, FABRIC_PERIOD_NS, TRACKER_ENTRIES);

    // Release the power-up resets, fabric first
    fork
      fabric_reset(6);
      begin
        repeat (10) @(posedge clk_core);
        rst_core_n <= 1'b1;
      end
    join
    wait_core_ready(400);
    while (core_window) begin
      @(posedge clk_core);
    end
    $display("[%0t] core ready at edge %0d", $realtime, cycle);
    program_table(test_name == "throughput" || test_name == "heavy" ? 256 : 64, 4);

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      run_test(then_name);
    end

    wait_idle(20000);
    model.check_idle();
    model.print_counters();
    $display("cluster_tb: %s%s done at core edge %0d", test_name, (then_name == "") ? "" : {" then ", then_name}, cycle);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.error_count);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #40us;
    $display("BENCH FAIL: watchdog expired in test %s at core edge %0d", test_name, cycle);
    $finish;
  end

endmodule
