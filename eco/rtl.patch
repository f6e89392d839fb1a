diff -ru a/rtl/cluster/ahb_core_port.sv b/rtl/cluster/ahb_core_port.sv
--- a/rtl/cluster/ahb_core_port.sv
+++ b/rtl/cluster/ahb_core_port.sv
@@ -26,7 +26,8 @@
   input  logic [31:0]           install_count,
   input  logic [31:0]           lookup_count,
   input  logic [6:0]            insert_level,
-  input  logic [6:0]            insert_peak
+  input  logic [6:0]            insert_peak,
+  output logic                  clear_peak
 );
 
   typedef enum logic [2:0] {
@@ -186,6 +187,10 @@
     end
   end
 
+  // A write to a core register clears INSERT_PEAK: the fabric side lets
+  // no other register write through
+  assign clear_peak = (state_q == START) && address_q[12] && write_q;
+
   assign acknowledge        = acknowledge_q;
   assign busy               = busy_q;
   assign response_read_data = read_data_q;
diff -ru a/rtl/cluster/ahb_slave.sv b/rtl/cluster/ahb_slave.sv
--- a/rtl/cluster/ahb_slave.sv
+++ b/rtl/cluster/ahb_slave.sv
@@ -31,7 +31,7 @@
   input  logic [31:0] response_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4246_4302;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -99,6 +99,7 @@
   logic is_id;
   logic is_status;
   logic is_core_register;
+  logic is_peak;
   logic is_register;
   logic transfer_error;
   logic core_access;
@@ -114,9 +115,10 @@
   assign is_id            = (haddr == 16'h1000);
   assign is_status        = (haddr == 16'h1004);
   assign is_core_register = (haddr == 16'h1100) || (haddr == 16'h1104) || (haddr == 16'h1108) || (haddr == 16'h110c);
+  assign is_peak          = (haddr == 16'h110c);
   assign is_register      = is_id || is_status || is_core_register;
   assign transfer_error   = !size_legal || !aligned || !(is_table || is_register)
-                         || (is_register && (hwrite || (hsize != 3'd2)));
+                         || (is_register && ((hwrite && !is_peak) || (hsize != 3'd2)));
   assign core_access      = is_table || is_core_register;
 
   // Raise the request only while the core side is idle. After a fabric
diff -ru a/rtl/cluster/borax_cluster.sv b/rtl/cluster/borax_cluster.sv
--- a/rtl/cluster/borax_cluster.sv
+++ b/rtl/cluster/borax_cluster.sv
@@ -525,6 +525,7 @@
   logic [31:0] install_count;
   logic [31:0] lookup_count;
   logic [6:0]  insert_peak;
+  logic        clear_peak;
 
   status_registers u_status (
     .clk              (clk_core),
@@ -532,6 +533,7 @@
     .lookup_accepted  (lookup_accepted),
     .install_accepted (install_accepted),
     .insert_level     (insert_level),
+    .clear_peak       (clear_peak),
     .install_count    (install_count),
     .lookup_count     (lookup_count),
     .insert_peak      (insert_peak)
@@ -592,7 +594,8 @@
     .install_count      (install_count),
     .lookup_count       (lookup_count),
     .insert_level       (insert_level),
-    .insert_peak        (insert_peak)
+    .insert_peak        (insert_peak),
+    .clear_peak         (clear_peak)
   );
 
   // Shards, each with its own reset synchronizer
diff -ru a/rtl/cluster/status_registers.sv b/rtl/cluster/status_registers.sv
--- a/rtl/cluster/status_registers.sv
+++ b/rtl/cluster/status_registers.sv
@@ -8,6 +8,7 @@
   input  logic [PIPES-1:0]  lookup_accepted,
   input  logic [SHARDS-1:0] install_accepted,
   input  logic [6:0]        insert_level,
+  input  logic              clear_peak,
   output logic [31:0]       install_count,
   output logic [31:0]       lookup_count,
   output logic [6:0]        insert_peak
@@ -44,7 +45,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       insert_peak_q <= '0;
-    end else if (insert_level > insert_peak_q) begin
+    end else if (clear_peak || (insert_level > insert_peak_q)) begin
       insert_peak_q <= insert_level;
     end
   end
