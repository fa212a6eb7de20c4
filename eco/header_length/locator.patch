--- a/rtl/pdu_locator.sv
+++ b/rtl/pdu_locator.sv
@@ -436,6 +436,7 @@
   logic        current_bad;
   logic        flags_known;
   logic        hlen_known;
+  logic        hlen_whole;
   logic        flag_h;
   logic        flag_d;
   logic signed [10:0] header_end;
@@ -482,6 +483,11 @@
   assign current_bad = cut && current_known && !header_valid(current);
   assign flags_known = !cut || seen >= 4'd2 || count >= 7'd1;
   assign hlen_known = !cut || seen >= 4'd3 || count >= 7'(4'd3 - seen);
+
+  // A header with HLEN below 24 is invalid, so its region never ends and its
+  // digest is never written, also in beats before the one that shows it bad.
+  // The compare needs the HLEN byte alone, so it settles before the header end sum.
+  assign hlen_whole = current.hlen >= 8'd24;
   assign flag_h = flags_known && current.flags[0];
   assign flag_d = flags_known && current.flags[1];
 
@@ -541,7 +547,7 @@
   logic pending_data;
 
   assign current_header = current_live && count != 7'd0 && flag_h && (!hlen_known || header_end > 0);
-  assign current_header_ends = hlen_known && header_end <= $signed({4'd0, count});
+  assign current_header_ends = hlen_known && hlen_whole && header_end <= $signed({4'd0, count});
   assign current_data = current_live && count != 7'd0 && current_known && flag_d && current.pdo != 8'd0
                         && data_start < $signed({4'd0, count}) && (!next_near_here || data_end > 0);
   assign current_data_continues = data_start < 0;
@@ -606,9 +612,11 @@
       logic [8:0] member_data_start;
       logic [8:0] member_data_end;
       logic       member_hlen_seen;
+      logic       member_hlen_whole;
       logic       member_plen_small;
 
       member_hlen_seen = {3'd0, start_at[member]} + 9'd2 < {2'd0, count};
+      member_hlen_whole = start_header[member].hlen >= 8'd24;
       member_plen_small = start_header[member].plen[31:8] == 24'd0;
       member_header_end = {3'd0, start_at[member]} + {1'b0, start_header[member].hlen};
       member_data_start = {3'd0, start_at[member]} + {1'b0, start_header[member].pdo};
@@ -617,7 +625,8 @@
 
       exists[FIRST_HEADER + 2*member] = chain_flags[4 - 2*member];
       starts_here[FIRST_HEADER + 2*member] = 1'b1;
-      ends_here[FIRST_HEADER + 2*member] = member_hlen_seen && member_header_end <= {2'd0, count};
+      ends_here[FIRST_HEADER + 2*member] = member_hlen_seen && member_hlen_whole
+                                           && member_header_end <= {2'd0, count};
       low[FIRST_HEADER + 2*member] = start_at[member];
       high[FIRST_HEADER + 2*member] = ends_here[FIRST_HEADER + 2*member] ? 6'(member_header_end - 9'd1)
                                                                         : 6'(count - 7'd1);
