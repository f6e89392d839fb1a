diff --git a/tb/cluster_tb.sv b/tb/cluster_tb.sv
index 8c8ed2b..2b8539e 100644
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -42,6 +42,7 @@ module cluster_tb;
   localparam int ADDR_INSTALL_COUNT = 16'h1100;
   localparam int ADDR_LOOKUP_COUNT  = 16'h1104;
   localparam int ADDR_INSERT_LEVEL  = 16'h1108;
+  localparam int ADDR_INSERT_PEAK   = 16'h110c;
 
   // decoded kinds of AHB transfer
   localparam int KIND_NONE     = 0;
@@ -238,6 +239,7 @@ module cluster_tb;
   int           data_waits;
   bit           data_error_seen;
   longint       data_lookups_before;
+  int           data_peak_before;
   table_write   data_writes [$];
   int           data_slots [$];
   bit [31:0]    data_old_word;
@@ -623,7 +625,8 @@ module cluster_tb;
     if (addr == ADDR_ID || addr == ADDR_STATUS) begin
       return (item.write || item.size != 2) ? KIND_REFUSED : KIND_FABRIC;
     end
-    if (addr == ADDR_INSTALL_COUNT || addr == ADDR_LOOKUP_COUNT || addr == ADDR_INSERT_LEVEL) begin
+    if (addr == ADDR_INSTALL_COUNT || addr == ADDR_LOOKUP_COUNT || addr == ADDR_INSERT_LEVEL
+        || addr == ADDR_INSERT_PEAK) begin
       return (item.write || item.size != 2) ? KIND_REFUSED : KIND_CORE_REG;
     end
     return KIND_REFUSED;
@@ -765,6 +768,7 @@ module cluster_tb;
     data_waits = 0;
     data_error_seen = 0;
     data_lookups_before = lookups_since_reset;
+    data_peak_before = model.insert_peak_low;
     data_writes.delete();
     data_slots.delete();
 
@@ -861,6 +865,9 @@ module cluster_tb;
           if (state == CORE_NOT_READY) begin
             expect_refused(error, "core not ready");
             model.bump("ahb_error_core_not_ready");
+            if (data_item.addr == ADDR_INSERT_PEAK) begin
+              model.bump("insert_peak_core_not_ready");
+            end
           end else if (error) begin
             if (state == CORE_READY) begin
               model.error($sformatf("%s of %h got ERROR with the core ready", data_item.write ? "write" : "read",
@@ -971,9 +978,21 @@ module cluster_tb;
                                     idle_install_count));
             end
           end
