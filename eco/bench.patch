diff -ruN a/tb/cluster_tb.sv b/tb/cluster_tb.sv
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -13,7 +13,7 @@
   localparam real       FABRIC_PERIOD_NS = 2.5;
   localparam int        AHB_MAX_WAITS    = 16;
   localparam int        AHB_HANG_CYCLES  = 40;
-  localparam bit [31:0] ID_VALUE         = 32'h4246_4301;
+  localparam bit [31:0] ID_VALUE         = 32'h4246_4302;
   localparam int        SWEEP_MIN_EDGES  = 256;
   localparam int        SWEEP_MAX_EDGES  = 300;
   // Edge of a core reset from which the top's logic is in reset (Borax-FC
@@ -24,6 +24,13 @@
   localparam int        INSERT_PEAK_HIGH = 48;
   // Core edges after an INSERT_PEAK read's address phase at which a core reset comes after its acknowledge
   localparam int        PEAK_RESET_LATE  = 32;
+  // Fabric cycles from the clock phase of a clear trial to its address phase, and the range of core edges
+  // after that phase over which a single new flow's lookup is moved
+  localparam int        CLEAR_ADDRESS_AT = 8;
+  localparam int        CLEAR_SWEEP_LOW  = 4;
+  localparam int        CLEAR_SWEEP_HIGH = 44;
+  // Least distance from a core edge of the fabric edges that start a clear trial and raise its request
+  localparam real       PHASE_MARGIN_NS  = 0.1;
   localparam longint    NEVER            = 64'sh3fff_ffff_ffff_ffff;
   localparam real       FAR_FUTURE       = 1.0e30;
 
@@ -54,6 +61,7 @@
   localparam int KIND_TABLE    = 2;
   localparam int KIND_CORE_REG = 3;
   localparam int KIND_REFUSED  = 4;
+  localparam int KIND_CLEAR    = 5;
 
   // core readiness as the fabric side may see it
   localparam int CORE_READY     = 0;
@@ -86,6 +94,7 @@
   logic   rst_fabric_n;
   longint cycle;
   longint fabric_cycle;
+  real    core_edge_time;
 
   // pipe ports
   logic [PIPES-1:0]        req_valid;
@@ -292,6 +301,7 @@
 
   always @(posedge clk_core) begin
     cycle <= cycle + 1;
+    core_edge_time = $realtime;
   end
 
   always @(posedge clk_fabric) begin
@@ -630,6 +640,9 @@
     if (addr == ADDR_ID || addr == ADDR_STATUS) begin
       return (item.write || item.size != 2) ? KIND_REFUSED : KIND_FABRIC;
     end
+    if (addr == ADDR_INSERT_PEAK && item.write && item.size == 2) begin
+      return KIND_CLEAR;
+    end
     if (addr == ADDR_INSTALL_COUNT || addr == ADDR_LOOKUP_COUNT || addr == ADDR_INSERT_LEVEL
         || addr == ADDR_INSERT_PEAK) begin
       return (item.write || item.size != 2) ? KIND_REFUSED : KIND_CORE_REG;
@@ -776,6 +789,9 @@
     data_peak_before = model.insert_peak_low;
     data_epoch = model.epoch;
     model.open_peak_window();
+    if (data_kind == KIND_CLEAR && !data_in_reset) begin
+      model.start_peak_clear();
+    end
     data_writes.delete();
     data_slots.delete();
 
@@ -842,6 +858,9 @@
         ambiguous_old[word] = data_old_word;
         close_writes(1);
       end
+      if (cut && data_kind == KIND_CLEAR) begin
+        model.finish_peak_clear(0, model.epoch == data_epoch, $realtime);
+      end
     end else begin
       case (data_kind)
         KIND_REFUSED: begin
@@ -873,7 +892,7 @@
             expect_refused(error, "core not ready");
             model.bump("ahb_error_core_not_ready");
             if (data_item.addr == ADDR_INSERT_PEAK) begin
-              model.bump("insert_peak_core_not_ready");
+              model.bump(data_kind == KIND_CLEAR ? "insert_peak_clears_core_not_ready" : "insert_peak_core_not_ready");
             end
           end else if (error) begin
             if (state == CORE_READY) begin
@@ -881,6 +900,9 @@
                                     data_item.addr));
             end else begin
               model.bump(data_waits > 1 ? "ahb_error_lost_core_ready" : "ahb_error_core_not_ready");
+              if (data_kind == KIND_CLEAR && data_waits > 1) begin
+                model.bump("insert_peak_clears_lost_core_ready");
+              end
               if (data_writes.size() > 0) begin
                 ambiguous_old[word] = data_old_word;
                 ambiguous = 1;
@@ -894,12 +916,22 @@
             effect = 1;
             check_read(read_data, state);
             model.bump(data_item.write ? "ahb_writes" : "ahb_reads");
