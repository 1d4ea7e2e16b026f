diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 6efb9dc..7dfed1f 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -28,6 +28,10 @@ module reg_port (
   logic       request_level;
   logic       done_sync;
   logic       accept;
+  logic       flush_level;    // raised by the domain reset, held until the core answers
+  logic       flush_core;     // flush as the core samples it, sent back as the answer
+  logic       flush_seen;
+  logic       draining;       // flush not yet gone round both ways
 
   // REQUEST HISTORY
   // The domain reset ends four edges after cfg_rst_n rises. A request seen low
@@ -37,8 +41,24 @@ module reg_port (
     request_low <= {request_low[2:0], !cfg_req};
   end
 
+  // FLUSH
+  // A short reset can fall between two core edges, so the core may never see the request drop.
+  // No new request is taken until the flush has reached the core and its end has come back,
+  // because the core has then sampled the request low, whatever the ratio of the clocks.
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      flush_level <= 1'b1;
+      draining <= 1'b1;
+    end else begin
+      if (flush_seen)
+        flush_level <= 1'b0;
+      if (!flush_level && !flush_seen)
+        draining <= 1'b0;
+    end
+  end
+
   // HANDSHAKE
-  assign accept = !cfg_rst && state == IDLE && cfg_req && armed && !done_sync;
+  assign accept = !cfg_rst && !draining && state == IDLE && cfg_req && armed && !done_sync;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
@@ -100,4 +120,16 @@ module reg_port (
     .q   (done_sync)
   );
 
+  sync_bit u_sync_flush (
+    .clk (clk),
+    .d   (flush_level),
+    .q   (flush_core)
+  );
+
+  sync_bit u_sync_flush_seen (
+    .clk (cfg_clk),
+    .d   (flush_core),
+    .q   (flush_seen)
+  );
+
 endmodule