+          ADDR_INSERT_PEAK: begin
+            if (read_data > INSERT_QUEUE_WORDS || int'(read_data) < data_peak_before
+                || int'(read_data) > model.insert_peak_high) begin
+              model.error($sformatf("INSERT_PEAK read %0d, expected %0d to %0d", read_data, data_peak_before,
+                                    model.insert_peak_high));
+            end else begin
+              model.raise_insert_peak(int'(read_data));
+            end
+            model.bump("insert_peak_reads");
+          end
           default: begin
             if (read_data > 64) begin
               model.error($sformatf("INSERT_LEVEL read %0d, at most 64", read_data));
+            end else begin
+              model.raise_insert_peak(int'(read_data));
             end
             if (expect_idle_registers && read_data != 0) begin
               model.error($sformatf("INSERT_LEVEL read %0d with the cluster idle", read_data));
@@ -1131,10 +1150,45 @@ module cluster_tb;
     ahb_read(ADDR_INSTALL_COUNT, data, error);
     ahb_read(ADDR_INSERT_LEVEL, data, error);
     expect_idle_registers = 0;
+    check_idle_peak();
     $display("[%0t] idle registers read: %0d lookups, %0d installs expected", $realtime, lookups_since_reset,
              idle_install_count);
   endtask
 
+  // Read INSERT_PEAK twice with the cluster idle, and it must not change
+  task automatic check_idle_peak();
+    bit [31:0] first;
+    bit [31:0] second;
+    bit error;
+    int low;
+    int high;
+    low = model.insert_peak_low;
+    high = model.insert_peak_high;
+    ahb_read(ADDR_INSERT_PEAK, first, error);
+    if (error) begin
+      model.error("INSERT_PEAK read got ERROR with the cluster idle");
+    end
+    ahb_read(ADDR_INSERT_PEAK, second, error);
+    if (error || second !== first) begin
+      model.error($sformatf("INSERT_PEAK read %0d and then %0d (%s) with the cluster idle", first, second,
+                            error ? "ERROR" : "OKAY"));
+    end
+    if (model.insert_peak_known()) begin
+      model.bump("insert_peak_exact_reads");
+    end
+    $display("[%0t] INSERT_PEAK read %0d twice with the cluster idle, expected %0d to %0d", $realtime, first, low,
+             high);
+  endtask
+
+  // Wait until every pipe has handed over its queued lookups
+  task automatic wait_pipes_sent();
+    for (int p = 0; p < PIPES; p++) begin
+      while (pipe_queue[p].size() != 0 || presented[p]) begin
+        @(posedge clk_core);
+      end
+    end
+  endtask
+
   // Hold a reset low for some edges of its own clock
   task automatic core_reset(int low_edges);
     @(posedge clk_core);
@@ -1242,13 +1296,25 @@ module cluster_tb;
     // recent new flows while those wait.
     for (int round = 0; round < 3; round++) begin
       int set;
+      bit filled;
       set = int'(rng.below(256));
       note($sformatf("park buffers filled behind installs to set %0d of shard 0", set));
+      filled = 0;
       fork
-        park_fill_pipe(0, 0, 300, 1, 1, set);
-        park_fill_pipe(1, 1, 400, 4 + round, 12 + 4 * round, -1);
-        park_fill_pipe(2, 2, 400, 4 + round, 12 + 4 * round, -1);
-        park_fill_pipe(3, 3, 400, 4 + round, 12 + 4 * round, -1);
+        begin
+          fork
+            park_fill_pipe(0, 0, 300, 1, 1, set);
+            park_fill_pipe(1, 1, 400, 4 + round, 12 + 4 * round, -1);
+            park_fill_pipe(2, 2, 400, 4 + round, 12 + 4 * round, -1);
+            park_fill_pipe(3, 3, 400, 4 + round, 12 + 4 * round, -1);
+          join
+          filled = 1;
+        end
+
+        // Read the level and the peak while the queue is long
+        for (int i = 0; !filled; i++) begin
+          ahb_read(i % 2 ? ADDR_INSERT_PEAK : ADDR_INSERT_LEVEL, data, error);
+        end
       join
     end
     wait_idle(20000);
@@ -1284,7 +1350,7 @@ module cluster_tb;
       end
     end
     model.require("misses", 1500);
-    model.require("insert_level_max", 1);
+    model.require("insert_level_max", 8);
     model.require("install_count_checks", 44);
     check_idle_registers();
   endtask
@@ -1588,6 +1654,14 @@ module cluster_tb;
     ahb_read(ADDR_ID, data, error);
     ahb_read(ADDR_STATUS, data, error);
 
+    // Read INSERT_PEAK at its reset value, since no lookup has run yet
+    ahb_read(ADDR_INSERT_PEAK, data, error);
+    if (error || data !== 32'd0) begin
+      model.error($sformatf("INSERT_PEAK read %0d (%s) after the core reset, expected 0", data,
+                            error ? "ERROR" : "OKAY"));
+    end
+    fill_insert_queue_singly(8);
+
     // Write and read back every size on spare words
     note("table writes and reads of every size");
     foreach (spare_words[i]) begin
@@ -1622,7 +1696,7 @@ module cluster_tb;
     ids.push_back(ahb_post(0, 16'h1008, 2, 0));
     ids.push_back(ahb_post(0, 16'h1010, 2, 0));
     ids.push_back(ahb_post(0, 16'h10fc, 2, 0));
-    ids.push_back(ahb_post(0, 16'h110c, 2, 0));
+    ids.push_back(ahb_post(0, 16'h1110, 2, 0));
     ids.push_back(ahb_post(1, 16'h2000, 2, 0));
     ids.push_back(ahb_post(0, 16'hfffc, 2, 0));
     ids.push_back(ahb_post(1, ADDR_ID, 2, 32'h1234_5678));
@@ -1630,10 +1704,16 @@ module cluster_tb;
     ids.push_back(ahb_post(1, ADDR_INSTALL_COUNT, 2, 32'h0));
     ids.push_back(ahb_post(1, ADDR_LOOKUP_COUNT, 2, 32'h0));
     ids.push_back(ahb_post(1, ADDR_INSERT_LEVEL, 2, 32'h0));
+    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 2, 32'h0));
     ids.push_back(ahb_post(0, ADDR_ID, 0, 0));
     ids.push_back(ahb_post(0, ADDR_STATUS + 2, 1, 0));
     ids.push_back(ahb_post(0, ADDR_LOOKUP_COUNT, 1, 0));
     ids.push_back(ahb_post(0, ADDR_INSERT_LEVEL + 3, 0, 0));
+    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 1, 0));
+    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK + 2, 1, 0));
+    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 0, 0));
+    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK + 1, 0, 0));
+    ids.push_back(ahb_post(0, ADDR_INSERT_PEAK, 3, 0));
     ids.push_back(ahb_post(1, 4 * word + 1, 1, 32'hffff_ffff));
     ids.push_back(ahb_post(1, 4 * word + 2, 2, 32'hffff_ffff));
     ids.push_back(ahb_post(0, 4 * word + 3, 1, 0));
@@ -1654,8 +1734,8 @@ module cluster_tb;
     fork
       traffic(300, 1, 8, 20);
       begin
-        for (int i = 0; i < 12; i++) begin
-          ahb_read(ADDR_LOOKUP_COUNT + 4 * (i % 3) - 4, data, error);
+        for (int i = 0; i < 16; i++) begin
+          ahb_read(ADDR_INSTALL_COUNT + 4 * (i % 4), data, error);
         end
       end
     join
@@ -1710,14 +1790,39 @@ module cluster_tb;
       ahb_read(4 * word, data, error);
       ahb_write(4 * word, 32'(rng.next()), error);
       ahb_read(ADDR_LOOKUP_COUNT, data, error);
+      ahb_read(ADDR_INSERT_PEAK, data, error);
       access_when_ready(0, 4 * word, 0, id);
       ahb_read(4 * word, data, error);
     end
-    model.require("ahb_error_protocol", 31);
+    model.require("ahb_error_protocol", 37);
     model.require("ahb_error_core_not_ready", 6);
     model.require("ahb_error_lost_core_ready", 1);
     model.require("table_writes_meeting_inserts", 12);
     model.require("ahb_reads", 40);
+    model.require("insert_peak_reads", 8);
+    model.require("insert_peak_core_not_ready", 6);
+  endtask
+
+  // Send new flows one at a time, so that the insert queue holds one entry at most and its peak is exactly 1
+  task automatic fill_insert_queue_singly(int flows);
+    bit [31:0] data;
+    bit error;
+    note($sformatf("INSERT_PEAK after %0d new flows one at a time", flows));
+    for (int i = 0; i < flows; i++) begin
+      send(make_flow(-1, -1, -1), i % PIPES, 0);
+      wait_idle(2000);
+    end
+    wait_cycles(20);
+    if (!model.insert_peak_known() || model.insert_peak_high != 1) begin
+      model.error($sformatf("new flows one at a time left the peak between %0d and %0d, expected exactly 1",
+                            model.insert_peak_low, model.insert_peak_high));
+    end
+    ahb_read(ADDR_INSERT_PEAK, data, error);
+    if (error || data !== 32'(model.insert_peak_high)) begin
+      model.error($sformatf("INSERT_PEAK read %0d (%s) after one new flow at a time, expected %0d", data,
+                            error ? "ERROR" : "OKAY", model.insert_peak_high));
+    end
+    check_idle_peak();
   endtask
 
   task automatic test_core_reset();
@@ -1748,11 +1853,48 @@ module cluster_tb;
       join
 
       // Wait for the first cycle after the reset, with lookups waiting and an AHB access
-      access_when_ready(0, 4 * spare_words[0], 0, id);
+      if (round == 0) begin
+        access_when_ready(0, 4 * spare_words[0], 0, id);
+      end else begin
+        access_when_ready(0, ADDR_INSERT_PEAK, 0, id);
+        check_peak_after_core_reset(id);
+      end
       wait_idle(20000);
       check_idle_registers();
     end
 
+    // Reset while new flows are installed, with no lookup after it, and the peak must read 0
+    note("core reset with the insert queue in use, then INSERT_PEAK before any lookup");
+    begin
+      bit [31:0] peak_before;
+      flow_rec burst [$];
+      traffic(100, 1, 2, 0);
+      wait_idle(20000);
+      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
+      if (error || peak_before == 0) begin
+        model.error($sformatf("INSERT_PEAK read %0d (%s) after new flows, so its clearing cannot be seen",
+                              peak_before, error ? "ERROR" : "OKAY"));
+      end
+      for (int i = 0; i < 32; i++) begin
+        burst.push_back(make_flow(i % SHARDS, -1, -1));
+        send(burst[i], i % PIPES, 0);
+      end
+      wait_pipes_sent();
+      core_reset(4);
+      access_when_ready(0, ADDR_INSERT_PEAK, 0, id);
+      if (model.insert_peak_high != 0 || ahb_read_data[id] !== 32'd0) begin
+        model.error($sformatf("INSERT_PEAK read %0d after a core reset with no lookup since, expected 0 (%0d before)",
+                              ahb_read_data[id], peak_before));
+      end
+      model.bump("insert_peak_cleared_by_core_reset");
+      check_idle_peak();
+      foreach (burst[i]) begin
+        send(burst[i], (i + 1) % PIPES, 0);
+      end
+      wait_idle(5000);
+      check_idle_peak();
+    end
+
     // Reset with new flows waiting in every shard, then look each of them up again
     note("core reset with new flows waiting");
     begin
@@ -1811,9 +1953,24 @@ module cluster_tb;
     model.require("status_not_ready_reads", 1);
     model.require("ahb_first_cycle_after_ready", 2);
     model.require("dropped_by_reset", 1);
+    model.require("insert_peak_cleared_by_core_reset", 1);
+    model.require("insert_peak_after_core_reset", 1);
     check_idle_registers();
   endtask
 
+  // A read in the first cycle after a core reset sees the peak of the lookups since, and no older one
+  function automatic void check_peak_after_core_reset(int id);
+    if (id == 0 || ahb_error[id]) begin
+      return;
+    end
+    if (ahb_read_data[id] > 32'(model.insert_peak_high)) begin
+      model.error($sformatf("INSERT_PEAK read %0d in the first cycle after a core reset, at most %0d since it ended",
+                            ahb_read_data[id], model.insert_peak_high));
+    end
+    model.raise_insert_peak(int'(ahb_read_data[id]));
+    model.bump("insert_peak_after_core_reset");
+  endfunction
+
   task automatic test_fabric_reset();
     bit [31:0] data;
     bit error;
@@ -1861,6 +2018,7 @@ module cluster_tb;
               after_reset_items.push_back(ahb_single(1, 4 * word[3], 32'(rng.next())));
               after_reset_items.push_back(ahb_single(0, 4 * word[3], 0));
               after_reset_items.push_back(ahb_single(0, ADDR_ID, 0));
+              after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
             end
           endcase
           after.delete();
@@ -1938,6 +2096,36 @@ module cluster_tb;
       ahb_read(4 * spare_words[0], data, error);
       model.bump("ahb_back_to_back_after_fabric_reset", after.size() - 1);
     end
+
+    // Read the peak with the cluster idle, then again from edge R of a fabric reset, which must keep it
+    for (int round = 0; round < 2; round++) begin
+      bit [31:0] peak_before;
+      note($sformatf("INSERT_PEAK across a fabric reset, round %0d", round));
+      wait_idle(20000);
+      wait_cycles(20);
+      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
+      if (error || peak_before == 0) begin
+        model.error($sformatf("INSERT_PEAK read %0d (%s) after lookups, so a fabric reset clearing it cannot be seen",
+                              peak_before, error ? "ERROR" : "OKAY"));
+      end
+      after_reset_items.delete();
+      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
+      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
+      after.delete();
+      foreach (after_reset_items[i]) begin
+        after.push_back(after_reset_items[i].id);
+      end
+      fabric_reset(4 + 2 * round);
+      foreach (after[i]) begin
+        ahb_wait(after[i]);
+        if (ahb_error[after[i]] || ahb_read_data[after[i]] !== peak_before) begin
+          model.error($sformatf("INSERT_PEAK read %0d (%s) as access %0d after a fabric reset, %0d before it",
+                                ahb_read_data[after[i]], ahb_error[after[i]] ? "ERROR" : "OKAY", i, peak_before));
+        end
+      end
+      model.bump("insert_peak_kept_over_fabric_reset");
+    end
+    model.require("insert_peak_kept_over_fabric_reset", 2);
     model.require("fabric_resets", 15);
     model.require("ahb_in_fabric_reset", 4);
     model.require("ahb_cut_by_fabric_reset", 2);
@@ -2164,6 +2352,7 @@ module cluster_tb;
             begin
               for (int i = 0; i < 10; i++) begin
                 ahb_read(ADDR_STATUS + 4 * int'(rng.below(2)) - 4, data, error);
+                ahb_read(ADDR_INSERT_PEAK, data, error);
               end
             end
           join
diff --git a/tb/model/borax_model_pkg.sv b/tb/model/borax_model_pkg.sv
index de180ce..654b2ef 100644
--- a/tb/model/borax_model_pkg.sv
+++ b/tb/model/borax_model_pkg.sv
@@ -15,6 +15,9 @@ package borax_model_pkg;
   // Bits of a descriptor that carry the request number
   localparam int REQUEST_ID_BITS = 24;
 
+  // Insert-queue entries, 16 credits for each of the four shards
+  localparam int INSERT_QUEUE_WORDS = 64;
+
   typedef bit [KEY_BITS-1:0]     key_t;
   typedef bit [HASH_BITS-1:0]    hash_t;
   typedef bit [BACKEND_BITS-1:0] backend_t;
@@ -195,6 +198,7 @@ package borax_model_pkg;
     longint       accept_cycle;
     bit           parked;
     bit           hit_expected;
+    bit           may_insert;
   endclass
 
   // One table write seen on the bus
@@ -302,6 +306,13 @@ package borax_model_pkg;
     int           tracker_entries;
     string        name;
 
+    // Insert-queue peak since the core reset, as bounds. The queue holds at most one entry for each
+    // lookup that can have started an install and is not yet answered, so their count bounds the level.
+    int           insert_waiting;
+    int           insert_peak_low;
+    int           insert_peak_high;
+    int           set_flows [int];
+
     // counters
     int           count [string];
     longint       max_latency;
@@ -319,6 +330,9 @@ package borax_model_pkg;
       tracker_entries = 24;
       max_latency = 0;
       max_hit_latency = 0;
+      insert_waiting = 0;
+      insert_peak_low = 0;
+      insert_peak_high = 0;
     endfunction
 
     function void error(string message);
@@ -398,6 +412,19 @@ package borax_model_pkg;
         flow.tag = -1;
       end
 
+      // Count the lookups that can start an install, including those of a set that may have evicted its flow
+      request.may_insert = (flow.status == FLOW_IDLE) || (flow.status == FLOW_EVICTED)
+                           || (set_flows.exists(set_index(flow)) && set_flows[set_index(flow)] > WAYS);
+      if (flow.status == FLOW_IDLE) begin
+        set_flows[set_index(flow)] = set_flows.exists(set_index(flow)) ? set_flows[set_index(flow)] + 1 : 1;
+      end
+      if (request.may_insert) begin
+        insert_waiting++;
+        if (insert_waiting > insert_peak_high && insert_peak_high < INSERT_QUEUE_WORDS) begin
+          insert_peak_high = insert_waiting;
+        end
+      end
+
       // classify against the flow's state
       case (flow.status)
         FLOW_IDLE: begin
@@ -464,6 +491,9 @@ package borax_model_pkg;
         return;
       end
       requests.delete(id);
+      if (request.may_insert) begin
+        insert_waiting--;
+      end
       flow = flows[request.flow];
       if (request.pipe != pipe) begin
         error($sformatf("%s: request %0d of flow %0d from pipe %0d answered on pipe %0d", name, id, flow.id, request.pipe, pipe));
@@ -516,6 +546,7 @@ package borax_model_pkg;
         if (set_installs.exists(set_index(flow)) && set_installs[set_index(flow)] > WAYS
             && table_state.may_read(flow.slot, backend, flow.window_start, now)) begin
           bump("reinstalls_seen");
+          raise_insert_peak(1);
           flow.backend = backend;
           return;
         end
@@ -530,6 +561,7 @@ package borax_model_pkg;
       flow.fixed = 1;
       flow.backend = backend;
       flow.status = FLOW_INSTALLED;
+      raise_insert_peak(1);
       if (!set_installs.exists(set_index(flow))) begin
         set_installs[set_index(flow)] = 0;
       end
@@ -609,6 +641,10 @@ package borax_model_pkg;
       parked_by_shard.delete();
       set_members.delete();
       set_installs.delete();
+      set_flows.delete();
+      insert_waiting = 0;
+      insert_peak_low = 0;
+      insert_peak_high = 0;
       foreach (flows[i]) begin
         flows[i].outstanding = 0;
         flows[i].parked_left = 0;
@@ -621,6 +657,18 @@ package borax_model_pkg;
       epoch++;
     endfunction
 
+    // An insert-queue level that the core domain has held raises the peak from then on
+    function void raise_insert_peak(int level);
+      if (level > insert_peak_low) begin
+        insert_peak_low = level;
+      end
+    endfunction
+
+    // With both bounds equal the peak is known exactly
+    function bit insert_peak_known();
+      return insert_peak_low == insert_peak_high;
+    endfunction
+
     function int installed_flows();
       int total;
       total = 0;
