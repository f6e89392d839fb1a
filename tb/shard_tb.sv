// Shard testbench

`timescale 1ns/1ps

`include "model/borax_model_pkg.sv"

module shard_tb;

  import borax_pkg::*;
  import borax_model_pkg::*;

  localparam int TOP_QUEUE_DEPTH  = 2;
  localparam int INSERT_CREDITS   = 16;
  localparam int SWEEP_MIN_EDGES  = 256;
  localparam int SWEEP_MAX_EDGES  = 300;
  localparam int INSTALL_WAIT_MAX = 8;
  localparam longint NEVER        = 64'sh3fff_ffff_ffff_ffff;

  // Insert engine and length of the new-flow flood
  localparam int FLOOD_INSTALL_DELAY = 60;
  localparam int FLOOD_CREDITS       = 4;
  localparam int FLOOD_EDGES         = 2000;
  // Latest tracker write of a lookup's allocation after its handshake. S4 decides at c + 4, and the
  // lookup can wait in the skid while installs hold the way SRAMs, two cycles for each of the four
  // installs that the engine can have outstanding.
  localparam int ALLOCATION_EDGES    = 5 + 2 * FLOOD_CREDITS;

  // Take the tracker size from the same define as the shard, since the bench sets no parameter
`ifdef BORAX_TRACKER_ENTRIES
  localparam int TRACKER_ENTRIES  = `BORAX_TRACKER_ENTRIES;
