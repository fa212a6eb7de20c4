--- a/tb/nvme_tx_digest_tb_regions.sv
+++ b/tb/nvme_tx_digest_tb_regions.sv
@@ -0,0 +1,93 @@
+// Region checks on the beats that the digest writer writes
+`timescale 1ns/1ps
+
+// A unit comes as a packed unit_t of 21 bits, taken by position, because a
+// netlist has no digest_pkg to import.
+module nvme_tx_digest_tb_regions #(
+  parameter int UNITS = 2,
+  parameter int UNIT_BITS = 21
+) (
+  input logic                   clk,
+  input logic                   rst,
+  input logic                   stall,
+  input logic                   s9_valid,
+  input logic                   live,
+  input logic [6:0]             count,
+  input logic [UNITS-1:0][20:0] units
+);
+
+  localparam int ACTIVE = 20;
+  localparam int HIGH = 8;
+  localparam int ENDS = 6;
+
+  initial begin
+    if (UNIT_BITS != 21) begin
+      $error("region checks: unit_t has %0d bits, not 21", UNIT_BITS);
+    end
+  end
+
+  logic       active;
+  logic       ends;
+  logic [6:0] after_high;
+  longint     written = 0;
+  longint     not_live = 0;
+  longint     open_partial = 0;
+  longint     lane_ends = 0;
+
+  // Stage 9 writes its beat at every edge without a stall. Bubbles keep the
+  // units of an older pass and are not checked.
+  always @(posedge clk) begin
+    if (!rst && s9_valid && !stall) begin
+      written++;
+      if (!live) begin
+        not_live++;
+      end
+      for (int unit = 0; unit < UNITS; unit++) begin
+        active = units[unit][ACTIVE];
+        ends = units[unit][ENDS];
+        after_high = {1'b0, units[unit][HIGH +: 6]} + 7'd1;
+
+        // The byte select of survivor 30 leaves out the live and active terms.
+        if (ends && !(live && active)) begin
+          $error("region checks: unit %0d ends a region in a beat with live %0b and active %0b", unit, live,
+                 active);
+        end
+
+        // Survivor 14 takes every region of lane 1 as ending, which writes
+        // nothing while an open region runs to the last valid byte.
+        if (active && !ends && after_high < count) begin
+          $error("region checks: unit %0d leaves a region open at byte %0d of a beat of %0d bytes", unit,
+                 after_high - 7'd1, count);
+        end
+
+        if (active && !ends && count < 7'd64) begin
+          open_partial++;
+        end
+        if (unit > 0 && active && ends) begin
+          lane_ends++;
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("regions checked: %0d written beats, %0d not live, %0d regions left open in a partial beat, %0d lane regions ending",
+             written, not_live, open_partial, lane_ends);
+  end
+
+endmodule
+
+// The sign-off's bench may not reach inside the block, so this file stays out
+// of the bench's file list, and make region-bench builds the bench with it.
+bind digest_writer nvme_tx_digest_tb_regions #(
+  .UNITS     (FOLD_LANES + 1),
+  .UNIT_BITS ($bits(unit_t))
+) u_region_checks (
+  .clk      (clk),
+  .rst      (rst),
+  .stall    (stall),
+  .s9_valid (s9_valid),
+  .live     (s9_pass.live),
+  .count    (s9_pass.count),
+  .units    (s9_units)
+);
