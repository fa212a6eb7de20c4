--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -7,6 +7,8 @@
 );
 
   logic reset_n_synced;
+  logic reset_synced;
+  logic port_test_n;
 
   sync_2ff #(
     .WIDTH (1)
@@ -17,7 +19,22 @@
     .q   (reset_n_synced)
   );
 
-  // In scan mode the tester drives the reset port straight through.
-  assign rst = scan_mode ? ~reset_n_in : ~reset_n_synced;
+  assign reset_synced = ~reset_n_synced;
+
+  // In scan mode the tester drives the reset port straight through. The bypass is built
+  // from kit cells because synthesis otherwise may add a term in which the raw port
+  // passes while scan_mode is low, and that path reaches every register.
+  NAND2x1_ASAP7_75t_L u_port_test (
+    .A (reset_n_in),
+    .B (scan_mode),
+    .Y (port_test_n)
+  );
+
+  OA21x2_ASAP7_75t_L u_bypass (
+    .A1 (reset_synced),
+    .A2 (scan_mode),
+    .B  (port_test_n),
+    .Y  (rst)
+  );
 
 endmodule
--- a/tb/cells/NAND2x1_ASAP7_75t_L.sv
+++ b/tb/cells/NAND2x1_ASAP7_75t_L.sv
@@ -0,0 +1,10 @@
+// Behavioural model of the kit's NAND2x1_ASAP7_75t_L, for our own simulator runs only
+module NAND2x1_ASAP7_75t_L (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = ~(A & B);
+
+endmodule
--- a/tb/cells/OA21x2_ASAP7_75t_L.sv
+++ b/tb/cells/OA21x2_ASAP7_75t_L.sv
@@ -0,0 +1,11 @@
+// Behavioural model of the kit's OA21x2_ASAP7_75t_L, for our own simulator runs only
+module OA21x2_ASAP7_75t_L (
+  input  logic A1,
+  input  logic A2,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = (A1 | A2) & B;
+
+endmodule