`else
  localparam int TRACKER_ENTRIES  = 16;
`endif

  // Longest wait from a lookup's handshake to its response in the flood. The entry is written within
  // ALLOCATION_EDGES of the handshake and then waits for at most TRACKER_ENTRIES newflows, the other
  // entries' and its own. Each credit carries a newflow at least once in 98 edges, because its install
  // is offered 60 edges after the newflow and taken within 36 (behind at most three installs, with
  // install_ready low for at most 8 edges each), and the returned credit is taken within 2. Four credits
  // thus need TRACKER_ENTRIES / 4 such rounds, rounded up. The entry's own install then takes at most
  // 60 + 36 edges, and the install write, the three drain stages, three other drains and eight queued
  // responses at most 24 more.
  localparam int FLOOD_CREDIT_ROUND  = FLOOD_INSTALL_DELAY + FLOOD_CREDITS * (INSTALL_WAIT_MAX + 1) + 2;
  localparam int FLOOD_WAIT_LIMIT    = ALLOCATION_EDGES
                                       + (TRACKER_ENTRIES + FLOOD_CREDITS - 1) / FLOOD_CREDITS * FLOOD_CREDIT_ROUND
                                       + FLOOD_INSTALL_DELAY + FLOOD_CREDITS * (INSTALL_WAIT_MAX + 1) + 24;

  typedef struct packed {
    int     flow;
    int     pipe;
    longint at_edge;
  } lookup_item_t;

  typedef struct packed {
    int     tag;
    int     flow;
    longint at_edge;
  } install_item_t;

  // clock and reset
  real    period_ns;
  logic   clk_core;
  logic   rst_core_n;
  longint cycle;

  // shard ports
  logic                         lkup_req_valid;
  logic                         lkup_req_ready;
  logic [SET_BITS-1:0]          lkup_req_set;
  logic [SIG_BITS-1:0]          lkup_req_sig;
  logic [PIPE_BITS-1:0]         lkup_req_pipe;
  logic [DESC_BITS-1:0]         lkup_req_desc;
  logic                         lkup_rsp_valid;
  logic [PIPES-1:0]             lkup_rsp_ready;
  logic [PIPE_BITS-1:0]         lkup_rsp_pipe;
  logic [DESC_BITS-1:0]         lkup_rsp_desc;
  logic [BACKEND_BITS-1:0]      lkup_rsp_backend;
  logic                         newflow_valid;
  logic                         newflow_ready;
  logic [TAG_BITS-1:0]          newflow_tag;
  logic [SLOT_BITS-1:0]         newflow_slot;
  logic                         install_valid;
  logic                         install_ready;
  logic [TAG_BITS-1:0]          install_tag;
  logic [BACKEND_BITS-1:0]      install_backend;
  logic                         scan_en;
  logic [SHARD_SCAN_CHAINS-1:0] scan_in;
  logic [SHARD_SCAN_CHAINS-1:0] scan_out;

  borax_shard dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_ready   (lkup_req_ready),
    .lkup_req_set     (lkup_req_set),
    .lkup_req_sig     (lkup_req_sig),
    .lkup_req_pipe    (lkup_req_pipe),
    .lkup_req_desc    (lkup_req_desc),
    .lkup_rsp_valid   (lkup_rsp_valid),
    .lkup_rsp_ready   (lkup_rsp_ready),
    .lkup_rsp_pipe    (lkup_rsp_pipe),
    .lkup_rsp_desc    (lkup_rsp_desc),
    .lkup_rsp_backend (lkup_rsp_backend),
    .newflow_valid    (newflow_valid),
    .newflow_ready    (newflow_ready),
    .newflow_tag      (newflow_tag),
    .newflow_slot     (newflow_slot),
    .install_valid    (install_valid),
    .install_ready    (install_ready),
    .install_tag      (install_tag),
    .install_backend  (install_backend),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // model and bench state
  scoreboard    model;
  prng          rng;
  string        test_name;
  int           seed;
  bit           trace;
  int           flow_by_slot [int];
  int           slot_pool [TABLE_SLOTS];
  int           pool [$];

  // request side
  lookup_item_t lookup_queue [$];
  logic         request_flop;
  bit           request_presented;
  int           request_serial;

  // response side, as the top's per-pipe queues
  logic [PIPES-1:0] response_ready_flop;
  int           top_count [PIPES];
  bit           top_hold [PIPES];
  int           top_drain_percent;

  // insert engine
  install_item_t install_list [$];
  logic         install_flop;
  bit           install_presented;
  int           install_presented_tag;
  logic         newflow_ready_flop;
  int           engine_outstanding;
  int           engine_delay_min;
  int           engine_delay_max;
  bit           engine_any_order;
  bit           engine_manual;
  bit           newflow_hold;
  int           newflow_ready_percent;
  int           engine_credits;

  // top reset synchronizer
  logic         top_sync_first;
  logic         top_sync_n;

  // reset tracking at the shard
  longint       reset_edge0;
  longint       reset_edge_r;
  bit           reset_window;
  bit           ready_seen_after_reset;
  bit           install_ready_seen_after_reset;
  bit           first_ready_lookup_pending;
  bit           judged;
  bit           last_reset_high;

  // port history for the source rule
  bit           last_rsp_valid;
  logic [PIPE_BITS+DESC_BITS+BACKEND_BITS-1:0] last_rsp_payload;
  bit           last_newflow_valid;
  logic [TAG_BITS+SLOT_BITS-1:0] last_newflow_payload;
  int           install_ready_low_run;

  // newflow order and lookup waits in the flood
  bit           flood_checks;
  longint       allocation_edge [int];
  int           newflows_ahead [int];
  int           most_newflows_ahead;
  int           most_waiting_for_newflow;
  longint       longest_wait;
  bit           wait_reported [int];
  int           flood_offers_by_tag [int];
  bit           flood_running;

  // phase checks
  bit           hits_only_phase;
  int           hits_only_stalls;
  int           last_install_set;
  longint       last_install_cycle;

  // Gate the bench's outputs with its own reset, as the top does
  assign lkup_req_valid = request_flop & top_sync_n;
  assign lkup_rsp_ready = response_ready_flop & {PIPES{top_sync_n}};
  assign install_valid  = install_flop & top_sync_n;
  assign newflow_ready  = newflow_ready_flop & top_sync_n;

  // Generate the clock from +period_ns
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

  initial begin
    cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Synchronize the reset for the bench's own top logic
  always @(posedge clk_core) begin
    top_sync_first <= rst_core_n;
    top_sync_n     <= top_sync_first;
  end

  // Stop once errors pile up
  always @(posedge clk_core) begin
    if (model != null && model.error_count >= model.error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", model.error_count);
      $finish;
    end
  end

  function automatic flow_rec make_flow(int set_choice);
    flow_rec flow;
    bit [63:0] noise;
    flow = model.add_flow();
    if (flow.id >= TABLE_SLOTS) begin
      $display("BENCH FAIL: more than %0d flows in one run", TABLE_SLOTS);
      $finish;
    end
    noise = rng.next();
    flow.shard = 0;
    flow.set = (set_choice < 0) ? int'(rng.below(256)) : set_choice;
    flow.slot = slot_pool[flow.id];
    flow.sig = {noise[26:0], flow.slot[10:0]};
    flow_by_slot[flow.slot] = flow.id;
    pool.push_back(flow.id);
    return flow;
  endfunction

  function automatic void send(flow_rec flow, int pipe, longint at_edge);
    lookup_item_t item;
    item.flow = flow.id;
    item.pipe = pipe;
    item.at_edge = at_edge;
    lookup_queue.push_back(item);
  endfunction

  function automatic flow_rec pick_flow(int new_numerator, int new_denominator);
    if (pool.size() == 0 || rng.chance(new_numerator, new_denominator)) begin
      return make_flow(-1);
    end
    return model.flows[pool[rng.below(pool.size())]];
  endfunction

  function automatic void note(string text);
    $display("[%0t] edge %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Offer lookups from the pool, keeping a short queue
  task automatic traffic(int lookups, int new_numerator, int new_denominator, int idle_percent,
                         longint until_edge = NEVER);
    for (int i = 0; i < lookups && cycle < until_edge; i++) begin
      flow_rec flow;
      while (lookup_queue.size() >= 4 && cycle < until_edge) begin
        @(posedge clk_core);
      end
      flow = pick_flow(new_numerator, new_denominator);
      send(flow, int'(rng.below(PIPES)), (idle_percent > 0 && rng.chance(idle_percent, 100)) ? cycle + 2 + rng.below(4) : 0);
    end
  endtask

  function automatic bit quiet();
    return lookup_queue.size() == 0 && !request_presented && model.outstanding() == 0
           && install_list.size() == 0 && engine_outstanding == 0;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.error($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d installs held",
                              limit, lookup_queue.size(), model.outstanding(), install_list.size()));
        return;
      end
    end
  endtask

  task automatic wait_status(flow_rec flow, flow_status_e status, int limit);
    int waited;
    waited = 0;
    while (flow.status != status) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        model.error($sformatf("flow %0d did not reach state %s within %0d cycles", flow.id, status.name(), limit));
        return;
      end
    end
  endtask

  // Release held installs, all at once or one flow at a given edge
  function automatic void release_installs(longint at_edge);
    foreach (install_list[i]) begin
      install_list[i].at_edge = at_edge;
    end
    engine_manual = 0;
  endfunction

  function automatic bit schedule_install(flow_rec flow, longint at_edge);
    foreach (install_list[i]) begin
      if (install_list[i].flow == flow.id) begin
        install_list[i].at_edge = at_edge;
        return 1;
      end
    end
    model.error($sformatf("no newflow held for flow %0d", flow.id));
    return 0;
  endfunction

  task automatic apply_reset(int low_edges);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (low_edges) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  // Handle every port at each edge, in a fixed order

  always @(posedge clk_core) begin
    if (model != null) begin
      edge_work();
    end
  end

  task automatic edge_work();
    bit top_running;
    bit rsp_taken;
    bit newflow_taken;

    // Number the reset edges as the shard sees them
    if (rst_core_n === 1'b0 && last_reset_high) begin
      reset_window = 1;
      reset_edge0 = cycle;
      reset_edge_r = NEVER;
      ready_seen_after_reset = 0;
      install_ready_seen_after_reset = 0;
    end
    if (rst_core_n === 1'b1 && reset_window && reset_edge_r == NEVER) begin
      reset_edge_r = cycle;
    end
    last_reset_high = (rst_core_n !== 1'b0);
    if (reset_window && cycle == reset_edge0 + 2) begin
      judged = 1;
      model.reset_epoch();
      model.bump("resets");
      install_list.delete();
      install_presented = 0;
      install_flop <= 1'b0;
      request_presented = 0;
      request_flop <= 1'b0;
      engine_outstanding = 0;
      allocation_edge.delete();
      newflows_ahead.delete();
      for (int p = 0; p < PIPES; p++) begin
        top_count[p] = 0;
      end
      last_rsp_valid = 0;
      last_newflow_valid = 0;
    end

    top_running = (top_sync_n === 1'b1);

    // Check outputs low from edge 2 until the sweep is done
    if (reset_window && cycle >= reset_edge0 + 2) begin
      if (!ready_seen_after_reset) begin
        if (lkup_rsp_valid !== 1'b0 || newflow_valid !== 1'b0) begin
          model.error($sformatf("valid output not low at edge %0d of the reset", cycle - reset_edge0));
        end
      end
      if (lkup_req_ready === 1'b1 && !ready_seen_after_reset && reset_edge_r != NEVER) begin
        ready_seen_after_reset = 1;
        check_ready_rise("lkup_req_ready");
        if (lkup_req_valid === 1'b1) begin
          model.bump("first_ready_cycle_lookups");
        end
      end else if (lkup_req_ready !== 1'b0 && !ready_seen_after_reset) begin
        model.error($sformatf("lkup_req_ready is %b at edge %0d of the reset", lkup_req_ready, cycle - reset_edge0));
      end
      if (install_ready === 1'b1 && !install_ready_seen_after_reset && reset_edge_r != NEVER) begin
        install_ready_seen_after_reset = 1;
        check_ready_rise("install_ready");
      end else if (install_ready !== 1'b0 && !install_ready_seen_after_reset) begin
        model.error($sformatf("install_ready is %b at edge %0d of the reset", install_ready, cycle - reset_edge0));
      end
      if (reset_edge_r != NEVER && cycle > reset_edge_r + SWEEP_MAX_EDGES + 1
          && (!ready_seen_after_reset || !install_ready_seen_after_reset)) begin
        model.error($sformatf("ready not high %0d edges after the reset pin rose", cycle - reset_edge_r));
        ready_seen_after_reset = 1;
        install_ready_seen_after_reset = 1;
      end
      if (ready_seen_after_reset && install_ready_seen_after_reset) begin
        reset_window = 0;
      end
    end

    if (top_running && judged) begin
      check_unknowns();
    end

    if (top_running) begin
      // Take responses into the top's queues
      rsp_taken = (lkup_rsp_valid === 1'b1 && lkup_rsp_ready[lkup_rsp_pipe] === 1'b1);
      if (rsp_taken) begin
        if (trace) begin
          $display("[%0t] edge %0d: response pipe %0d request %0d backend %h", $realtime, cycle, lkup_rsp_pipe,
                   lkup_rsp_desc[REQUEST_ID_BITS-1:0], lkup_rsp_backend);
        end
        model.respond(int'(lkup_rsp_pipe), lkup_rsp_desc, lkup_rsp_backend, cycle, $realtime);
        top_count[lkup_rsp_pipe]++;
        if (model.last_latency > longest_wait) begin
          longest_wait = model.last_latency;
        end
      end
      check_source_rule_rsp(rsp_taken);

      // Take newflows into the insert engine
      newflow_taken = (newflow_valid === 1'b1 && newflow_ready === 1'b1);
      if (newflow_taken) begin
        take_newflow();
      end
      check_source_rule_newflow(newflow_taken);

      // Retire installs taken by the shard
      if (install_valid === 1'b1 && install_ready === 1'b1) begin
        finish_install();
      end
      if (install_valid === 1'b1 && install_ready !== 1'b1) begin
        model.bump("install_wait_cycles");
      end
      if (install_ready === 1'b0 && !reset_window) begin
        install_ready_low_run++;
        if (install_ready_low_run == INSTALL_WAIT_MAX + 1) begin
          model.error($sformatf("install_ready low for more than %0d cycles", INSTALL_WAIT_MAX));
        end
      end else begin
        install_ready_low_run = 0;
      end

      if (flood_checks) begin
        check_flood_waits();
      end

      // Retire lookups taken by the shard
      if (lkup_req_valid === 1'b1 && lkup_req_ready === 1'b1) begin
        accept_lookup();
      end else if (lkup_req_valid === 1'b1 && !reset_window) begin
        model.bump("admission_stall_cycles");
        if (hits_only_phase) begin
          hits_only_stalls++;
        end
      end

      drive_next();
    end
  endtask

  function automatic void check_ready_rise(string port);
    longint distance;
    distance = cycle - reset_edge_r;
    $display("[%0t] %s high %0d edges after the reset pin rose", $realtime, port, distance);
    if (reset_edge_r == NEVER || distance < SWEEP_MIN_EDGES || distance > SWEEP_MAX_EDGES + 1) begin
      model.error($sformatf("%s rose %0d edges after the reset pin rose, expected %0d to %0d",
                            port, distance, SWEEP_MIN_EDGES, SWEEP_MAX_EDGES));
    end
  endfunction

  function automatic void check_unknowns();
    if (scan_out !== '0) begin
      model.error($sformatf("scan_out is %h in function mode, expected all low", scan_out));
    end
    if ($isunknown({lkup_req_ready, lkup_rsp_valid, newflow_valid, install_ready})) begin
      model.error("control output unknown after reset");
    end
    if (lkup_rsp_valid === 1'b1 && $isunknown({lkup_rsp_pipe, lkup_rsp_desc, lkup_rsp_backend})) begin
      model.error("response payload unknown while valid");
    end
    if (newflow_valid === 1'b1 && $isunknown({newflow_tag, newflow_slot})) begin
      model.error("newflow payload unknown while valid");
    end
  endfunction

  function automatic void check_source_rule_rsp(bit taken);
    logic [PIPE_BITS+DESC_BITS+BACKEND_BITS-1:0] payload;
    payload = {lkup_rsp_pipe, lkup_rsp_desc, lkup_rsp_backend};
    if (last_rsp_valid) begin
      if (lkup_rsp_valid !== 1'b1) begin
        model.error("lkup_rsp_valid fell before its transfer");
      end else if (payload !== last_rsp_payload) begin
        model.error("lkup_rsp payload changed before its transfer");
      end
    end
    last_rsp_valid = (lkup_rsp_valid === 1'b1) && !taken;
    last_rsp_payload = payload;
    if (lkup_rsp_valid === 1'b1 && !taken) begin
      model.bump("response_wait_cycles");
    end
  endfunction

  function automatic void check_source_rule_newflow(bit taken);
    logic [TAG_BITS+SLOT_BITS-1:0] payload;
    payload = {newflow_tag, newflow_slot};
    if (last_newflow_valid) begin
      if (newflow_valid !== 1'b1) begin
        model.error("newflow_valid fell before its transfer");
      end else if (payload !== last_newflow_payload) begin
        model.error("newflow payload changed before its transfer");
      end
    end
    last_newflow_valid = (newflow_valid === 1'b1) && !taken;
    last_newflow_payload = payload;
    if (newflow_valid === 1'b1 && !taken) begin
      model.bump("newflow_wait_cycles");
    end
  endfunction

  function automatic void take_newflow();
    int slot;
    int tag;
    flow_rec flow;
    install_item_t item;
    slot = int'(newflow_slot);
    tag = int'(newflow_tag);
    if (!flow_by_slot.exists(slot)) begin
      model.error($sformatf("newflow with slot %0d, which no flow of this run has", slot));
      return;
    end
    flow = model.flows[flow_by_slot[slot]];
    if (trace) begin
      $display("[%0t] edge %0d: newflow tag %0d flow %0d", $realtime, cycle, tag, flow.id);
    end
    model.newflow(flow, tag, cycle);
    if (flood_checks) begin
      count_newflow_order(flow, tag);
    end
    engine_outstanding++;
    if (engine_outstanding > engine_credits) begin
      model.error($sformatf("%0d newflows outstanding against %0d credits", engine_outstanding, engine_credits));
    end
    if (engine_outstanding > model.get("max_newflows_outstanding")) begin
      model.count["max_newflows_outstanding"] = engine_outstanding;
    end
    item.tag = tag;
    item.flow = flow.id;
    item.at_edge = engine_manual ? NEVER : cycle + rng.between(engine_delay_min, engine_delay_max);
    install_list.push_back(item);
  endfunction

  function automatic void finish_install();
    int index;
    flow_rec flow;
    index = -1;
    foreach (install_list[i]) begin
      if (install_list[i].tag == install_presented_tag && index < 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      model.error("install taken with no install presented");
      return;
    end
    flow = model.flows[install_list[index].flow];
    install_list.delete(index);
    install_presented = 0;
    engine_outstanding--;
    if (flow.set == last_install_set && cycle - last_install_cycle <= 6) begin
      model.bump("same_set_installs_back_to_back");
    end
    last_install_set = flow.set;
    last_install_cycle = cycle;
    if (trace) begin
      $display("[%0t] edge %0d: install tag %0d flow %0d set %0d", $realtime, cycle, install_presented_tag, flow.id,
               flow.set);
    end
    void'(model.install(flow, cycle));
  endfunction

  function automatic void accept_lookup();
    lookup_item_t item;
    request_rec request;
    flow_rec flow;
    item = lookup_queue.pop_front();
    flow = model.flows[item.flow];
    if (flood_checks && (flow.epoch != model.epoch || flow.status == FLOW_IDLE)) begin
      allocation_edge[flow.id] = cycle + ALLOCATION_EDGES;
      newflows_ahead[flow.id] = 0;
      if (allocation_edge.size() > most_waiting_for_newflow) begin
        most_waiting_for_newflow = allocation_edge.size();
      end
    end
    request = model.accept(flow, item.pipe, lkup_req_desc, cycle, $realtime);
    if (trace) begin
      $display("[%0t] edge %0d: lookup request %0d flow %0d pipe %0d", $realtime, cycle, request.id, flow.id, item.pipe);
    end
    request_presented = 0;
    if (model.outstanding() > PARK_SLOTS + RESPONSE_FIFO_DEPTH) begin
      model.error($sformatf("%0d lookups outstanding, more than the park buffer and response queue hold",
                            model.outstanding()));
    end
  endfunction

  // Report the first few breaches of a flood check as errors and count the rest
  function automatic void flood_breach(string counter, string message);
    model.bump(counter);
    if (model.get(counter) <= 3) begin
      model.error(message);
    end
  endfunction

  // Count this newflow against every entry that still waits for its own. An entry counts from the
  // latest edge at which its allocation can have been written, so no earlier newflow is counted.
  function automatic void count_newflow_order(flow_rec flow, int tag);
    if (flood_running) begin
      flood_offers_by_tag[tag] = flood_offers_by_tag.exists(tag) ? flood_offers_by_tag[tag] + 1 : 1;
    end
    if (allocation_edge.exists(flow.id)) begin
      if (newflows_ahead[flow.id] > most_newflows_ahead) begin
        most_newflows_ahead = newflows_ahead[flow.id];
      end
      model.bump("newflow_order_checks");
      allocation_edge.delete(flow.id);
      newflows_ahead.delete(flow.id);
    end
    foreach (allocation_edge[id]) begin
      if (allocation_edge[id] < cycle) begin
        newflows_ahead[id]++;
        if (newflows_ahead[id] == TRACKER_ENTRIES) begin
          flood_breach("newflow_order_breaches",
                       $sformatf("flow %0d, written to the tracker by edge %0d, still waits for its newflow after %0d others, the limit is %0d",
                                 id, allocation_edge[id], newflows_ahead[id], TRACKER_ENTRIES - 1));
        end
      end
    end
  endfunction

  // Check that every lookup in the flood is answered within FLOOD_WAIT_LIMIT edges of its handshake
  function automatic void check_flood_waits();
    if (flood_running && lkup_rsp_ready !== '1) begin
      model.error($sformatf("lkup_rsp_ready is %b during the flood, expected all high", lkup_rsp_ready));
    end
    foreach (model.requests[id]) begin
      if (cycle - model.requests[id].accept_cycle > FLOOD_WAIT_LIMIT && !wait_reported.exists(id)) begin
        wait_reported[id] = 1;
        flood_breach("waits_over_limit",
                     $sformatf("lookup %0d of flow %0d accepted at edge %0d is unanswered after %0d edges, the limit is %0d",
                               id, model.requests[id].flow, model.requests[id].accept_cycle,
                               cycle - model.requests[id].accept_cycle, FLOOD_WAIT_LIMIT));
      end
    end
  endfunction

  // Drive the next cycle's inputs
  task automatic drive_next();
    int choice;

    // Present the next lookup
    if (!request_presented && lookup_queue.size() > 0 && lookup_queue[0].at_edge <= cycle + 1) begin
      flow_rec flow;
      bit [63:0] noise;
      flow = model.flows[lookup_queue[0].flow];
      noise = rng.next();
      request_serial++;
      lkup_req_set  <= flow.set[SET_BITS-1:0];
      lkup_req_sig  <= flow.sig;
      lkup_req_pipe <= lookup_queue[0].pipe[PIPE_BITS-1:0];
      lkup_req_desc <= {noise[63:REQUEST_ID_BITS], request_serial[REQUEST_ID_BITS-1:0]};
      request_flop  <= 1'b1;
      request_presented = 1;
    end else if (!request_presented) begin
      request_flop  <= 1'b0;
      lkup_req_set  <= 'x;
      lkup_req_sig  <= 'x;
      lkup_req_desc <= 'x;
    end

    // Drain the top queues and set ready from their own flops
    for (int p = 0; p < PIPES; p++) begin
      if (top_count[p] > 0 && !top_hold[p] && rng.chance(top_drain_percent, 100)) begin
        top_count[p]--;
      end
      response_ready_flop[p] <= !top_hold[p] && top_count[p] < TOP_QUEUE_DEPTH;
    end

    // Present the next install
    if (!install_presented) begin
      choice = -1;
      foreach (install_list[i]) begin
        if (install_list[i].at_edge <= cycle + 1) begin
          if (choice < 0 || (engine_any_order && rng.chance(1, 2))) begin
            choice = i;
          end
        end
      end
      if (choice >= 0) begin
        install_presented = 1;
        install_presented_tag = install_list[choice].tag;
        install_tag <= install_list[choice].tag[TAG_BITS-1:0];
        install_backend <= model.chosen_backend(model.flows[install_list[choice].flow]);
        install_flop <= 1'b1;
      end else begin
        install_flop <= 1'b0;
        install_tag <= 'x;
        install_backend <= 'x;
      end
    end

    // Take newflows while credits remain
    newflow_ready_flop <= !newflow_hold && engine_outstanding < engine_credits
                          && rng.chance(newflow_ready_percent, 100);
  endtask

  task automatic test_latency();
    flow_rec warm [$];
    longint latency;
    for (int i = 0; i < 32; i++) begin
      flow_rec flow;
      flow = make_flow(-1);
      warm.push_back(flow);
      send(flow, i % PIPES, 0);
    end
    wait_idle(3000);
    wait_cycles(40);

    // Measure isolated hits
    note("measuring isolated hits");
    for (int i = 0; i < warm.size(); i++) begin
      send(warm[i], i % PIPES, cycle + 2);
      wait_idle(200);
      wait_cycles(8);
    end
    latency = model.max_hit_latency;
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency == 0) begin
      model.error("no hit was measured");
    end else if (latency > 6) begin
      model.error($sformatf("hit latency %0d edges, the limit is 6", latency));
    end

    // Offer hits at full rate, which must be taken every cycle
    note("hits at full rate");
    wait_cycles(20);
    hits_only_phase = 1;
    hits_only_stalls = 0;
    for (int i = 0; i < 800; i++) begin
      while (lookup_queue.size() >= 4) begin
        @(posedge clk_core);
      end
      send(warm[rng.below(warm.size())], int'(rng.below(PIPES)), 0);
    end
    wait_idle(500);
    hits_only_phase = 0;
    model.count["hits_only_stall_cycles"] = hits_only_stalls;
    if (hits_only_stalls != 0) begin
      model.error($sformatf("shard held off %0d cycles of a hits-only stream", hits_only_stalls));
    end
    model.require("hits", 800);
  endtask

  task automatic test_heavy();
    engine_delay_min = 6;
    engine_delay_max = 30;
    traffic(6000, 1, 8, 0);
    wait_idle(4000);
    model.require("misses", 400);
    model.require("joins", 100);
    model.require("hits", 3000);
    model.require("installs", 400);
    model.require("drained", 400);
  endtask

  task automatic test_cold();
    engine_delay_min = 20;
    engine_delay_max = 80;
    engine_any_order = 1;
    for (int i = 0; i < 600; i++) begin
      while (lookup_queue.size() >= 4) begin
        @(posedge clk_core);
      end
      send(make_flow(-1), int'(rng.below(PIPES)), 0);
    end
    wait_idle(6000);
    model.require("misses", 600);
    model.require("installs", 600);
    model.require("admission_stall_cycles", 100);
  endtask

  task automatic test_tracker_full();
    int accepted;
    int newflows;
    engine_manual = 1;

    // Offer new flows until the tracker stops admission
    note("filling the tracker with installs held");
    for (int i = 0; i < 40; i++) begin
      send(make_flow(-1), i % PIPES, 0);
    end
    wait_cycles(200);
    accepted = model.get("lookups");
    newflows = model.get("newflows");
    model.count["tracker_entries_seen"] = accepted;
    $display("[%0t] tracker took %0d new flows, %0d newflows sent", $realtime, accepted, newflows);
    if (accepted > TRACKER_ENTRIES || accepted < TRACKER_ENTRIES - 6) begin
      model.error($sformatf("%0d new flows admitted with installs held, expected %0d to %0d", accepted,
                            TRACKER_ENTRIES - 6, TRACKER_ENTRIES));
    end
    if (newflows != ((accepted < INSERT_CREDITS) ? accepted : INSERT_CREDITS)) begin
      model.error($sformatf("%0d newflows for %0d waiting flows", newflows, accepted));
    end
    if (lkup_req_ready !== 1'b0) begin
      model.error("lkup_req_ready high with the tracker full");
    end

    // Free entries with newflow ready held low, and new flows must still be admitted
    note("releasing installs with newflow ready low");
    newflow_hold = 1;
    release_installs(cycle + 2);
    wait_cycles(150);
    if (model.get("lookups") <= accepted) begin
      model.error("no lookup admitted while newflow_ready was low");
    end
    model.count["lookups_while_newflow_held"] = model.get("lookups") - accepted;
    newflow_hold = 0;
    wait_idle(3000);

    // Fill again with a mix of joins
    note("second fill with joins");
    engine_manual = 1;
    for (int i = 0; i < 30; i++) begin
      flow_rec flow;
      flow = make_flow(-1);
      send(flow, i % PIPES, 0);
      send(flow, (i + 1) % PIPES, 0);
    end
    wait_cycles(200);
    release_installs(cycle + 2);
    wait_idle(3000);
    wait_cycles(30);

    // Stream hits with E - 7 flows waiting, which must run at full rate, then with E - 6, which must not
    for (int waiting = TRACKER_ENTRIES - 7; waiting <= TRACKER_ENTRIES - 6; waiting++) begin
      flow_rec hot [$];
      foreach (model.flows[i]) begin
        if (model.flows[i].status == FLOW_INSTALLED) begin
          hot.push_back(model.flows[i]);
        end
      end
      note($sformatf("hits at full rate with %0d of %0d tracker entries waiting", waiting, TRACKER_ENTRIES));
      engine_manual = 1;
      for (int i = 0; i < waiting; i++) begin
        send(make_flow(-1), i % PIPES, 0);
      end
      wait_cycles(60);
      hits_only_phase = 1;
      hits_only_stalls = 0;
      for (int i = 0; i < 300; i++) begin
        while (lookup_queue.size() >= 4) begin
          @(posedge clk_core);
        end
        send(hot[rng.below(hot.size())], int'(rng.below(PIPES)), 0);
      end
      while (lookup_queue.size() > 0 || request_presented) begin
        @(posedge clk_core);
      end
      hits_only_phase = 0;
      $display("[%0t] %0d stall cycles in 300 hits with %0d entries waiting", $realtime, hits_only_stalls, waiting);
      if (waiting == TRACKER_ENTRIES - 7 && hits_only_stalls != 0) begin
        model.error($sformatf("%0d stall cycles in a hit stream with %0d of %0d tracker entries in use",
                              hits_only_stalls, waiting, TRACKER_ENTRIES));
      end
      if (waiting == TRACKER_ENTRIES - 6 && hits_only_stalls == 0) begin
        model.error($sformatf("hit stream ran at full rate with only 6 of %0d tracker entries free", TRACKER_ENTRIES));
      end
      model.count[$sformatf("hit_stalls_with_%0d_waiting", waiting)] = hits_only_stalls;
      release_installs(cycle + 2);
      wait_idle(3000);
      wait_cycles(30);
    end
    model.require("joins", 10);
    model.require("admission_stall_cycles", 150);
  endtask

  task automatic test_park_full();
    flow_rec flows [$];
    int accepted;
    engine_manual = 1;
    for (int i = 0; i < 4; i++) begin
      flows.push_back(make_flow(-1));
    end
    for (int i = 0; i < 80; i++) begin
      send(flows[i % 4], int'(rng.below(PIPES)), 0);
    end
    wait_cycles(250);
    accepted = model.get("lookups");
    model.count["park_slots_filled"] = accepted;
    $display("[%0t] park buffer took %0d lookups", $realtime, accepted);
    if (accepted != PARK_SLOTS) begin
      model.error($sformatf("%0d lookups parked with installs held, expected all %0d park slots", accepted, PARK_SLOTS));
    end
    if (lkup_req_ready !== 1'b0) begin
      model.error("lkup_req_ready high with the park buffer full");
    end

    // Drain under a stream of new flows and hits
    note("draining under traffic");
    release_installs(cycle + 2);
    engine_delay_min = 4;
    engine_delay_max = 20;
    traffic(1500, 1, 6, 0);
    wait_idle(3000);

    // Fill again with a slow response side
    note("second fill with a slow response side");
    engine_manual = 1;
    top_drain_percent = 30;
    for (int i = 0; i < 4; i++) begin
      flows[i] = make_flow(-1);
    end
    for (int i = 0; i < 70; i++) begin
      send(flows[i % 4], int'(rng.below(PIPES)), 0);
    end
    wait_cycles(200);
    release_installs(cycle + 2);
    wait_idle(3000);
    top_drain_percent = 100;

    // Free one slot of a full park buffer by installing a flow with one parked packet, while
    // the last two lookups arrive at different times around the drain. Both must park.
    note("one park slot freed in a full park buffer");
    for (int trial = 0; trial < 8; trial++) begin
      flow_rec single;
      int lookups_before;
      longint install_edge;
      engine_manual = 1;
      single = make_flow(-1);
      send(single, trial % PIPES, 0);
      wait_status(single, FLOW_PENDING, 300);
      for (int i = 0; i < 4; i++) begin
        flows[i] = make_flow(-1);
      end
      lookups_before = model.get("lookups");
      for (int i = 0; i < PARK_SLOTS - 2; i++) begin
        send(flows[i % 4], int'(rng.below(PIPES)), 0);
      end
      wait_cycles(150);
      install_edge = cycle + 4;
      void'(schedule_install(single, install_edge));
      send(flows[trial % 4], trial % PIPES, install_edge + trial - 2);
      send(flows[(trial + 1) % 4], (trial + 1) % PIPES, 0);
      wait_cycles(60);
      accepted = model.get("lookups") - lookups_before;
      if (accepted != PARK_SLOTS) begin
        model.error($sformatf("%0d lookups parked after one slot was freed, expected %0d", accepted, PARK_SLOTS));
      end
      if (single.outstanding != 0) begin
        model.error($sformatf("the parked packet of flow %0d was not sent after its install", single.id));
      end
      release_installs(cycle + 2);
      wait_idle(3000);
    end
    model.require("drained", 128);
  endtask

  task automatic test_backpressure();
    flow_rec warm [$];
    longint release_cycle;
    int held_outstanding;
    engine_delay_min = 4;
    engine_delay_max = 24;
    for (int i = 0; i < 64; i++) begin
      flow_rec flow;
      flow = make_flow(-1);
      warm.push_back(flow);
      send(flow, i % PIPES, 0);
    end
    wait_idle(3000);
    wait_cycles(20);

    // Hold every ready low while traffic is offered
    note("holding every response ready low");
    for (int p = 0; p < PIPES; p++) begin
      top_hold[p] = 1;
    end
    traffic(500, 1, 4, 0, cycle + 700);
    wait_cycles(10);
    held_outstanding = model.outstanding();
    model.count["outstanding_while_held"] = held_outstanding;
    $display("[%0t] %0d lookups outstanding with every response ready low", $realtime, held_outstanding);
    if (held_outstanding == 0) begin
      model.error("no lookup waited behind the held responses");
    end

    // Release with hits at full rate, and older lookups must not starve
    note("releasing response ready");
    release_cycle = cycle;
    for (int p = 0; p < PIPES; p++) begin
      top_hold[p] = 0;
    end
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          while (lookup_queue.size() >= 4) begin
            @(posedge clk_core);
          end
          send(warm[rng.below(warm.size())], int'(rng.below(PIPES)), 0);
        end
      end
      begin
        wait_cycles(400);
        foreach (model.requests[id]) begin
          if (model.requests[id].accept_cycle < release_cycle) begin
            model.error($sformatf("lookup %0d from before the release still waits 400 cycles after it", id));
            break;
          end
        end
      end
    join
    wait_idle(3000);

    // Let a drain meet a response queue that hits have filled while every ready is low
    note("drains meeting a stalled response queue");
    for (int offset = 0; offset < 16; offset++) begin
      flow_rec flow;
      engine_manual = 1;
      flow = make_flow(-1);
      send(flow, 0, 0);
      send(flow, 1, 0);
      wait_status(flow, FLOW_PENDING, 200);
      for (int p = 0; p < PIPES; p++) begin
        top_hold[p] = 1;
      end
      void'(schedule_install(flow, cycle + offset));
      for (int i = 0; i < 20; i++) begin
        send(warm[rng.below(warm.size())], int'(rng.below(PIPES)), 0);
      end
      wait_cycles(30 + offset % 4);
      for (int p = 0; p < PIPES; p++) begin
        top_hold[p] = (p == offset % PIPES);
      end
      wait_cycles(4);
      for (int p = 0; p < PIPES; p++) begin
        top_hold[p] = 0;
      end
      engine_manual = 0;
      wait_idle(1000);
    end

    // Hold one pipe, which blocks the head of the response queue
    note("holding pipe 1");
    top_hold[1] = 1;
    traffic(600, 1, 10, 0, cycle + 500);
    top_hold[1] = 0;
    wait_idle(3000);
    model.require("response_wait_cycles", 400);
    model.require("admission_stall_cycles", 300);
    model.require("drained", 50);
  endtask

  task automatic test_install_window();
    // Send one flow per offset of its next packet from the install handshake
    note("sweeping the next packet across the install");
    for (int offset = -4; offset <= 12; offset++) begin
      for (int parked = 1; parked <= 2; parked++) begin
        flow_rec flow;
        longint install_edge;
        engine_manual = 1;
        flow = make_flow(-1);
        for (int i = 0; i < parked; i++) begin
          send(flow, i, 0);
        end
        wait_status(flow, FLOW_PENDING, 200);
        install_edge = cycle + 8;
        void'(schedule_install(flow, install_edge));
        send(flow, 2, install_edge + offset);
        send(flow, 3, install_edge + offset + 1);
        wait_idle(300);
        if (flow.install_cycle != install_edge) begin
          model.bump("installs_off_schedule");
        end
      end
    end

    // Send a packet in every cycle across the install
    note("a packet in every cycle across the install");
    for (int trial = 0; trial < 6; trial++) begin
      flow_rec flow;
      longint install_edge;
      engine_manual = 1;
      flow = make_flow(-1);
      send(flow, 0, 0);
      wait_status(flow, FLOW_PENDING, 200);
      install_edge = cycle + 10 + trial;
      void'(schedule_install(flow, install_edge));
      for (int i = 0; i < 24; i++) begin
        send(flow, i % PIPES, install_edge - 6 + i);
      end
      wait_idle(300);
    end

    // Hold other flows waiting so that the flow under test takes each tracker entry in turn.
    // The engine takes every newflow here, so that the flow under test is not held back by credits.
    note("the install window at every tracker entry");
    engine_credits = TRACKER_ENTRIES;
    for (int fill = 0; fill < TRACKER_ENTRIES - 2; fill += (fill < TRACKER_ENTRIES - 4) ? 2 : 1) begin
      flow_rec fillers [$];
      engine_manual = 1;
      for (int i = 0; i < fill; i++) begin
        fillers.push_back(make_flow(-1));
        send(fillers[i], i % PIPES, 0);
      end
      foreach (fillers[i]) begin
        wait_status(fillers[i], FLOW_PENDING, 300);
      end

      // Join a second waiting flow in the cycles before the join under test, so that the
      // join takes another park slot than the one that the last drain freed
      for (int trial = 0; trial < 24; trial++) begin
        flow_rec flow;
        flow_rec other;
        longint install_edge;
        int parked;
        int offset;
        int lead;
        parked = 1 + trial % 3;
        offset = 1 + (trial / 3) % 4;
        lead = 1 + trial / 12;
        flow = make_flow(-1);
        other = make_flow(-1);
        for (int i = 0; i < parked; i++) begin
          send(flow, (trial + i) % PIPES, 0);
        end
        send(other, trial % PIPES, 0);
        wait_status(flow, FLOW_PENDING, 300);
        wait_status(other, FLOW_PENDING, 300);
        model.bump($sformatf("window_trials_at_tag_%0d", flow.tag));
        install_edge = cycle + 4;
        void'(schedule_install(flow, install_edge));
        send(other, (trial + 3) % PIPES, install_edge + offset + parked - 1 - lead);
        send(flow, (trial + 1) % PIPES, install_edge + offset + parked - 1);
        send(flow, (trial + 2) % PIPES, install_edge + offset + parked + 1);
        wait_answered(flow, 300);
        void'(schedule_install(other, cycle + 2));
        wait_answered(other, 300);
        wait_cycles(10);

        // Look both flows up once more, and each must hit in the shard's latency
        expect_hit_latency(flow, trial % PIPES);
        expect_hit_latency(other, (trial + 1) % PIPES);
      end
      release_installs(cycle + 2);
      wait_idle(1000);
    end
    engine_credits = INSERT_CREDITS;
    for (int tag = 0; tag < TRACKER_ENTRIES; tag++) begin
      model.require($sformatf("window_trials_at_tag_%0d", tag), 1);
    end

    // Look every flow up again, and each must hit
    note("looking every flow up again");
    engine_manual = 0;
    wait_cycles(20);
    for (int i = 0; i < pool.size(); i++) begin
      send(model.flows[pool[i]], i % PIPES, 0);
    end
    wait_idle(1000);
    model.require("lookups_in_retire_window", 12);
    model.require("joins_while_draining", 5);
    model.require("hits", 40);
  endtask

  task automatic wait_answered(flow_rec flow, int limit);
    for (int waited = 0; flow.outstanding != 0 || lookup_queue.size() != 0; waited++) begin
      if (waited == limit) begin
        model.error($sformatf("flow %0d at tag %0d still waits %0d cycles after its last lookup", flow.id, flow.tag,
                              limit));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Look up an installed flow alone, long after its install, and it must hit in exactly 6 edges
  task automatic expect_hit_latency(flow_rec flow, int pipe);
    send(flow, pipe, 0);
    wait_answered(flow, 100);
    if (model.last_latency != 6) begin
      model.error($sformatf("flow %0d at tag %0d answered in %0d edges long after its install, expected a hit in 6",
                            flow.id, flow.tag, model.last_latency));
    end
    model.bump("isolated_hit_checks");
  endtask

  // Look up a flow that its set does not hold, alone, and it must give exactly one newflow
  task automatic expect_miss(flow_rec flow, int pipe);
    int newflows_before;
    newflows_before = model.get("newflows");
    send(flow, pipe, 0);
    wait_idle(500);
    wait_cycles(8);
    if (model.get("newflows") != newflows_before + 1) begin
      model.error($sformatf("flow %0d of set %0d gave %0d newflows, expected one for a flow not in the set",
                            flow.id, flow.set, model.get("newflows") - newflows_before));
    end
  endtask

  // Look up every flow that the set holds, back to back, and none may miss
  task automatic expect_set_hits(flow_rec flow);
    int members [$];
    int newflows_before;
    members = model.set_members[model.set_index(flow)];
    newflows_before = model.get("newflows");
    foreach (members[i]) begin
      send(model.flows[members[i]], i % PIPES, 0);
    end
    wait_idle(500);
    wait_cycles(8);
    if (model.get("newflows") != newflows_before) begin
      model.error($sformatf("%0d of the %0d flows held in set %0d missed", model.get("newflows") - newflows_before,
                            members.size(), flow.set));
    end
    model.bump("set_content_checks");
  endtask

  task automatic test_same_set();
    flow_rec group [$];
    int set;
    engine_delay_min = 1;
    engine_delay_max = 1;

    // Install new flows into one set one at a time, and after each one the eight newest
    // must hit and the flow that it evicted must miss
    note("installs into one set one at a time");
    set = int'(rng.below(256));
    for (int step = 0; step < 24; step++) begin
      flow_rec flow;
      int members [$];
      int oldest;
      flow = make_flow(set);
      if (model.set_members.exists(model.set_index(flow))) begin
        members = model.set_members[model.set_index(flow)];
      end
      oldest = (members.size() == WAYS) ? members[0] : -1;
      expect_miss(flow, step % PIPES);
      expect_set_hits(flow);
      if (oldest >= 0) begin
        expect_miss(model.flows[oldest], (step + 1) % PIPES);
        expect_set_hits(flow);
      end
    end
    model.require("set_content_checks", 40);

    // Send eight new flows of one set back to back, installed back to back
    note("eight new flows in one set");
    set = int'(rng.below(256));
    engine_manual = 1;
    for (int i = 0; i < WAYS; i++) begin
      group.push_back(make_flow(set));
      send(group[i], i % PIPES, 0);
    end
    wait_cycles(60);
    release_installs(cycle + 2);
    wait_idle(500);
    wait_cycles(10);
    foreach (group[i]) begin
      send(group[i], i % PIPES, 0);
    end
    wait_idle(500);

    // Add four more, which evict the four oldest
    note("four more flows in the set");
    for (int i = 0; i < 4; i++) begin
      group.push_back(make_flow(set));
      send(group[WAYS + i], i % PIPES, 0);
    end
    wait_idle(500);
    wait_cycles(10);
    foreach (group[i]) begin
      send(group[i], i % PIPES, 0);
    end
    wait_idle(1000);

    // Install pairs in one set one cycle apart, mixed with other sets
    note("pairs of installs to one set");
    for (int trial = 0; trial < 12; trial++) begin
      flow_rec first;
      flow_rec second;
      flow_rec other;
      set = int'(rng.below(256));
      engine_manual = 1;
      first = make_flow(set);
      second = make_flow(set);
      other = make_flow(-1);
      send(first, 0, 0);
      send(second, 1, 0);
      send(other, 2, 0);
      send(first, 3, 0);
      wait_cycles(40);
      engine_any_order = (trial % 2 == 1);
      release_installs(cycle + 2);
      send(second, 0, cycle + 3 + trial % 4);
      send(first, 1, cycle + 4 + trial % 4);
      wait_idle(500);
      wait_cycles(8);
      send(first, 2, 0);
      send(second, 3, 0);
      wait_idle(500);
    end
    engine_any_order = 0;
    model.require("same_set_installs_back_to_back", 10);
    model.require("evictions", 4);
    model.require("install_wait_cycles", 5);
  endtask

  task automatic test_drain_join();
    longint drain_end;
    int accepted;

    // Sweep a join across the drain of one to four parked packets
    note("sweeping joins across the drain");
    for (int parked = 1; parked <= 4; parked++) begin
      for (int offset = 0; offset <= 14; offset++) begin
        flow_rec flow;
        longint install_edge;
        engine_manual = 1;
        flow = make_flow(-1);
        for (int i = 0; i < parked; i++) begin
          send(flow, i % PIPES, 0);
        end
        wait_status(flow, FLOW_PENDING, 200);
        install_edge = cycle + 6;
        void'(schedule_install(flow, install_edge));
        send(flow, (parked + 1) % PIPES, install_edge + offset);
        wait_idle(300);
      end
    end

    // Add a second join a cycle later
    note("sweeping two joins across the drain");
    for (int offset = 2; offset <= 12; offset++) begin
      flow_rec flow;
      longint install_edge;
      engine_manual = 1;
      flow = make_flow(-1);
      send(flow, 0, 0);
      send(flow, 1, 0);
      send(flow, 2, 0);
      wait_status(flow, FLOW_PENDING, 200);
      install_edge = cycle + 6;
      void'(schedule_install(flow, install_edge));
      send(flow, 3, install_edge + offset);
      send(flow, 0, install_edge + offset + 1);
      wait_idle(300);
    end
    engine_manual = 0;
    wait_cycles(30);

    // Fill the park buffer, and all 64 slots must be usable again
    note("filling the park buffer");
    begin
      flow_rec flows [$];
      int lookups_before;
      engine_manual = 1;
      for (int i = 0; i < 4; i++) begin
        flows.push_back(make_flow(-1));
      end
      lookups_before = model.get("lookups");
      for (int i = 0; i < 72; i++) begin
        send(flows[i % 4], int'(rng.below(PIPES)), 0);
      end
      wait_cycles(250);
      accepted = model.get("lookups") - lookups_before;
      model.count["park_slots_free_after_joins"] = accepted;
      $display("[%0t] %0d park slots usable after the join sweep", $realtime, accepted);
      if (accepted != PARK_SLOTS) begin
        model.error($sformatf("only %0d of %0d park slots usable once idle", accepted, PARK_SLOTS));
      end
      release_installs(cycle + 2);
      wait_idle(1000);
    end
    model.require("joins_while_draining", 20);
    model.require("lookups_in_retire_window", 20);
  endtask

  task automatic test_reset();
    engine_delay_min = 4;
    engine_delay_max = 30;
    traffic(1500, 1, 8, 0);
    wait_cycles(3);

    // Reset in mid-traffic, with lookups kept on offer
    note("core reset in mid-traffic");
    fork
      traffic(400, 1, 8, 0);
      begin
        wait_cycles(int'(rng.below(40)));
        apply_reset(6);
      end
    join
    wait_idle(4000);

    // Look up flows from before the reset, which must miss again
    note("flows from before the reset");
    for (int i = 0; i < 40 && i < pool.size(); i++) begin
      send(model.flows[pool[i]], i % PIPES, 0);
    end
    traffic(800, 1, 8, 0);

    // Reset again, and once more during that sweep
    note("core reset, then another during its sweep");
    apply_reset(4);
    wait_cycles(100);
    apply_reset(5);
    traffic(600, 1, 8, 0);
    wait_idle(4000);
    model.require("resets", 3);
    model.require("dropped_by_reset", 1);
    model.require("first_ready_cycle_lookups", 2);
    model.require("misses", 200);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 14; phase++) begin
      int kind;
      kind = int'(rng.below(6));
      note($sformatf("random phase %0d, kind %0d", phase, kind));
      engine_delay_min = rng.between(1, 10);
      engine_delay_max = engine_delay_min + rng.between(0, 60);
      engine_any_order = rng.chance(1, 2);
      top_drain_percent = rng.chance(1, 3) ? rng.between(20, 90) : 100;
      newflow_ready_percent = rng.chance(1, 3) ? rng.between(30, 90) : 100;
      case (kind)
        0: traffic(600, 1, 8, 0);
        1: traffic(400, 1, 3, 30);
        2: begin
          for (int p = 0; p < PIPES; p++) begin
            top_hold[p] = rng.chance(1, 3);
          end
          traffic(300, 1, 6, 0, cycle + rng.between(50, 300));
          for (int p = 0; p < PIPES; p++) begin
            top_hold[p] = 0;
          end
        end
        3: begin
          int set;
          set = int'(rng.below(256));
          for (int i = 0; i < 6; i++) begin
            send(make_flow(set), i % PIPES, 0);
          end
          traffic(200, 1, 10, 0);
        end
        4: begin
          engine_manual = 1;
          traffic(150, 1, 4, 0, cycle + rng.between(20, 200));
          release_installs(cycle + 2);
        end
        default: begin
          fork
            traffic(300, 1, 8, 10);
            if (rng.chance(1, 2)) begin
              wait_cycles(rng.between(10, 200));
              apply_reset(rng.between(4, 8));
            end
          join
        end
      endcase
    end
    top_drain_percent = 100;
    newflow_ready_percent = 100;
    wait_idle(6000);
    model.require("misses", 200);
    model.require("joins", 50);
    model.require("hits", 500);
  endtask

  task automatic test_newflow_flood();
    longint flood_end;
    string tags;
    int starved;
    engine_delay_min = FLOOD_INSTALL_DELAY;
    engine_delay_max = FLOOD_INSTALL_DELAY;
    engine_credits = FLOOD_CREDITS;
    engine_any_order = 0;

    // Offer a new flow at every edge while installs come back slowly
    note($sformatf("new flows at every edge for %0d edges, installs %0d edges after each newflow, %0d credits",
                   FLOOD_EDGES, FLOOD_INSTALL_DELAY, FLOOD_CREDITS));
    flood_checks = 1;
    flood_running = 1;
    longest_wait = 0;
    flood_end = cycle + FLOOD_EDGES;
    while (cycle < flood_end) begin
      while (lookup_queue.size() < 2) begin
        send(make_flow(-1), int'(rng.below(PIPES)), 0);
      end
      @(posedge clk_core);
      if (cycle > flood_end - FLOOD_EDGES && cycle < flood_end && (flood_end - cycle) % 500 == 0) begin
        note($sformatf("%0d lookups taken, %0d newflows, %0d entries waiting for a newflow", model.get("lookups"),
                       model.get("newflows"), allocation_edge.size()));
      end
    end
    flood_running = 0;

    // List the tags offered during the flood
    starved = 0;
    tags = "";
    for (int tag = 0; tag < TRACKER_ENTRIES; tag++) begin
      if (flood_offers_by_tag.exists(tag)) begin
        tags = {tags, $sformatf(" %0d", tag)};
      end else begin
        starved++;
      end
    end
    note($sformatf("flood over, tags offered:%s, %0d of %0d never offered", tags, starved, TRACKER_ENTRIES));

    // Drain, then report the longest waits
    wait_idle(6000);
    flood_checks = 0;
    $display("[%0t] longest wait %0d edges, limit %0d; most newflows ahead of a waiting entry %0d, limit %0d",
             $realtime, longest_wait, FLOOD_WAIT_LIMIT, most_newflows_ahead, TRACKER_ENTRIES - 1);
    $display("[%0t] %0d lookups over the wait limit, %0d entries passed over more than %0d times",
             $realtime, model.get("waits_over_limit"), model.get("newflow_order_breaches"), TRACKER_ENTRIES - 1);
    if (model.get("waits_over_limit") > 3 || model.get("newflow_order_breaches") > 3) begin
      model.error($sformatf("%0d waits over %0d edges and %0d entries passed over, the first three of each shown",
                            model.get("waits_over_limit"), FLOOD_WAIT_LIMIT, model.get("newflow_order_breaches")));
    end
    model.count["flood_longest_wait"] = int'(longest_wait);
    model.count["flood_most_newflows_ahead"] = most_newflows_ahead;
    model.count["flood_most_waiting_for_newflow"] = most_waiting_for_newflow;
    model.require("newflow_order_checks", 100);
    model.require("flood_most_waiting_for_newflow", 8);
    model.require("admission_stall_cycles", FLOOD_EDGES / 2);
    model.require("misses", 100);
    model.require("installs", 100);
    engine_credits = INSERT_CREDITS;
  endtask

  initial begin
    rst_core_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    request_flop = 1'b0;
    install_flop = 1'b0;
    newflow_ready_flop = 1'b0;
    response_ready_flop = '0;
    top_sync_first = 1'b0;
    top_sync_n = 1'b0;
    lkup_req_set = '0;
    lkup_req_sig = '0;
    lkup_req_pipe = '0;
    lkup_req_desc = '0;
    install_tag = '0;
    install_backend = '0;
    request_presented = 0;
    install_presented = 0;
    request_serial = 0;
    engine_outstanding = 0;
    engine_delay_min = 8;
    engine_delay_max = 24;
    engine_any_order = 0;
    engine_manual = 0;
    newflow_hold = 0;
    newflow_ready_percent = 100;
    engine_credits = INSERT_CREDITS;
    top_drain_percent = 100;
    hits_only_phase = 0;
    reset_window = 0;
    judged = 0;
    last_reset_high = 1;
    last_rsp_valid = 0;
    last_newflow_valid = 0;
    install_ready_low_run = 0;
    flood_checks = 0;
    flood_running = 0;
    most_newflows_ahead = 0;
    most_waiting_for_newflow = 0;
    longest_wait = 0;
    last_install_set = -1;
    last_install_cycle = -100;
    for (int p = 0; p < PIPES; p++) begin
      top_count[p] = 0;
      top_hold[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    model = new("shard", 0);
    model.tracker_entries = TRACKER_ENTRIES;
    for (int s = 0; s < TABLE_SLOTS; s++) begin
      slot_pool[s] = s;
    end
    for (int s = TABLE_SLOTS - 1; s > 0; s--) begin
      int other;
      int swap;
      other = int'(rng.below(s + 1));
      swap = slot_pool[s];
      slot_pool[s] = slot_pool[other];
      slot_pool[other] = swap;
    end
    $display("shard_tb: test %s, seed %0d, clock %.3f ns, %0d tracker entries", test_name, seed, period_ns,
             TRACKER_ENTRIES);

    // Apply the power-up reset
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1'b1;
    while (reset_window) begin
      @(posedge clk_core);
    end
    wait_cycles(4);
    $display("[%0t] out of reset at edge %0d", $realtime, cycle);

    case (test_name)
      "latency":        test_latency();
      "heavy":          test_heavy();
      "cold":           test_cold();
      "tracker_full":   test_tracker_full();
      "park_full":      test_park_full();
      "backpressure":   test_backpressure();
      "install_window": test_install_window();
      "same_set":       test_same_set();
      "drain_join":     test_drain_join();
      "reset":          test_reset();
      "random":         test_random();
      "newflow_flood":  test_newflow_flood();
      default:          model.error($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(6000);
    model.check_idle();
    model.print_counters();
    $display("shard_tb: %s done at edge %0d", test_name, cycle);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.error_count);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #60us;
    $display("BENCH FAIL: watchdog expired in test %s at edge %0d", test_name, cycle);
    $finish;
  end

endmodule
