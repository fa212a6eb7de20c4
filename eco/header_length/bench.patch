--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
     "seconds": 5,
     "plusargs": [
       "+test=workload",
-      "+test=pdu_types,replay_errors,next_header",
+      "+test=pdu_types,replay_errors,next_header,short_headers",
       "+test=small_pdus,backpressure",
       "+test=gap_sweep",
       "+test=cut_lengths",
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -12,7 +12,7 @@
   "seconds": 5,
   "plusargs": [
     "+test=workload",
-    "+test=pdu_types,replay_errors,next_header",
+    "+test=pdu_types,replay_errors,next_header,short_headers",
     "+test=small_pdus,backpressure",
     "+test=gap_sweep",
     "+test=cut_lengths",
--- a/tb/nvme_tx_digest_tb_tests.svh
+++ b/tb/nvme_tx_digest_tb_tests.svh
@@ -19,6 +19,7 @@
       "next_header": test_next_header();
       "ring_drop_handshake": test_ring_drop_handshake();
       "ring_drop_slot": test_ring_drop_slot();
+      "short_headers": test_short_headers();
       default: begin
         mismatch($sformatf("unknown run %s", name));
         finish_run();
@@ -2601,3 +2602,149 @@
       ratio_reload(pair[index]);
     end
   endtask
+
+
+  // Common headers with HLEN below 24, cut before their byte 7 by a segment
+  // break or by a beat boundary inside a segment. Kinds 0 to 7 set HDGSTF
+  // with HLEN equal to the kind, kind 8 clears it with HLEN 1 to 6, and kind 9
+  // is a valid 24-byte header with HDGSTF for comparison. Four queues take the
+  // four places of the cut and a fifth sends between the pieces. Each broken
+  // header is followed by a replay, and the counters are read after each kind.
+  task automatic test_short_headers();
+    int          queues [$];
+    int          broken;
+    logic [31:0] counted;
+    plan.pick_queues(5, queues);
+    start_run(queues, PROFILE_MIXED);
+    broken = 0;
+    counted = model.counters[COUNT_BAD_HEADER];
+    for (int kind = 0; kind < 10; kind++) begin
+      if (kind < 8) begin
+        note($sformatf("HLEN %0d with HDGSTF set, cut after 1 to 7 bytes", kind));
+      end else if (kind == 8) begin
+        note("HLEN 1 to 6 with HDGSTF clear, cut after 1 to 7 bytes");
+      end else begin
+        note("valid headers of 24 bytes with HDGSTF set, cut after 1 to 7 bytes");
+      end
+      for (int cut = 1; cut <= 7; cut++) begin
+        for (int place = 0; place < 4; place++) begin
+          short_header_case(plan.streams[queues[place]], plan.streams[queues[4]], kind, cut, place);
+          broken += (kind < 9);
+        end
+      end
+      wait_idle();
+      check_counters();
+    end
+    if (model.counters[COUNT_BAD_HEADER] - counted != broken) begin
+      mismatch($sformatf("BAD_HEADER of the model rose by %0d for %0d broken headers",
+                         model.counters[COUNT_BAD_HEADER] - counted, broken));
+    end
+  endtask
+
+  // Places of the cut after the header's first cut bytes: 0 a segment that
+  // starts with the header, 1 a segment that ends inside or at the end of the
+  // beat in which a PDU before the header starts, 2 a beat boundary behind a
+  // PDU that starts in the same beat, 3 a beat boundary behind a PDU that
+  // began in an earlier segment. At a segment break another queue may send a
+  // segment before the rest.
+  task automatic short_header_case(pdu_stream stream, pdu_stream other, int kind, int cut, int place);
+    longint header;
+    longint earlier;
+    int     lane;
+    plan.segment(stream, stream.length() - stream.sent);
+
+    // PDU before the header
+    earlier = 0;
+    case (place)
+      1: lane = ((kind + cut) % 2 == 0) ? 64 - cut : random.range(28, 63 - cut);
+      2: lane = 64 - cut;
+      3: begin
+        earlier = random.range(1, 40);
+        lane = 64 - cut;
+      end
+      default: lane = 0;
+    endcase
+    if (place == 3) begin
+      pdu_of_length(stream, earlier + lane);
+      plan.segment(stream, earlier);
+    end else if (lane > 0) begin
+      pdu_of_length(stream, lane);
+    end
+
+    // the header, and a valid PDU behind it
+    header = stream.length();
+    if (kind < 8) begin
+      stream.add_pdu(short_type(), (cut % 2) ? 8'h01 : 8'h03, kind, random.chance(50) ? 0 : random.octet(),
+                     random.range(0, 40), 0, 8 + random.range(0, 24));
+      apart_from_digest(stream, header, kind);
+    end else if (kind == 8) begin
+      stream.add_pdu(short_type(), 8'h00, 1 + (cut + place) % 6, random.chance(50) ? 0 : random.octet(),
+                     random.range(0, 40), 0, 8 + random.range(0, 24));
+    end else if (random.chance(50)) begin
+      stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
+    end else begin
+      stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, random.range(1, 40));
+    end
+    stream.add_header_only(PDU_R2T, 24, 1);
+
+    if (place < 2) begin
+      plan.segment(stream, header + cut - stream.sent);
+      if (random.chance(50)) begin
+        plan.segment(other, random.range(1, 100));
+      end
+    end
+    plan.segment(stream, stream.length() - stream.sent, random.chance(30) ? random.range(1, 4) : 0);
+    if (kind < 9) begin
+      plan.resync(stream);
+    end
+  endtask
+
+  // Draw the type byte and the PDO and PLEN bytes again until each header
+  // byte from HLEN to HLEN+3 differs from the digest of bytes 0 to HLEN-1, so
+  // that a digest written there changes every byte it covers. HLEN 0 keeps
+  // its HLEN byte, which equals the empty region's digest byte.
+  function automatic void apart_from_digest(pdu_stream stream, longint header, int header_length);
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      logic [31:0] crc;
+      bit          clash;
+      crc = 32'hffffffff;
+      for (int index = 0; index < header_length; index++) begin
+        crc = crc32c_update(crc, stream.data[header + index]);
+      end
+      crc = ~crc;
+      clash = 0;
+      for (int index = header_length; index < header_length + 4 && index < 8; index++) begin
+        if (stream.data[header + index] == crc[8*(index - header_length) +: 8]
+            && !(index == 2 && header_length == 0)) begin
+          clash = 1;
+          if (index < 3) begin
+            stream.data[header] = short_type();
+          end else begin
+            stream.data[header + index] = random.octet();
+          end
+        end
+      end
+      if (!clash) begin
+        break;
+      end
+    end
+    for (int index = 0; index < 8; index++) begin
+      stream.gold[header + index] = stream.data[header + index];
+    end
+  endfunction
+
+  function automatic logic [7:0] short_type();
+    logic [7:0] types [$];
+    types = '{PDU_IC_REQ, PDU_IC_RESP, PDU_H2C_TERM, PDU_C2H_TERM, PDU_CAPSULE_CMD, PDU_CAPSULE_RESP,
+              PDU_H2C_DATA, PDU_C2H_DATA, PDU_R2T};
+    return types[random.range(0, types.size() - 1)];
+  endfunction
+
+  // A valid PDU of length bytes, at least 28, with its digests
+  function automatic void pdu_of_length(pdu_stream stream, int length);
+    if (length < 33) begin
+      stream.add_header_only(PDU_CAPSULE_RESP, length - 4, 1);
+    end else begin
+      stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, length - 32);
+    end
+  endfunction
