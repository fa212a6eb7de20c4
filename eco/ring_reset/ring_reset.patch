--- a/rtl/ring_link.sv
+++ b/rtl/ring_link.sv
@@ -54,6 +54,11 @@
   logic [63:0] incoming_error_word;
   logic        answer_valid;
   logic [63:0] answer_word;
+  logic        answer_counted;
+  logic        open_load_dropped;
+  logic [1:0]  drops_owed;
+  logic [1:0]  new_drops;
+  logic        raise_report;
 
   // Word decode
   assign request_here = ring_in_valid && ring_in_data[63:58] == ring_node_id && !ring_in_data[57];
@@ -120,20 +125,6 @@
     end
   end
 
-  // A request taken while we were frozen by our own reset is lost if
-  // ring_rst comes again before its phase opens. ring_dropped, which ring_rst
-  // sets rather than clears, reports it to the main side and stays up until
-  // echoed there. No request is taken into that state while it is busy.
-  always_ff @(posedge ring_clk) begin
-    if (ring_rst && main_down_seen) begin
-      ring_dropped <= 1'b0;
-    end else if (ring_rst && held && !opened) begin
-      ring_dropped <= 1'b1;
-    end else if (dropped_echo_seen) begin
-      ring_dropped <= 1'b0;
-    end
-  end
-
   // Phase state
   assign frozen_own = ring_rst || ring_down || down_due || ring_echo_seen;
   assign frozen_main = main_down_seen || main_echo;
@@ -143,17 +134,64 @@
   // The request word is written only while the phase is idle, so it holds
   // from the toggle until the acknowledge returns at any clock ratio. An
   // echo seen here may be older than the main side's state and proves
-  // nothing about a capture there.
+  // nothing about a capture there. A request is refused while a dropped
+  // load waits for its verdict, or while two drops wait to be reported,
+  // which bounds drops_owed at two.
   assign accept = request_here && !ring_rst && !frozen_main && !held && phase_idle
-                  && !(frozen_own && (ring_dropped || dropped_echo_seen));
+                  && !open_load_dropped && !drops_owed[1];
   assign open_held = held && !opened && !frozen_own && !frozen_main && phase_idle;
   assign open_phase = (accept && !frozen_own) || open_held;
   assign incoming_error = request_here && !ring_rst && !accept;
 
-  // ring_rst leaves the toggle alone. It is cleared only when we echo a main
-  // reset, while the main side is frozen.
+  // Drops
+  // ring_rst drops the held request and an answer waiting for the slot.
+  // Each is counted in RING_DROPPED unless it is a load that the main side
+  // has written: we count an unopened request, a read and a lost error
+  // answer ourselves. A load dropped with its phase open is the main side's
+  // to count, unless the main side was in its own reset handshake, which
+  // leaves the phase open until we echo its reset. Then we count it.
+  assign new_drops = 2'(ring_rst && held && (!opened || request_word[56]))
+                     + 2'(ring_rst && answer_valid && answer_counted)
+                     + 2'(main_echo_raise && open_load_dropped && !phase_idle);
+
+  always_ff @(posedge ring_clk) begin
+    if (shared_reset) begin
+      open_load_dropped <= 1'b0;
+    end else if (ring_rst && held && opened && !request_word[56] && !phase_idle) begin
+      open_load_dropped <= 1'b1;
+    end else if (main_echo_raise || phase_idle) begin
+      open_load_dropped <= 1'b0;
+    end
+  end
+
+  // Drops are reported one at a time on ring_dropped, which stays up until
+  // echoed. A reset of both sides clears the counter, so it clears the
+  // drops still owed as well.
+  assign raise_report = drops_owed != 2'd0 && !ring_dropped && !dropped_echo_seen;
+
+  always_ff @(posedge ring_clk) begin
+    if (shared_reset) begin
+      drops_owed <= 2'd0;
+    end else begin
+      drops_owed <= drops_owed + new_drops - 2'(raise_report);
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (shared_reset) begin
+      ring_dropped <= 1'b0;
+    end else if (raise_report) begin
+      ring_dropped <= 1'b1;
+    end else if (dropped_echo_seen) begin
+      ring_dropped <= 1'b0;
+    end
+  end
+
+  // ring_rst leaves the toggle alone. It is cleared when we echo a main
+  // reset, while the main side is frozen, and in a reset of both sides,
+  // which also defines it at power-up.
   always_ff @(posedge ring_clk) begin
