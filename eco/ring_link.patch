--- a/rtl/ring_link.sv
+++ b/rtl/ring_link.sv
@@ -33,7 +33,9 @@
   logic        slot_free;
   logic        main_down_history;
   logic        main_echo_raise;
+  logic        ring_down_raise;
   logic        ring_down_release;
+  logic        down_due;
   logic        frozen_own;
   logic        frozen_main;
   logic        phase_idle;
@@ -74,20 +76,30 @@
   end
 
   // Own reset handshake
-  // ring_down may rise again while the echo of an earlier handshake is
-  // still seen, and then fall at once. That is safe because the main side
-  // keeps its toggle equal to ours until it drops its echo, and no phase
-  // opens here before then.
+  // ring_down rises only while the echo is seen low, so every echo seen
+  // with ring_down up answers this handshake. A reset that comes while the
+  // echo of the last handshake is still seen waits in down_due: the main
+  // side may already have dropped that echo and be running, and a released
+  // ring_down that it never saw would skip its freeze.
+  assign ring_down_raise = (ring_rst || down_due) && !ring_echo_seen;
   assign ring_down_release = ring_down && !ring_rst && ring_echo_seen;
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (ring_down_raise) begin
       ring_down <= 1'b1;
     end else if (ring_down_release) begin
       ring_down <= 1'b0;
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      down_due <= !ring_down && ring_echo_seen;
+    end else if (!ring_echo_seen) begin
+      down_due <= 1'b0;
+    end
+  end
+
   // A request taken while we were frozen by our own reset is lost if
   // ring_rst comes again before its phase opens. ring_dropped, which ring_rst
   // sets rather than clears, reports it to the main side and stays up until
@@ -103,17 +115,17 @@
   end
 
   // Phase state
-  assign frozen_own = ring_rst || ring_down || ring_echo_seen;
+  assign frozen_own = ring_rst || ring_down || down_due || ring_echo_seen;
   assign frozen_main = main_down_seen || main_echo;
   assign phase_idle = request_toggle == acknowledge_seen;
   assign closure = held && opened && phase_idle;
 
-  // While our own handshake runs, a request is taken into hold only when
-  // the main side cannot be capturing the held word: the phase is idle, or
-  // its echo shows that it is frozen. ring_clk may be the faster clock.
-  assign accept = request_here && !ring_rst && !frozen_main && !held
-                  && (frozen_own ? (phase_idle || ring_echo_seen) && !ring_dropped && !dropped_echo_seen
-                                 : phase_idle);
+  // The request word is written only while the phase is idle, so it holds
+  // from the toggle until the acknowledge returns at any clock ratio. An
+  // echo seen here may be older than the main side's state and proves
+  // nothing about a capture there.
+  assign accept = request_here && !ring_rst && !frozen_main && !held && phase_idle
+                  && !(frozen_own && (ring_dropped || dropped_echo_seen));
   assign open_held = held && !opened && !frozen_own && !frozen_main && phase_idle;
   assign open_phase = (accept && !frozen_own) || open_held;
   assign incoming_error = request_here && !ring_rst && !accept;
