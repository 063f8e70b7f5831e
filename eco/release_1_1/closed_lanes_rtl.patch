diff -ruN a/rtl/pseudo_channel.sv b/rtl/pseudo_channel.sv
--- a/rtl/pseudo_channel.sv
+++ b/rtl/pseudo_channel.sv
@@ -70,6 +70,7 @@
   logic steered_valid;
   logic steered_first;
   logic rd_slip_phy;
+  logic [TSV_LANES-1:0] steered_lanes;
 
   // phy input registers
   always_ff @(posedge clk_phy) begin
@@ -123,13 +124,18 @@
   end
 
   write_steering u_write_steering (
-    .clk   (clk_core),
-    .reset (core_reset),
-    .map   (write_map),
-    .data  (wr_data_out),
-    .lanes (tsv_wr_lane)
+    .clk    (clk_core),
+    .reset  (core_reset),
+    .enable (enable),
+    .map    (write_map),
+    .data   (wr_data_out),
+    .lanes  (steered_lanes)
   );
 
+  // The lane registers hold every write lane of a closed channel low. In
+  // shift they carry the chains, so the ports are held low after them.
+  assign tsv_wr_lane = steered_lanes & {TSV_LANES{!scan_en}};
+
   assign err_parity = parity_error_out;
 
   // tsv capture registers
diff -ruN a/rtl/write_steering.sv b/rtl/write_steering.sv
--- a/rtl/write_steering.sv
+++ b/rtl/write_steering.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic reset,
+  input  logic enable,
   input  logic [GROUPS*2*POS_BITS-1:0] map,
   input  logic [HALF_BITS-1:0] data,
   output logic [TSV_LANES-1:0] lanes
@@ -71,8 +72,9 @@
     end
   end
 
+  // a closed channel drives no write lane, from the edge on which its valid falls
   always_ff @(posedge clk) begin
-    lanes <= steered;
+    lanes <= enable ? steered : '0;
   end
 
 endmodule