+            if (data_kind == KIND_CLEAR) begin
+              model.bump("insert_peak_clears");
+            end
           end
         end
       endcase
       if (data_writes.size() > 0) begin
         close_writes(effect || ambiguous);
       end
+
+      // A clear that ended OKAY was done, and one that lost core-ready may have been done before the reset.
+      // The model drops its peak at a core reset, so a clear from before one changes nothing.
+      if (data_kind == KIND_CLEAR) begin
+        model.finish_peak_clear(effect && model.epoch == data_epoch,
+                                error && state != CORE_NOT_READY && model.epoch == data_epoch, $realtime);
+      end
     end
 
     if (trace) begin
@@ -990,8 +1022,8 @@
             end
           end
           default: begin
-            if (read_data > 64) begin
-              model.error($sformatf("INSERT_LEVEL read %0d, at most 64", read_data));
+            if (read_data > INSERT_LEVEL_LIMIT) begin
+              model.error($sformatf("INSERT_LEVEL read %0d, at most %0d", read_data, INSERT_LEVEL_LIMIT));
             end else begin
               model.raise_insert_peak(int'(read_data));
             end
@@ -1012,7 +1044,7 @@
   // the peak before the reset if the acknowledge won, so the upper bound is the highest of the whole
   // access, and the read tells nothing about the peak since the reset.
   function automatic void check_peak_read(bit [31:0] read_data);
-    if (read_data > INSERT_QUEUE_WORDS || int'(read_data) < data_peak_before
+    if (read_data > INSERT_LEVEL_LIMIT || int'(read_data) < data_peak_before
         || int'(read_data) > model.insert_peak_window_high) begin
       model.error($sformatf("INSERT_PEAK read %0d, expected %0d to %0d", read_data, data_peak_before,
                             model.insert_peak_window_high));
@@ -1691,6 +1723,9 @@
                             error ? "ERROR" : "OKAY"));
     end
     fill_insert_queue_singly(8);
+    refuse_partial_peak_writes();
+    clear_peak_idle();
+    clear_meets_level_change();
 
     // Write and read back every size on spare words
     note("table writes and reads of every size");
@@ -1734,7 +1769,8 @@
     ids.push_back(ahb_post(1, ADDR_INSTALL_COUNT, 2, 32'h0));
     ids.push_back(ahb_post(1, ADDR_LOOKUP_COUNT, 2, 32'h0));
     ids.push_back(ahb_post(1, ADDR_INSERT_LEVEL, 2, 32'h0));
-    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 2, 32'h0));
+    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 1, 32'h0));
+    ids.push_back(ahb_post(1, ADDR_INSERT_PEAK, 0, 32'h0));
     ids.push_back(ahb_post(0, ADDR_ID, 0, 0));
     ids.push_back(ahb_post(0, ADDR_STATUS + 2, 1, 0));
     ids.push_back(ahb_post(0, ADDR_LOOKUP_COUNT, 1, 0));
@@ -1771,6 +1807,7 @@
     join
     check_idle_registers();
     fill_insert_queue_high();
+    clear_under_inserts();
 
     // Write slots while inserts read them
     note("table writes meeting inserts");
@@ -1822,19 +1859,226 @@
       ahb_write(4 * word, 32'(rng.next()), error);
       ahb_read(ADDR_LOOKUP_COUNT, data, error);
       ahb_read(ADDR_INSERT_PEAK, data, error);
+      ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
       access_when_ready(0, 4 * word, 0, id);
       ahb_read(4 * word, data, error);
     end
-    model.require("ahb_error_protocol", 37);
-    model.require("ahb_error_core_not_ready", 6);
+    model.require("ahb_error_protocol", 44);
+    model.require("ahb_error_core_not_ready", 12);
     model.require("ahb_error_lost_core_ready", 1);
     model.require("table_writes_meeting_inserts", 12);
     model.require("ahb_reads", 40);
     model.require("insert_peak_reads", 8);
     model.require("insert_peak_core_not_ready", 6);
+    model.require("insert_peak_clears_core_not_ready", 6);
+    model.require("insert_peak_partial_writes_refused", 6);
+    model.require("insert_peak_idle_clears", 1);
+    model.require("insert_peak_clear_level_falling", 1);
+    model.require("insert_peak_clear_level_rising", 1);
+    model.require("insert_peak_highest_level", 1);
+    model.require("insert_peak_clears_under_traffic", 1);
+    model.require("insert_peak_clears", 12);
+  endtask
+
+  // Write INSERT_PEAK by byte and halfword. Each write must be refused and leave the peak as it was.
+  task automatic refuse_partial_peak_writes();
+    int sizes [6] = '{0, 0, 0, 0, 1, 1};
+    int offsets [6] = '{0, 1, 2, 3, 0, 2};
+    bit [31:0] peak_before;
+    bit [31:0] peak;
+    bit error;
+    note("byte and halfword writes to INSERT_PEAK");
+    ahb_read(ADDR_INSERT_PEAK, peak_before, error);
+    if (error || peak_before == 0) begin
+      model.error($sformatf("INSERT_PEAK read %0d (%s) before the partial writes, so a clear by them cannot be seen",
+                            peak_before, error ? "ERROR" : "OKAY"));
+    end
+    foreach (sizes[i]) begin
+      ahb_write(ADDR_INSERT_PEAK + offsets[i], 32'(rng.next()), error, sizes[i]);
+      ahb_read(ADDR_INSERT_PEAK, peak, error);
+      if (error || peak !== peak_before) begin
+        model.error($sformatf("INSERT_PEAK read %0d (%s) after a size %0d write to %h, expected %0d", peak,
+                              error ? "ERROR" : "OKAY", sizes[i], ADDR_INSERT_PEAK + offsets[i], peak_before));
+      end else begin
+        model.bump("insert_peak_partial_writes_refused");
+      end
+    end
+  endtask
+
+  // Clear INSERT_PEAK with the cluster idle, read it right after, and let it count again
+  task automatic clear_peak_idle();
+    bit [31:0] peak_before;
+    bit [31:0] peak;
+    bit error;
+    note("INSERT_PEAK cleared with the cluster idle");
+    wait_idle(5000);
+    wait_cycles(20);
+    ahb_read(ADDR_INSERT_PEAK, peak_before, error);
+    ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
+    ahb_read(ADDR_INSERT_PEAK, peak, error);
+    $display("[%0t] INSERT_PEAK read %0d before the clear and %0d right after it", $realtime, peak_before, peak);
+    if (peak_before == 0 || error || peak !== 32'd0) begin
+      model.error($sformatf("INSERT_PEAK read %0d (%s) right after a clear with the cluster idle, %0d before, expected 0",
+                            peak, error ? "ERROR" : "OKAY", peak_before));
+    end else begin
+      model.bump("insert_peak_idle_clears");
+    end
+    fill_insert_queue_singly(4);
+  endtask
+
+  // Move one new flow's lookup over the core edges around a clear made at a fixed phase of the two clocks.
+  // The flow's entry stays in the insert queue for one cycle, so the INSERT_PEAK read afterwards steps from
+  // 0 to 1 at the first offset whose clear sees the entry. At that offset the level falls at the clearing
+  // edge, and one offset later it rises there. An INSERT_LEVEL read at the same phase samples the level of
+  // the clearing cycle, so it must read 1 at the first offset and 0 at the next.
+  task automatic clear_meets_level_change();
+    int low;
+    int high;
+    bit [31:0] value;
+    bit [31:0] level_at_step;
+    bit [31:0] level_after_step;
+    bit [31:0] peak_after_step;
+    note("INSERT_PEAK clears meeting a change of the insert-queue level");
+
+    // Check both ends of the range, then halve it
+    low = CLEAR_SWEEP_LOW;
+    high = CLEAR_SWEEP_HIGH;
+    level_trial(low, 1, value);
+    if (value !== 32'd0) begin
+      model.error($sformatf("INSERT_PEAK read %0d after a clear made once a new flow's entry had left the queue, expected 0",
+                            value));
+      return;
+    end
+    level_trial(high, 1, value);
+    if (value !== 32'd1) begin
+      model.error($sformatf("INSERT_PEAK read %0d after a clear made before a new flow's lookup, expected 1", value));
+      return;
+    end
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      level_trial(middle, 1, value);
+      if (value === 32'd0) begin
+        low = middle;
+      end else if (value === 32'd1) begin
+        high = middle;
+      end else begin
+        model.error($sformatf("INSERT_PEAK read %0d after a clear near a single new flow, expected 0 or 1", value));
+        return;
+      end
+    end
+
+    // Read the level of the clearing cycle at the step and one offset later, and clear once more past it
+    level_trial(high, 0, level_at_step);
+    level_trial(high + 1, 0, level_after_step);
+    level_trial(high + 1, 1, peak_after_step);
+    $display("[%0t] clear keeps the new flow's entry from lookup offset %0d: INSERT_LEVEL %0d there and %0d at %0d, INSERT_PEAK %0d there",
+             $realtime, high, level_at_step, level_after_step, high + 1, peak_after_step);
+    if (level_at_step !== 32'd1) begin
+      model.error($sformatf("INSERT_LEVEL read %0d in the cycle of the first clear that keeps the entry, %s",
+                            level_at_step, "expected 1 since the level falls at the clearing edge"));
+    end else begin
+      model.bump("insert_peak_clear_level_falling");
+    end
+    if (level_after_step !== 32'd0 || peak_after_step !== 32'd1) begin
+      model.error($sformatf("INSERT_LEVEL read %0d and INSERT_PEAK %0d with the level rising at the clearing edge, %s",
+                            level_after_step, peak_after_step, "expected 0 and 1"));
+    end else begin
+      model.bump("insert_peak_clear_level_rising");
+    end
+  endtask
+
+  // Clear INSERT_PEAK or read INSERT_LEVEL from a trial phase of the two clocks, with a new flow's lookup a
+  // number of core edges after it. A clear returns the peak read once the cluster is idle again.
+  task automatic level_trial(int offset, bit clear, output bit [31:0] value);
+    flow_rec flow;
+    longint start;
+    int id;
+    bit error;
+    wait_idle(2000);
+    wait_cycles(20);
+    flow = make_flow(-1, -1, -1);
+    wait_trial_phase();
+    start = cycle;
+    id = ahb_post(clear, clear ? ADDR_INSERT_PEAK : ADDR_INSERT_LEVEL, 2, clear ? 32'(rng.next()) : 32'd0, 1,
+                  TRANS_NONSEQ, fabric_cycle + CLEAR_ADDRESS_AT);
+    send(flow, 0, start + offset);
+    ahb_wait(id);
+    if (ahb_error[id]) begin
+      model.error($sformatf("%s at the trial phase got ERROR", clear ? "INSERT_PEAK clear" : "INSERT_LEVEL read"));
+    end
+    value = ahb_read_data[id];
+    if (clear) begin
+      wait_idle(2000);
+      wait_cycles(20);
+      ahb_read(ADDR_INSERT_PEAK, value, error);
+    end
+    note($sformatf("%s with a new flow's lookup %0d core edges after the phase: %0d", clear ? "clear, then INSERT_PEAK"
+                   : "INSERT_LEVEL", offset, value));
+  endtask
+
+  // Wait for a fabric edge from which a trial's request, raised CLEAR_ADDRESS_AT + 1 fabric cycles later, is
+  // first sampled by the same core edge as in every other trial. The start's phase after a core edge must keep
+  // clear of the core edges, and of the phase at which the request's edge moves on to the next core edge. Take
+  // the wider of the two ranges that these bound, less a margin at each end.
+  task automatic wait_trial_phase();
+    real delay;
+    real low;
+    real high;
+    real phase;
+    delay = (CLEAR_ADDRESS_AT + 1) * FABRIC_PERIOD_NS;
+    delay = delay - period_ns * $floor(delay / period_ns);
+    if (period_ns - delay > delay) begin
+      low = PHASE_MARGIN_NS;
+      high = period_ns - delay - PHASE_MARGIN_NS;
+    end else begin
+      low = period_ns - delay + PHASE_MARGIN_NS;
+      high = period_ns - PHASE_MARGIN_NS;
+    end
+    for (int edges = 0; edges < 64; edges++) begin
+      @(posedge clk_fabric);
+      phase = $realtime - core_edge_time;
+      if (phase >= low && phase <= high) begin
+        return;
+      end
+    end
+    model.error($sformatf("no fabric edge between %.3f and %.3f ns after a core edge", low, high));
+  endtask
+
+  // Clear INSERT_PEAK from its value after the queue was held high, while new flows keep inserts running. The
+  // peak restarts below the old value, and a read after the clear must stay within the highest bound since.
+  task automatic clear_under_inserts();
+    bit [31:0] data;
+    bit error;
+    bit done;
+    note("INSERT_PEAK cleared while inserts run");
+    done = 0;
+    fork
+      begin
+        traffic(250, 1, 8, 0);
+        done = 1;
+      end
+      begin
+        wait_cycles(60);
+        for (int i = 0; i < 4 && !done; i++) begin
+          int peak_before;
+          peak_before = model.insert_peak_low;
+          ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), error);
+          ahb_read(ADDR_INSERT_PEAK, data, error);
+          if (!error && model.insert_peak_window_high < peak_before) begin
+            model.bump("insert_peak_clears_under_traffic");
+          end
+          ahb_read(ADDR_INSERT_LEVEL, data, error);
+          ahb_read(ADDR_INSERT_PEAK, data, error);
+        end
+      end
+    join
+    wait_idle(20000);
+    wait_cycles(20);
+    check_idle_peak();
   endtask
 
-  // Hold the insert queue near its 64 entries and read the level and the peak meanwhile. Pipe 0 sends new
+  // Hold the insert queue at its highest levels and read the level and the peak meanwhile. Pipe 0 sends new
   // flows of one set of shard 0, whose installs wait for each other, so the queue stalls at each of its
   // entries. The other pipes send only new flows to every shard, which keeps each shard's 16 credits
   // spent, and table writes take the table ahead of the inserts.
@@ -1848,8 +2092,10 @@
     bit write_error;
     int pairs;
     note($sformatf("insert queue held above %0d entries", INSERT_PEAK_HIGH));
+    ahb_write(ADDR_INSERT_PEAK, 32'(rng.next()), peak_error);
     stop = 0;
     level_max = 0;
+    peak = 0;
     fork
       load_insert_queue(0, 0, stop);
       send_new_flows(1, stop);
@@ -1861,7 +2107,8 @@
         end
       end
       begin
-        for (pairs = 0; pairs < 60 && model.get("insert_peak_high_reads") < 4; pairs++) begin
+        for (pairs = 0; pairs < 100 && (model.get("insert_peak_high_reads") < 4 || peak < INSERT_LEVEL_LIMIT);
+             pairs++) begin
           ahb_read(ADDR_INSERT_LEVEL, level, level_error);
           ahb_read(ADDR_INSERT_PEAK, peak, peak_error);
           if (level_error || peak_error) begin
@@ -1871,9 +2118,9 @@
           if (level > level_max) begin
             level_max = level;
           end
-          if (peak < level || peak > INSERT_QUEUE_WORDS) begin
+          if (peak < level || peak > INSERT_LEVEL_LIMIT) begin
             model.error($sformatf("INSERT_PEAK read %0d after INSERT_LEVEL read %0d, expected %0d to %0d", peak,
-                                  level, level, INSERT_QUEUE_WORDS));
+                                  level, level, INSERT_LEVEL_LIMIT));
           end
           if (level >= INSERT_PEAK_HIGH) begin
             model.bump("insert_level_high_reads");
@@ -1888,14 +2135,15 @@
     wait_idle(20000);
     wait_cycles(20);
 
-    // Read it idle, where it must hold the highest level read
+    // Read it idle, where it must hold the highest level that the queue can reach
     ahb_read(ADDR_INSERT_PEAK, peak, peak_error);
     $display("[%0t] INSERT_PEAK read %0d after %0d pairs of reads, highest INSERT_LEVEL read %0d", $realtime, peak,
              pairs, level_max);
-    if (peak_error || peak < INSERT_PEAK_HIGH || peak < level_max || peak > INSERT_QUEUE_WORDS) begin
-      model.error($sformatf("INSERT_PEAK read %0d (%s) after the insert queue was held high, expected %0d to %0d",
-                            peak, peak_error ? "ERROR" : "OKAY",
-                            level_max > INSERT_PEAK_HIGH ? level_max : INSERT_PEAK_HIGH, INSERT_QUEUE_WORDS));
+    if (peak_error || peak != INSERT_LEVEL_LIMIT || peak < level_max) begin
+      model.error($sformatf("INSERT_PEAK read %0d (%s) after the insert queue was held high, expected exactly %0d",
+                            peak, peak_error ? "ERROR" : "OKAY", INSERT_LEVEL_LIMIT));
+    end else begin
+      model.bump("insert_peak_highest_level");
     end
     check_idle_peak();
     model.require("insert_level_high_reads", 1);
@@ -1928,6 +2176,8 @@
     bit [31:0] data;
     bit error;
     int id;
+    int early;
+    int late;
     warm(128);
     for (int round = 0; round < 2; round++) begin
       note($sformatf("core reset round %0d", round));
@@ -1962,7 +2212,10 @@
       check_idle_registers();
     end
 
-    peak_read_meets_core_reset();
+    peak_read_meets_core_reset(early, late);
+    if (early >= 0) begin
+      peak_clear_meets_core_reset(early, late);
+    end
 
     // Reset while new flows are installed, with no lookup after it, and the peak must read 0
     note("core reset with the insert queue in use, then INSERT_PEAK before any lookup");
@@ -1982,6 +2235,19 @@
       end
       wait_pipes_sent();
       core_reset(4);
+
+      // Clear in the first cycle after the reset, which must be refused, and again once STATUS shows core-ready
+      id = ahb_post(1, ADDR_INSERT_PEAK, 2, 32'(rng.next()), 1, TRANS_NONSEQ, fabric_cycle + 1);
+      ahb_wait(id);
+      if (!ahb_error[id]) begin
+        model.error("INSERT_PEAK clear in the first cycle after a core reset got OKAY before core-ready");
+      end else begin
+        model.bump("insert_peak_clears_before_core_ready");
+      end
+      access_when_ready(1, ADDR_INSERT_PEAK, 32'(rng.next()), id);
+      if (id != 0 && !ahb_error[id]) begin
+        model.bump("insert_peak_clears_first_ready");
+      end
       access_when_ready(0, ADDR_INSERT_PEAK, 0, id);
       if (model.insert_peak_high != 0 || ahb_read_data[id] !== 32'd0) begin
         model.error($sformatf("INSERT_PEAK read %0d after a core reset with no lookup since, expected 0 (%0d before)",
@@ -2058,6 +2324,10 @@
     model.require("insert_peak_after_core_reset", 1);
     model.require("insert_peak_reads_across_core_reset", 1);
     model.require("insert_peak_reads_meeting_core_reset", 1);
+    model.require("insert_peak_clears_before_core_ready", 1);
+    model.require("insert_peak_clears_first_ready", 1);
+    model.require("insert_peak_clears_lost_core_ready", 2);
+    model.require("insert_peak_clears_meeting_core_reset", 3);
     check_idle_registers();
   endtask
 
@@ -2066,12 +2336,8 @@
   // fabric cycle, so at the first offset that ends OKAY the fall of core-ready reaches the fabric side on
   // the same edge as the acknowledge, and one offset earlier it comes one edge before. The read must then
   // win with the peak from before the reset, and the ERROR one offset earlier must end on the same edge.
-  task automatic peak_read_meets_core_reset();
-    int core_ps;
-    int fabric_ps;
+  task automatic peak_read_meets_core_reset(output int early, output int late);
     int repeat_cycles;
-    int early;
-    int late;
     bit early_seen;
     bit error;
     int waits;
@@ -2080,14 +2346,10 @@
     int okay_waits;
     int error_waits;
     note("INSERT_PEAK reads meeting the start of a core reset");
-
-    // Find the number of fabric cycles after which both clocks have the same phase again
-    core_ps = int'(period_ns * 1000.0);
-    fabric_ps = int'(FABRIC_PERIOD_NS * 1000.0);
-    repeat_cycles = core_ps / greatest_common_divisor(core_ps, fabric_ps);
-    if (repeat_cycles > 1000) begin
-      model.error($sformatf("the clocks repeat their phase only every %0d fabric cycles, too slow for the reset sweep",
-                            repeat_cycles));
+    early = -1;
+    late = -1;
+    repeat_cycles = phase_repeat_cycles();
+    if (repeat_cycles == 0) begin
       return;
     end
 
@@ -2097,6 +2359,7 @@
     if (error || data !== peak_before) begin
       model.error($sformatf("INSERT_PEAK read %0d (%s) with a core reset %0d edges after its address phase, expected %0d",
                             data, error ? "ERROR" : "OKAY", late, peak_before));
+      late = -1;
       return;
     end
     okay_waits = waits;
@@ -2116,6 +2379,7 @@
       end else if (offset == early) begin
         model.error($sformatf("INSERT_PEAK read ended OKAY with a core reset %0d core edges after its address phase",
                               offset));
+        early = -1;
         return;
       end else begin
         late = offset;
@@ -2139,10 +2403,61 @@
     model.bump("insert_peak_reads_meeting_core_reset");
   endtask
 
-  // Raise the peak with new flows, read it idle, and read it again with a core reset starting a number of
+  // Clear INSERT_PEAK with a core reset at the offsets of the read sweep: at once, so that the core side never
+  // takes the write, one core edge before the acknowledge wins, and where it wins. The first two must end with
+  // ERROR after wait states, the last with OKAY, and in all three the peak counts from the reset's end.
+  task automatic peak_clear_meets_core_reset(int early, int late);
+    int repeat_cycles;
+    int offsets [3];
+    bit error;
+    int waits;
+    bit [31:0] data;
+    bit [31:0] peak_before;
+    bit [31:0] peak;
+    note("INSERT_PEAK clears meeting the start of a core reset");
+    repeat_cycles = phase_repeat_cycles();
+    if (repeat_cycles == 0) begin
+      return;
+    end
+    offsets = '{0, early, late};
+    foreach (offsets[i]) begin
+      bit okay_expected;
+      okay_expected = (i == 2);
+      peak_reset_trial(offsets[i], repeat_cycles, error, waits, data, peak_before, 1);
+      if (error == okay_expected || waits < 2) begin
+        model.error($sformatf("INSERT_PEAK clear with a core reset %0d core edges into it got %s after %0d wait states, expected %s",
+                              offsets[i], error ? "ERROR" : "OKAY", waits, okay_expected ? "OKAY" : "ERROR"));
+      end
+      ahb_read(ADDR_INSERT_PEAK, peak, error);
+      if (error || peak !== 32'd0) begin
+        model.error($sformatf("INSERT_PEAK read %0d (%s) after a clear that met a core reset, %0d before, expected 0",
+                              peak, error ? "ERROR" : "OKAY", peak_before));
+      end
+      fill_insert_queue_singly(2);
+      model.bump("insert_peak_clears_meeting_core_reset");
+    end
+  endtask
+
+  // Return the number of fabric cycles after which both clocks have the same phase again
+  function automatic int phase_repeat_cycles();
+    int core_ps;
+    int fabric_ps;
+    int repeat_cycles;
+    core_ps = int'(period_ns * 1000.0);
+    fabric_ps = int'(FABRIC_PERIOD_NS * 1000.0);
+    repeat_cycles = core_ps / greatest_common_divisor(core_ps, fabric_ps);
+    if (repeat_cycles > 1000) begin
+      model.error($sformatf("the clocks repeat their phase only every %0d fabric cycles, too slow for the phase sweeps",
+                            repeat_cycles));
+      return 0;
+    end
+    return repeat_cycles;
+  endfunction
+
+  // Raise the peak with new flows, read it idle, and read or clear it with a core reset starting a number of
   // core edges after the address phase
   task automatic peak_reset_trial(int offset, int repeat_cycles, output bit error, output int waits,
-                                  output bit [31:0] data, output bit [31:0] peak_before);
+                                  output bit [31:0] data, output bit [31:0] peak_before, input bit clear = 0);
     bit peak_before_error;
     int id;
     for (int i = 0; i < 16; i++) begin
@@ -2160,7 +2475,7 @@
     do begin
       @(posedge clk_fabric);
     end while (fabric_cycle % repeat_cycles != 0);
-    id = ahb_post(0, ADDR_INSERT_PEAK, 2, 0, 1, TRANS_NONSEQ, fabric_cycle + 4);
+    id = ahb_post(clear, ADDR_INSERT_PEAK, 2, clear ? 32'(rng.next()) : 32'd0, 1, TRANS_NONSEQ, fabric_cycle + 4);
     wait (data_active && data_item.id == id);
     repeat (offset + 1) @(posedge clk_core);
     rst_core_n <= 1'b0;
@@ -2170,8 +2485,8 @@
     error = ahb_error[id];
     waits = ahb_waits[id];
     data = ahb_read_data[id];
-    note($sformatf("core reset %0d core edges after the address phase: INSERT_PEAK read %0d, %s after %0d wait states",
-                   offset, data, error ? "ERROR" : "OKAY", waits));
+    note($sformatf("core reset %0d core edges after the address phase: INSERT_PEAK %s, %s after %0d wait states",
+                   offset, clear ? "clear" : $sformatf("read %0d", data), error ? "ERROR" : "OKAY", waits));
     wait_core_ready(400);
     while (core_window) begin
       @(posedge clk_core);
@@ -2355,6 +2670,46 @@
       end
       model.bump("insert_peak_kept_over_fabric_reset");
     end
+
+    // Cut a table write with a fabric reset and clear INSERT_PEAK from edge R, so that the clear waits for the
+    // core side to finish the write. The clear must end OKAY and the read after it must see the idle level.
+    for (int delay = 0; delay < 2; delay++) begin
+      bit [31:0] peak_before;
+      int write_id;
+      note($sformatf("INSERT_PEAK cleared in the first cycle after a fabric reset, %0d edges into a table write",
+                     delay));
+      send(make_flow(-1, -1, -1), 0, 0);
+      wait_idle(20000);
+      wait_cycles(20);
+      ahb_read(ADDR_INSERT_PEAK, peak_before, error);
+      write_id = ahb_post(1, 4 * spare_words[0], 2, 32'(rng.next()));
+      while (!(data_active && data_item.id == write_id)) begin
+        @(posedge clk_fabric);
+      end
+      after_reset_items.delete();
+      after_reset_items.push_back(ahb_single(1, ADDR_INSERT_PEAK, 32'(rng.next())));
+      after_reset_items.push_back(ahb_single(0, ADDR_INSERT_PEAK, 0));
+      after.delete();
+      foreach (after_reset_items[i]) begin
+        after.push_back(after_reset_items[i].id);
+      end
+      wait_fabric(delay);
+      fabric_reset(4);
+      foreach (after[i]) begin
+        ahb_wait(after[i]);
+      end
+      $display("[%0t] INSERT_PEAK clear from edge R: %s after %0d wait states, then read %0d (%0d before)", $realtime,
+               ahb_error[after[0]] ? "ERROR" : "OKAY", ahb_waits[after[0]], ahb_read_data[after[1]], peak_before);
+      if (peak_before == 0 || ahb_error[after[0]] || ahb_error[after[1]] || ahb_read_data[after[1]] !== 32'd0) begin
+        model.error($sformatf("INSERT_PEAK clear from edge R of a fabric reset got %s, then read %0d (%s), %0d before, expected OKAY and 0",
+                              ahb_error[after[0]] ? "ERROR" : "OKAY", ahb_read_data[after[1]],
+                              ahb_error[after[1]] ? "ERROR" : "OKAY", peak_before));
+      end else begin
+        model.bump("insert_peak_clears_after_fabric_reset");
+      end
+      ahb_read(4 * spare_words[0], data, error);
+    end
+    model.require("insert_peak_clears_after_fabric_reset", 2);
     model.require("insert_peak_kept_over_fabric_reset", 2);
     model.require("fabric_resets", 15);
     model.require("ahb_in_fabric_reset", 4);
diff -ruN a/tb/model/borax_model_pkg.sv b/tb/model/borax_model_pkg.sv
--- a/tb/model/borax_model_pkg.sv
+++ b/tb/model/borax_model_pkg.sv
@@ -18,6 +18,11 @@
   // Insert-queue entries, 16 credits for each of the four shards
   localparam int INSERT_QUEUE_WORDS = 64;
 
+  // Highest insert-queue level that the engine can reach. A rise needs the three fetch entries and the
+  // entry being written to hold credits as well, and a rise to 61 would need the bus to take the table in
+  // two cycles in a row, which it never does.
+  localparam int INSERT_LEVEL_LIMIT = 60;
+
   typedef bit [KEY_BITS-1:0]     key_t;
   typedef bit [HASH_BITS-1:0]    hash_t;
   typedef bit [BACKEND_BITS-1:0] backend_t;
@@ -317,6 +322,11 @@
     // because an access that the core side acknowledged as the reset came ends OKAY with the old peak.
     int           insert_peak_window_high;
 
+    // Clear of the peak in its crossing, with the highest upper bound since its data phase began
+    bit           peak_clear_open;
+    int           peak_clear_high;
+    real          peak_cleared_at;
+
     // counters
     int           count [string];
     longint       max_latency;
@@ -338,6 +348,9 @@
       insert_peak_low = 0;
       insert_peak_high = 0;
       insert_peak_window_high = 0;
+      peak_clear_open = 0;
+      peak_clear_high = 0;
+      peak_cleared_at = -1.0;
     endfunction
 
     function void error(string message);
@@ -425,12 +438,15 @@
       end
       if (request.may_insert) begin
         insert_waiting++;
-        if (insert_waiting > insert_peak_high && insert_peak_high < INSERT_QUEUE_WORDS) begin
+        if (insert_waiting > insert_peak_high && insert_peak_high < INSERT_LEVEL_LIMIT) begin
           insert_peak_high = insert_waiting;
         end
         if (insert_peak_high > insert_peak_window_high) begin
           insert_peak_window_high = insert_peak_high;
         end
+        if (peak_clear_open && insert_waiting > peak_clear_high && peak_clear_high < INSERT_LEVEL_LIMIT) begin
+          peak_clear_high = insert_waiting;
+        end
       end
 
       // classify against the flow's state
@@ -554,7 +570,7 @@
         if (set_installs.exists(set_index(flow)) && set_installs[set_index(flow)] > WAYS
             && table_state.may_read(flow.slot, backend, flow.window_start, now)) begin
           bump("reinstalls_seen");
-          raise_insert_peak(1);
+          raise_peak_for_install(flow);
           flow.backend = backend;
           return;
         end
@@ -569,7 +585,7 @@
       flow.fixed = 1;
       flow.backend = backend;
       flow.status = FLOW_INSTALLED;
-      raise_insert_peak(1);
+      raise_peak_for_install(flow);
       if (!set_installs.exists(set_index(flow))) begin
         set_installs[set_index(flow)] = 0;
       end
@@ -672,6 +688,34 @@
       end
     endfunction
 
+    // An install shows that the queue held an entry after the lookup that asked for it, so it raises the
+    // peak only for a lookup taken after the last clear had ended
+    function void raise_peak_for_install(flow_rec flow);
+      if (flow.window_start > peak_cleared_at) begin
+        raise_insert_peak(1);
+      end
+    endfunction
+
+    // Open a clear of the peak as its data phase begins
+    function void start_peak_clear();
+      peak_clear_open = 1;
+      peak_clear_high = (insert_waiting < INSERT_LEVEL_LIMIT) ? insert_waiting : INSERT_LEVEL_LIMIT;
+    endfunction
+
+    // Close a clear. One that was done restarts the peak from a level no higher than the bound since its
+    // data phase began. One that may have been done keeps only the upper bound.
+    function void finish_peak_clear(bit done, bit maybe, real now);
+      if (done) begin
+        insert_peak_low = 0;
+        insert_peak_high = peak_clear_high;
+        peak_cleared_at = now;
+      end else if (maybe) begin
+        insert_peak_low = 0;
+        peak_cleared_at = now;
+      end
+      peak_clear_open = 0;
+    endfunction
+
     // Start the window of a register access at the present upper bound
     function void open_peak_window();
       insert_peak_window_high = insert_peak_high;
