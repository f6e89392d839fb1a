diff --git a/rtl/cluster/ahb_core_port.sv b/rtl/cluster/ahb_core_port.sv
index bff4a02..26107ed 100644
--- a/rtl/cluster/ahb_core_port.sv
+++ b/rtl/cluster/ahb_core_port.sv
@@ -25,7 +25,8 @@ module ahb_core_port (
   // core registers
   input  logic [31:0]           install_count,
   input  logic [31:0]           lookup_count,
-  input  logic [6:0]            insert_level
+  input  logic [6:0]            insert_level,
+  input  logic [6:0]            insert_peak
 );
 
   typedef enum logic [2:0] {
@@ -177,7 +178,8 @@ module ahb_core_port (
       case (address_q[3:2])
         2'd0:    read_data_q <= install_count;
         2'd1:    read_data_q <= lookup_count;
-        default: read_data_q <= {25'd0, insert_level};
+        2'd2:    read_data_q <= {25'd0, insert_level};
+        default: read_data_q <= {25'd0, insert_peak};
       endcase
     end else if ((state_q == TABLE_DATA) && !write_q) begin
       read_data_q <= address_q[2] ? table_read_data[63:32] : table_read_data[31:0];
diff --git a/rtl/cluster/ahb_slave.sv b/rtl/cluster/ahb_slave.sv
index 3a287c9..a8d1347 100644
--- a/rtl/cluster/ahb_slave.sv
+++ b/rtl/cluster/ahb_slave.sv
@@ -113,7 +113,7 @@ module ahb_slave (
   assign is_table         = (haddr[15:12] == 4'h0);
   assign is_id            = (haddr == 16'h1000);
   assign is_status        = (haddr == 16'h1004);
-  assign is_core_register = (haddr == 16'h1100) || (haddr == 16'h1104) || (haddr == 16'h1108);
+  assign is_core_register = (haddr == 16'h1100) || (haddr == 16'h1104) || (haddr == 16'h1108) || (haddr == 16'h110c);
   assign is_register      = is_id || is_status || is_core_register;
   assign transfer_error   = !size_legal || !aligned || !(is_table || is_register)
                          || (is_register && (hwrite || (hsize != 3'd2)));
diff --git a/rtl/cluster/borax_cluster.sv b/rtl/cluster/borax_cluster.sv
index 0b45c6f..37ecdc3 100644
--- a/rtl/cluster/borax_cluster.sv
+++ b/rtl/cluster/borax_cluster.sv
@@ -524,14 +524,17 @@ module borax_cluster
   // Core registers
   logic [31:0] install_count;
   logic [31:0] lookup_count;
+  logic [6:0]  insert_peak;
 
   status_registers u_status (
     .clk              (clk_core),
     .rst_n            (rst_core_sync_n),
     .lookup_accepted  (lookup_accepted),
     .install_accepted (install_accepted),
+    .insert_level     (insert_level),
     .install_count    (install_count),
-    .lookup_count     (lookup_count)
+    .lookup_count     (lookup_count),
+    .insert_peak      (insert_peak)
   );
 
   // AHB slave and its crossing
@@ -588,7 +591,8 @@ module borax_cluster
     .table_read_data    (table_read_data),
     .install_count      (install_count),
     .lookup_count       (lookup_count),
-    .insert_level       (insert_level)
+    .insert_level       (insert_level),
+    .insert_peak        (insert_peak)
   );
 
   // Shards, each with its own reset synchronizer
diff --git a/rtl/cluster/status_registers.sv b/rtl/cluster/status_registers.sv
index e389e63..9ba8096 100644
--- a/rtl/cluster/status_registers.sv
+++ b/rtl/cluster/status_registers.sv
@@ -7,8 +7,10 @@ module status_registers
   input  logic              rst_n,
   input  logic [PIPES-1:0]  lookup_accepted,
   input  logic [SHARDS-1:0] install_accepted,
+  input  logic [6:0]        insert_level,
   output logic [31:0]       install_count,
-  output logic [31:0]       lookup_count
+  output logic [31:0]       lookup_count,
+  output logic [6:0]        insert_peak
 );
 
   logic [31:0] install_count_q;
@@ -36,7 +38,19 @@ module status_registers
     end
   end
 
+  // Highest insert-queue level since the core reset
+  logic [6:0] insert_peak_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      insert_peak_q <= '0;
+    end else if (insert_level > insert_peak_q) begin
+      insert_peak_q <= insert_level;
+    end
+  end
+
   assign install_count = install_count_q;
   assign lookup_count  = lookup_count_q;
+  assign insert_peak   = insert_peak_q;
 
 endmodule
