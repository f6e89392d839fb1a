// Borax-FC reference model

`ifndef BORAX_MODEL_PKG_SV
`define BORAX_MODEL_PKG_SV

package borax_model_pkg;

  import borax_pkg::*;

  localparam int TABLE_SLOTS = 2048;

  // A tracker entry can be freed once its last packet is in the response FIFO
  localparam int RESPONSE_FIFO_DEPTH = 8;

  // Bits of a descriptor that carry the request number
  localparam int REQUEST_ID_BITS = 24;

  // Insert-queue entries, 16 credits for each of the four shards
  localparam int INSERT_QUEUE_WORDS = 64;

  // Highest insert-queue level that the engine can reach. A rise needs the three fetch entries and the
  // entry being written to hold credits as well, and a rise to 61 would need the bus to take the table in
  // two cycles in a row, which it never does.
  localparam int INSERT_LEVEL_LIMIT = 60;

  typedef bit [KEY_BITS-1:0]     key_t;
  typedef bit [HASH_BITS-1:0]    hash_t;
  typedef bit [BACKEND_BITS-1:0] backend_t;

  // Flow states as seen at the ports
  typedef enum int {
    FLOW_IDLE,
    FLOW_ASKED,
    FLOW_PENDING,
    FLOW_INSTALLED,
    FLOW_EVICTED
  } flow_status_e;

  // Pseudo-random source
  // The bench draws from its own generator, so a seed gives the same numbers in every simulator.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function int between(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned numerator, int unsigned denominator);
      return below(denominator) < numerator;
    endfunction
  endclass

  // Flow hash and its inverse
  // Hash bit i is the parity of the key under mask i. The hash is linear, so a key
  // with any wanted hash is a random key plus the preimages of two hashes.
  class flow_hasher;
    key_t mask [HASH_BITS];
    int   pivot [HASH_BITS];
    hash_t combination [HASH_BITS];
    bit   solved;

    function void set_mask(int index, key_t value);
      mask[index] = value;
      solved = 0;
    endfunction

    function hash_t hash(key_t key);
      hash_t result;
      for (int i = 0; i < HASH_BITS; i++) begin
        result[i] = ^(key & mask[i]);
      end
      return result;
    endfunction

    // Reduce the masks to row echelon form, remembering each row's combination
    function bit build_inverse();
      key_t  rows [HASH_BITS];
      hash_t mixes [HASH_BITS];
      int    row_count;
      row_count = 0;
      for (int i = 0; i < HASH_BITS; i++) begin
        rows[i]  = mask[i];
        mixes[i] = '0;
        mixes[i][i] = 1'b1;
      end
      for (int column = KEY_BITS - 1; column >= 0 && row_count < HASH_BITS; column--) begin
        int found;
        found = -1;
        for (int r = row_count; r < HASH_BITS; r++) begin
          if (rows[r][column] && found < 0) begin
            found = r;
          end
        end
        if (found >= 0) begin
          key_t  swap_row;
          hash_t swap_mix;
          swap_row = rows[found];
          swap_mix = mixes[found];
          rows[found]  = rows[row_count];
          mixes[found] = mixes[row_count];
          rows[row_count]  = swap_row;
          mixes[row_count] = swap_mix;
          for (int r = 0; r < HASH_BITS; r++) begin
            if (r != row_count && rows[r][column]) begin
              rows[r]  = rows[r] ^ rows[row_count];
              mixes[r] = mixes[r] ^ mixes[row_count];
            end
          end
          pivot[row_count] = column;
          row_count++;
        end
      end
      for (int r = 0; r < HASH_BITS; r++) begin
        combination[r] = mixes[r];
      end
      solved = (row_count == HASH_BITS);
      return solved;
    endfunction

    function key_t preimage(hash_t value);
      key_t key;
      key = '0;
      for (int r = 0; r < HASH_BITS; r++) begin
        if (^(combination[r] & value)) begin
          key[pivot[r]] = 1'b1;
        end
      end
      return key;
    endfunction

    function key_t key_for(hash_t value, key_t noise);
      return noise ^ preimage(hash(noise)) ^ preimage(value);
    endfunction
  endclass

  // One flow
  class flow_rec;
    int           id;
    key_t         key;
    hash_t        hash;
    int           shard;
    int           set;
    bit [SIG_BITS-1:0] sig;
    int           slot;
    flow_status_e status;
    int           tag;
    int           epoch;
    int           installed_epoch;

    // backend once known
    bit           fixed;
    backend_t     backend;

    // lookups accepted and not yet answered, and those of them parked
    int           outstanding;
    int           parked_left;
    real          window_start;
    longint       install_cycle;

    function new(int flow_id);
      id = flow_id;
      status = FLOW_IDLE;
      tag = -1;
      epoch = -1;
      installed_epoch = -1;
      install_cycle = -1000;
    endfunction
  endclass

  // One accepted lookup
  class request_rec;
    int           id;
    int           flow;
    int           pipe;
    bit [DESC_BITS-1:0] desc;
    int           packet_number;
    longint       accept_cycle;
    bit           parked;
    bit           hit_expected;
    bit           may_insert;
  endclass

  // One table write seen on the bus
  class table_write;
    real      start_time;
    real      end_time;
    backend_t value;
    backend_t previous;
    bit       previous_known;
    bit       done;
  endclass

  // Selection table as written over the bus
  class table_model;
    backend_t   value [TABLE_SLOTS];
    bit         known [TABLE_SLOTS];
    table_write history [int][$];

    function new();
      for (int s = 0; s < TABLE_SLOTS; s++) begin
        value[s] = '0;
        known[s] = 0;
      end
    endfunction

    // Record a write of some bytes of one slot; the result is the merged slot
    function table_write start_write(int slot, bit [1:0] byte_enable, backend_t data, real now);
      table_write entry;
      entry = new();
      entry.previous = value[slot];
      entry.previous_known = known[slot];
      if (byte_enable[0]) value[slot][7:0] = data[7:0];
      if (byte_enable[1]) value[slot][15:8] = data[15:8];
      entry.start_time = now;
      entry.end_time = 0.0;
      entry.value = value[slot];
      entry.done = 0;
      history[slot].push_back(entry);
      return entry;
    endfunction

    function void finish_write(int slot, table_write entry, bit accepted, real now);
      if (accepted) begin
        entry.end_time = now;
        entry.done = 1;
        known[slot] = 1;
        return;
      end
      // undo a refused write
      for (int i = history[slot].size() - 1; i >= 0; i--) begin
        if (history[slot][i] == entry) begin
          history[slot].delete(i);
          break;
        end
      end
      value[slot] = entry.previous;
      known[slot] = entry.previous_known;
    endfunction

    // Values that a read of the slot between two times can return
    function bit may_read(int slot, backend_t candidate, real from_time, real to_time);
      int settled;
      settled = -1;
      if (!history.exists(slot)) begin
        return 0;
      end
      for (int i = 0; i < history[slot].size(); i++) begin
        if (history[slot][i].done && history[slot][i].end_time < from_time) begin
          settled = i;
        end
      end
      if (settled >= 0 && history[slot][settled].value == candidate) begin
        return 1;
      end
      for (int i = settled + 1; i < history[slot].size(); i++) begin
        if (history[slot][i].start_time <= to_time) begin
          if (history[slot][i].value == candidate) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction
  endclass

  // Scoreboard and cache model
  // In shard mode the bench reports newflows and installs and the model tracks
  // every set exactly. In cluster mode only the edges are seen, so a flow's
  // backend is taken from the table over the time its install can have read it.
  class scoreboard;
    bit           cluster_mode;
    table_model   table_state;
    flow_rec      flows [$];
    request_rec   requests [int];
    int           next_sequence [longint];
    int           expected_sequence [longint];
    int           set_members [int][$];
    int           set_installs [int];
    int           pending_by_tag [int];
    int           parked_by_shard [int];
    int           request_count;
    int           epoch;
    int           error_count;
    int           error_limit;
    int           tracker_entries;
    string        name;

    // Insert-queue peak since the core reset, as bounds. The queue holds at most one entry for each
    // lookup that can have started an install and is not yet answered, so their count bounds the level.
    int           insert_waiting;
    int           insert_peak_low;
    int           insert_peak_high;
    int           set_flows [int];

    // Highest upper bound since a register access began. A core reset clears the bounds but not this,
    // because an access that the core side acknowledged as the reset came ends OKAY with the old peak.
    int           insert_peak_window_high;

    // Clear of the peak in its crossing, with the highest upper bound since its data phase began
    bit           peak_clear_open;
    int           peak_clear_high;
    real          peak_cleared_at;

    // counters
    int           count [string];
    longint       max_latency;
    longint       max_hit_latency;
    longint       last_latency;

    function new(string bench_name, bit cluster);
      name = bench_name;
      cluster_mode = cluster;
      table_state = new();
      request_count = 0;
      epoch = 0;
      error_count = 0;
      error_limit = 20;
      tracker_entries = 24;
      max_latency = 0;
      max_hit_latency = 0;
      insert_waiting = 0;
      insert_peak_low = 0;
      insert_peak_high = 0;
      insert_peak_window_high = 0;
      peak_clear_open = 0;
      peak_clear_high = 0;
      peak_cleared_at = -1.0;
    endfunction

    function void error(string message);
      error_count++;
      $display("BENCH ERROR [%0t] %s", $realtime, message);
    endfunction

    function void bump(string counter, int amount = 1);
      if (!count.exists(counter)) begin
        count[counter] = 0;
      end
      count[counter] += amount;
    endfunction

    function int get(string counter);
      return count.exists(counter) ? count[counter] : 0;
    endfunction

    function flow_rec add_flow();
      flow_rec flow;
      flow = new(flows.size());
      flows.push_back(flow);
      return flow;
    endfunction

    function int set_index(flow_rec flow);
      return flow.shard * 256 + flow.set;
    endfunction

    // A shard keeps each flow in order across pipes, the cluster within each pipe
    function longint order_index(flow_rec flow, int pipe);
      return cluster_mode ? longint'(flow.id) * PIPES + pipe : longint'(flow.id) * PIPES;
    endfunction

    function int outstanding();
      return requests.size();
    endfunction

    // Backend that the shard bench's insert engine returns for a flow
    function backend_t chosen_backend(flow_rec flow);
      bit [31:0] mix;
      mix = flow.id * 32'h9e37_79b1 + epoch * 32'h85eb_ca6b + 32'h1b87_3593;
      mix = mix ^ (mix >> 15);
      return mix[15:0];
    endfunction

    // Lookup accepted at the input port
    function request_rec accept(flow_rec flow, int pipe, bit [DESC_BITS-1:0] desc, longint cycle, real now);
      request_rec request;
      longint order_key;
      request = new();
      request.id = int'(desc[REQUEST_ID_BITS-1:0]);
      request.flow = flow.id;
      request.pipe = pipe;
      request.desc = desc;
      request.accept_cycle = cycle;
      order_key = order_index(flow, pipe);
      if (!next_sequence.exists(order_key)) begin
        next_sequence[order_key] = 0;
        expected_sequence[order_key] = 0;
      end
      request.packet_number = next_sequence[order_key];
      next_sequence[order_key]++;
      if (requests.exists(request.id)) begin
        error($sformatf("%s: request number %0d reused while outstanding", name, request.id));
      end
      requests[request.id] = request;
      request_count++;
      bump("lookups");

      if (flow.epoch != epoch) begin
        flow.epoch = epoch;
        flow.status = FLOW_IDLE;
        flow.fixed = 0;
        flow.outstanding = 0;
        flow.parked_left = 0;
        flow.tag = -1;
      end

      // Count the lookups that can start an install, including those of a set that may have evicted its flow
      request.may_insert = (flow.status == FLOW_IDLE) || (flow.status == FLOW_EVICTED)
                           || (set_flows.exists(set_index(flow)) && set_flows[set_index(flow)] > WAYS);
      if (flow.status == FLOW_IDLE) begin
        set_flows[set_index(flow)] = set_flows.exists(set_index(flow)) ? set_flows[set_index(flow)] + 1 : 1;
      end
      if (request.may_insert) begin
        insert_waiting++;
        if (insert_waiting > insert_peak_high && insert_peak_high < INSERT_LEVEL_LIMIT) begin
          insert_peak_high = insert_waiting;
        end
        if (insert_peak_high > insert_peak_window_high) begin
          insert_peak_window_high = insert_peak_high;
        end
        if (peak_clear_open && insert_waiting > peak_clear_high && peak_clear_high < INSERT_LEVEL_LIMIT) begin
          peak_clear_high = insert_waiting;
        end
      end

      // classify against the flow's state
      case (flow.status)
        FLOW_IDLE: begin
          bump("misses");
          flow.status = FLOW_ASKED;
          flow.window_start = now;
          request.parked = 1;
        end
        FLOW_ASKED, FLOW_PENDING: begin
          bump("joins");
          request.parked = 1;
        end
        FLOW_INSTALLED: begin
          if (flow.parked_left > 0) begin
            bump("joins_while_draining");
          end else if (!cluster_mode && cycle - flow.install_cycle <= 12) begin
            bump("lookups_in_retire_window");
          end else begin
            bump("hits");
            request.hit_expected = 1;
          end
        end
        FLOW_EVICTED: begin
          bump("lookups_after_eviction");
        end
        default: ;
      endcase
      if (request.parked) begin
        flow.parked_left++;
        count_parked(flow.shard, 1);
      end
      flow.outstanding++;
      return request;
    endfunction

    // Count the parked lookups of each shard that are still unanswered. This includes those on their way
    // to the park buffer and back from it, so it bounds the buffer's use from above.
    function void count_parked(int shard, int change);
      if (!parked_by_shard.exists(shard)) begin
        parked_by_shard[shard] = 0;
      end
      parked_by_shard[shard] += change;
      if (parked_by_shard[shard] > get("max_parked_in_one_shard")) begin
        count["max_parked_in_one_shard"] = parked_by_shard[shard];
      end
    endfunction

    // Response seen at the output port
    function void respond(int pipe, bit [DESC_BITS-1:0] desc, backend_t backend, longint cycle, real now);
      request_rec request;
      flow_rec    flow;
      longint     order_key;
      int         id;
      longint     latency;
      id = int'(desc[REQUEST_ID_BITS-1:0]);
      bump("responses");
      if (!requests.exists(id)) begin
        error($sformatf("%s: response on pipe %0d with descriptor %h was not requested or came twice", name, pipe, desc));
        return;
      end
      request = requests[id];
      if (request.desc != desc) begin
        error($sformatf("%s: response descriptor %h, expected %h", name, desc, request.desc));
        return;
      end
      requests.delete(id);
      if (request.may_insert) begin
        insert_waiting--;
      end
      flow = flows[request.flow];
      if (request.pipe != pipe) begin
        error($sformatf("%s: request %0d of flow %0d from pipe %0d answered on pipe %0d", name, id, flow.id, request.pipe, pipe));
      end
      order_key = order_index(flow, request.pipe);
      if (request.packet_number != expected_sequence[order_key]) begin
        error($sformatf("%s: flow %0d answered packet %0d from pipe %0d, expected packet %0d (order or loss)",
                        name, flow.id, request.packet_number, request.pipe, expected_sequence[order_key]));
      end
      expected_sequence[order_key] = request.packet_number + 1;
      flow.outstanding--;
      if (request.parked) begin
        bump("drained");
        flow.parked_left--;
        count_parked(flow.shard, -1);
      end
      latency = cycle - request.accept_cycle;
      last_latency = latency;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (request.hit_expected && latency > max_hit_latency) begin
        max_hit_latency = latency;
      end

      if (cluster_mode) begin
        check_cluster_backend(flow, backend, now);
      end else begin
        check_shard_backend(flow, backend);
      end
    endfunction

    function void check_shard_backend(flow_rec flow, backend_t backend);
      if (flow.installed_epoch != epoch) begin
        error($sformatf("%s: flow %0d (set %0d) answered before its install", name, flow.id, flow.set));
        return;
      end
      if (backend != chosen_backend(flow)) begin
        error($sformatf("%s: flow %0d (set %0d) answered with backend %h, installed %h",
                        name, flow.id, flow.set, backend, chosen_backend(flow)));
      end
    endfunction

    function void check_cluster_backend(flow_rec flow, backend_t backend, real now);
      if (flow.fixed) begin
        if (backend == flow.backend) begin
          return;
        end
        // a full set can evict the flow, and the new install may read a newer value
        if (set_installs.exists(set_index(flow)) && set_installs[set_index(flow)] > WAYS
            && table_state.may_read(flow.slot, backend, flow.window_start, now)) begin
          bump("reinstalls_seen");
          raise_peak_for_install(flow);
          flow.backend = backend;
          return;
        end
        error($sformatf("%s: flow %0d (shard %0d set %0d slot %0d) answered with backend %h, earlier %h",
                        name, flow.id, flow.shard, flow.set, flow.slot, backend, flow.backend));
        return;
      end
      if (!table_state.may_read(flow.slot, backend, flow.window_start, now)) begin
        error($sformatf("%s: flow %0d (shard %0d set %0d slot %0d) answered with backend %h, table holds %h",
                        name, flow.id, flow.shard, flow.set, flow.slot, backend, table_state.value[flow.slot]));
      end
      flow.fixed = 1;
      flow.backend = backend;
      flow.status = FLOW_INSTALLED;
      raise_peak_for_install(flow);
      if (!set_installs.exists(set_index(flow))) begin
        set_installs[set_index(flow)] = 0;
      end
      set_installs[set_index(flow)]++;
      bump("flows_installed");
    endfunction

    // Newflow taken from a shard (shard mode)
    function void newflow(flow_rec flow, int tag, longint cycle);
      bump("newflows");
      if (flow.epoch != epoch) begin
        error($sformatf("%s: newflow for flow %0d, which has no lookup since the reset", name, flow.id));
        return;
      end
      case (flow.status)
        FLOW_PENDING: begin
          error($sformatf("%s: second newflow for flow %0d (set %0d) while its install is pending", name, flow.id, flow.set));
        end
        FLOW_INSTALLED: begin
          error($sformatf("%s: newflow for flow %0d (set %0d), which is installed (installed twice or lost from its set)",
                          name, flow.id, flow.set));
        end
        default: begin
          if (flow.outstanding == 0) begin
            error($sformatf("%s: newflow for flow %0d (set %0d) with no lookup waiting", name, flow.id, flow.set));
          end
        end
      endcase
      if (flow.status == FLOW_EVICTED) begin
        bump("reinstalls");
      end
      if (tag < 0 || tag >= tracker_entries) begin
        error($sformatf("%s: newflow tag %0d out of range", name, tag));
      end
      if (pending_by_tag.exists(tag)) begin
        error($sformatf("%s: newflow tag %0d reused while flow %0d waits for its install", name, tag, pending_by_tag[tag]));
      end
      foreach (flows[i]) begin
        if (flows[i].epoch == epoch && flows[i].tag == tag && flows[i].status == FLOW_INSTALLED
            && flows[i].parked_left > RESPONSE_FIFO_DEPTH) begin
          error($sformatf("%s: newflow tag %0d reused while flow %0d still drains", name, tag, flows[i].id));
        end
      end
      pending_by_tag[tag] = flow.id;
      flow.tag = tag;
      flow.status = FLOW_PENDING;
    endfunction

    // Install given to a shard (shard mode); returns the evicted flow or -1
    function int install(flow_rec flow, longint cycle);
      int index;
      int victim;
      bump("installs");
      victim = -1;
      pending_by_tag.delete(flow.tag);
      flow.status = FLOW_INSTALLED;
      flow.installed_epoch = epoch;
      flow.install_cycle = cycle;
      index = set_index(flow);
      if (!set_members.exists(index)) begin
        set_members[index] = {};
      end
      if (set_members[index].size() >= WAYS) begin
        victim = set_members[index].pop_front();
        flows[victim].status = FLOW_EVICTED;
        bump("evictions");
      end
      set_members[index].push_back(flow.id);
      return victim;
    endfunction

    // Core reset: lookups in flight are dropped and every set is swept
    function void reset_epoch();
      bump("dropped_by_reset", requests.size());
      requests.delete();
      pending_by_tag.delete();
      parked_by_shard.delete();
      set_members.delete();
      set_installs.delete();
      set_flows.delete();
      insert_waiting = 0;
      insert_peak_low = 0;
      insert_peak_high = 0;
      foreach (flows[i]) begin
        flows[i].outstanding = 0;
        flows[i].parked_left = 0;
        flows[i].status = FLOW_IDLE;
        flows[i].fixed = 0;
        flows[i].tag = -1;
      end
      next_sequence.delete();
      expected_sequence.delete();
      epoch++;
    endfunction

    // An insert-queue level that the core domain has held raises the peak from then on
    function void raise_insert_peak(int level);
      if (level > insert_peak_low) begin
        insert_peak_low = level;
      end
    endfunction

    // An install shows that the queue held an entry after the lookup that asked for it, so it raises the
    // peak only for a lookup taken after the last clear had ended
    function void raise_peak_for_install(flow_rec flow);
      if (flow.window_start > peak_cleared_at) begin
        raise_insert_peak(1);
      end
    endfunction

    // Open a clear of the peak as its data phase begins
    function void start_peak_clear();
      peak_clear_open = 1;
      peak_clear_high = (insert_waiting < INSERT_LEVEL_LIMIT) ? insert_waiting : INSERT_LEVEL_LIMIT;
    endfunction

    // Close a clear. One that was done restarts the peak from a level no higher than the bound since its
    // data phase began. One that may have been done keeps only the upper bound.
    function void finish_peak_clear(bit done, bit maybe, real now);
      if (done) begin
        insert_peak_low = 0;
        insert_peak_high = peak_clear_high;
        peak_cleared_at = now;
      end else if (maybe) begin
        insert_peak_low = 0;
        peak_cleared_at = now;
      end
      peak_clear_open = 0;
    endfunction

    // Start the window of a register access at the present upper bound
    function void open_peak_window();
      insert_peak_window_high = insert_peak_high;
    endfunction

    // With both bounds equal the peak is known exactly
    function bit insert_peak_known();
      return insert_peak_low == insert_peak_high;
    endfunction

    function int installed_flows();
      int total;
      total = 0;
      foreach (flows[i]) begin
        if (flows[i].epoch == epoch && flows[i].fixed) begin
          total++;
        end
      end
      return total;
    endfunction

    function bit sets_overflowed();
      foreach (set_installs[i]) begin
        if (set_installs[i] > WAYS) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Report what was left waiting at the end of a run
    function void check_idle();
      int shown;
      shown = 0;
      if (requests.size() != 0) begin
        error($sformatf("%s: %0d lookups never answered", name, requests.size()));
        foreach (requests[id]) begin
          if (shown < 8) begin
            $display("  waiting: request %0d flow %0d pipe %0d packet %0d accepted at cycle %0d",
                     id, requests[id].flow, requests[id].pipe, requests[id].packet_number, requests[id].accept_cycle);
          end
          shown++;
        end
      end
      if (pending_by_tag.size() != 0) begin
        error($sformatf("%s: %0d newflows never installed", name, pending_by_tag.size()));
      end
    endfunction

    function void print_counters();
      foreach (count[key]) begin
        $display("COVER %s %0d", key, count[key]);
      end
      $display("COVER max_latency_cycles %0d", max_latency);
    endfunction

    // Fail a run whose counter stayed under its floor
    function void require(string counter, int floor);
      if (get(counter) < floor) begin
        error($sformatf("%s: run exercised too little, %s is %0d, needs %0d", name, counter, get(counter), floor));
      end
    endfunction
  endclass

endpackage

`endif
