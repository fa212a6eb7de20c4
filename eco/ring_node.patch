--- a/rtl/ring_link.sv
+++ b/rtl/ring_link.sv
@@ -22,6 +22,7 @@
   input  logic        dropped_echo_seen,
   input  logic        acknowledge_seen,
   input  logic        main_down_seen,
+  input  logic        rst_seen,
   input  logic        ring_echo_seen,
   input  logic [31:0] answer_value
 );
@@ -33,7 +34,11 @@
   logic        slot_free;
   logic        main_down_history;
   logic        main_echo_raise;
+  logic [2:0]  shared_history;
+  logic        shared_reset;
+  logic        ring_down_raise;
   logic        ring_down_release;
+  logic        down_due;
   logic        frozen_own;
   logic        frozen_main;
   logic        phase_idle;
@@ -63,10 +68,27 @@
   // change the main side made before raising it has crossed as well.
   assign main_echo_raise = !ring_rst && !main_echo && main_down_seen && main_down_history;
 
+  // Shared reset: rst seen in four cycles in a row of ring_rst. A view of
+  // an rst that ended before ring_rst began lasts three cycles at most, so
+  // this tells a reset of both sides from a stale view.
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (!ring_rst) begin
+      shared_history <= '0;
+    end else begin
+      shared_history <= {shared_history[1:0], rst_seen};
+    end
+  end
+
+  assign shared_reset = ring_rst && rst_seen && &shared_history;
+
+  // ring_rst alone leaves the echo alone: it falls only when we see
+  // main_down low, so an echo the main side sees always answers its latest
+  // main_down. Only a shared reset clears it, which also defines it at
+  // power-up.
+  always_ff @(posedge ring_clk) begin
+    if (shared_reset) begin
       main_echo <= 1'b0;
-    end else if (main_down_seen && main_down_history) begin
+    end else if (main_echo_raise) begin
       main_echo <= 1'b1;
     end else if (!main_down_seen && !main_down_history) begin
       main_echo <= 1'b0;
@@ -74,20 +96,30 @@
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
@@ -103,17 +135,17 @@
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
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -52,6 +52,8 @@
   logic        main_down_seen;
   logic        ring_echo_seen;
   logic        dropped_echo_seen;
+  logic        rst_seen;
+  logic        ring_rst_seen;
 
   ring_link u_link (
     .ring_clk         (ring_clk),
@@ -69,6 +71,7 @@
     .dropped_echo_seen (dropped_echo_seen),
     .acknowledge_seen (acknowledge_seen),
     .main_down_seen   (main_down_seen),
+    .rst_seen         (rst_seen),
     .ring_echo_seen   (ring_echo_seen),
     .answer_value     (answer_value)
   );
@@ -81,6 +84,7 @@
     .ring_down_seen     (ring_down_seen),
     .ring_dropped_seen  (ring_dropped_seen),
     .main_echo_seen     (main_echo_seen),
+    .ring_rst_seen      (ring_rst_seen),
     .acknowledge_toggle (acknowledge_toggle),
     .main_down          (main_down),
     .ring_echo          (ring_echo),
@@ -126,6 +130,15 @@
     .q   (main_echo_seen)
   );
 
+  // Each side also sees the other's synchronized reset, to tell a reset of
+  // both sides, in which it clears its echo.
+  sync_2ff u_sync_ring_rst (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (ring_rst),
+    .q   (ring_rst_seen)
+  );
+
   // Clk to ring
   sync_2ff u_sync_acknowledge (
     .clk (ring_clk),
@@ -155,4 +168,11 @@
     .q   (dropped_echo_seen)
   );
 
+  sync_2ff u_sync_rst (
+    .clk (ring_clk),
+    .rst (1'b0),
+    .d   (rst),
+    .q   (rst_seen)
+  );
+
 endmodule
--- a/rtl/ring_server.sv
+++ b/rtl/ring_server.sv
@@ -13,6 +13,7 @@
   input  logic        ring_down_seen,
   input  logic        ring_dropped_seen,
   input  logic        main_echo_seen,
+  input  logic        ring_rst_seen,
   output logic        acknowledge_toggle,
   output logic        main_down,
   output logic        ring_echo,
@@ -29,8 +30,12 @@
   input  logic        count_out_of_step
 );
 
+  logic        main_down_raise;
+  logic        main_due;
   logic        ring_down_history;
   logic        ring_echo_raise;
+  logic [2:0]  shared_history;
+  logic        shared_reset;
   logic        frozen;
   logic        pending;
   logic        capture;
@@ -41,14 +46,28 @@
   logic [31:0] counter [4];
 
   // Own reset handshake
+  // main_down rises only while the echo is seen low, so every echo seen
+  // with main_down up answers this handshake. A reset that finds the echo of
+  // the last handshake still up waits in main_due, which freezes this side
+  // as main_down would.
+  assign main_down_raise = (rst || main_due) && !main_echo_seen;
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (main_down_raise) begin
       main_down <= 1'b1;
-    end else if (main_down && main_echo_seen && !acknowledge_toggle) begin
+    end else if (main_down && !rst && main_echo_seen && !acknowledge_toggle) begin
       main_down <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      main_due <= !main_down && main_echo_seen;
+    end else if (!main_echo_seen) begin
+      main_due <= 1'b0;
+    end
+  end
+
   // Ring reset seen from here
   always_ff @(posedge clk) begin
     ring_down_history <= ring_down_seen;
@@ -58,10 +77,22 @@
   // toggled just before it has crossed as well and is counted.
   assign ring_echo_raise = !rst && !ring_echo && ring_down_seen && ring_down_history;
 
+  // Shared reset: ring_rst seen in four cycles in a row of rst
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (!rst) begin
+      shared_history <= '0;
+    end else begin
+      shared_history <= {shared_history[1:0], ring_rst_seen};
+    end
+  end
+
+  assign shared_reset = rst && ring_rst_seen && &shared_history;
+
+  // rst alone leaves the echo alone, as ring_link does with its own.
+  always_ff @(posedge clk) begin
+    if (shared_reset) begin
       ring_echo <= 1'b0;
-    end else if (ring_down_seen && ring_down_history) begin
+    end else if (ring_echo_raise) begin
       ring_echo <= 1'b1;
     end else if (!ring_down_seen && !ring_down_history) begin
       ring_echo <= 1'b0;
@@ -69,7 +100,7 @@
   end
 
   // Request execution
-  assign frozen = rst || main_down || main_echo_seen || ring_down_seen || ring_echo;
+  assign frozen = rst || main_down || main_due || main_echo_seen || ring_down_seen || ring_echo;
   assign pending = request_seen != acknowledge_toggle;
   assign capture = !frozen && pending && !load_valid && !read_valid;
   assign close = (load_valid && load_done) || (read_valid && !frozen);