-    if (main_echo_raise) begin
+    if (main_echo_raise || shared_reset) begin
       request_toggle <= 1'b0;
     end else if (open_phase) begin
       request_toggle <= !request_toggle;
@@ -212,17 +250,20 @@
       if (internal_valid) begin
         answer_valid <= 1'b1;
         answer_word <= internal_word;
+        answer_counted <= !closure || request_word[56];
       end
     end else if (answer_valid) begin
       ring_out_valid <= 1'b1;
       ring_out_data <= answer_word;
       answer_valid <= internal_valid || incoming_error;
       answer_word <= internal_valid ? internal_word : incoming_error_word;
+      answer_counted <= !internal_valid || !closure || request_word[56];
     end else if (internal_valid) begin
       ring_out_valid <= 1'b1;
       ring_out_data <= internal_word;
       answer_valid <= incoming_error;
       answer_word <= incoming_error_word;
+      answer_counted <= 1'b1;
     end else begin
       ring_out_valid <= incoming_error;
       ring_out_data <= incoming_error_word;
--- a/rtl/ring_server.sv
+++ b/rtl/ring_server.sv
@@ -41,7 +41,9 @@
   logic        capture;
   logic        read_valid;
   logic        close;
+  logic        own_reset;
   logic [1:0]  count_ring_dropped;
+  logic [1:0]  dropped_increment;
   logic [1:0]  increment [4];
   logic [31:0] counter [4];
 
@@ -136,12 +138,17 @@
   end
 
   // rst leaves the toggle alone. It is cleared once ring_link has cleared
-  // its own in our handshake. In a ring reset handshake it follows
-  // request_seen, which closes an open phase without executing it.
+  // its own in our handshake, and in a reset of both sides, as ring_link's
+  // is. In a ring reset handshake it follows
+  // request_seen, which closes an open phase without executing it, except
+  // during our own reset handshake: the phase then stays open, which tells
+  // ring_link that a load it dropped was not written.
+  assign own_reset = rst || main_down || main_due;
+
   always_ff @(posedge clk) begin
-    if (main_down && main_echo_seen) begin
+    if ((main_down && main_echo_seen) || shared_reset) begin
       acknowledge_toggle <= 1'b0;
-    end else if (ring_echo_raise || ring_echo) begin
+    end else if ((ring_echo_raise || ring_echo) && !own_reset) begin
       acknowledge_toggle <= request_seen;
     end else if (close) begin
       acknowledge_toggle <= !acknowledge_toggle;
@@ -149,19 +156,26 @@
   end
 
   // Ring drops
+  // rst holds the echo rather than clearing it, so a report is counted
+  // once, after the counter's own reset.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (shared_reset) begin
       dropped_echo <= 1'b0;
-    end else begin
+    end else if (!rst) begin
       dropped_echo <= ring_dropped_seen;
     end
   end
 
-  // A request dropped by ring_rst is counted when its phase is still open as
-  // we echo the ring reset, or when ring_link reports one that it held
-  // unopened. Both can fall in one cycle, so this counter may add two.
-  assign count_ring_dropped = main_down ? 2'd0
-                              : 2'(ring_echo_raise && pending) + 2'(ring_dropped_seen && !dropped_echo);
+  // We count a load whose phase is still open as we echo the ring reset,
+  // and every drop that ring_link reports. Both can fall in one cycle, so
+  // the counter may add two. The sum is registered, which keeps the
+  // counter's increment as short as the other counters'.
+  assign count_ring_dropped = 2'(ring_echo_raise && pending && !own_reset && !request_word[56])
+                              + 2'(!rst && ring_dropped_seen && !dropped_echo);
+
+  always_ff @(posedge clk) begin
+    dropped_increment <= count_ring_dropped;
+  end
 
   // Counters
   // The saturated sums come from the counter alone, so the late count pulses
@@ -169,7 +183,7 @@
   assign increment[0] = {1'b0, count_seq_mismatch};
   assign increment[1] = {1'b0, count_bad_header};
   assign increment[2] = {1'b0, count_out_of_step};
-  assign increment[3] = count_ring_dropped;
+  assign increment[3] = dropped_increment;
 
   for (genvar index = 0; index < 4; index++) begin : gen_counter
     logic [31:0] plus_one;
