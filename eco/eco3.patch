--- rtl/cfp_cfg_core.sv
+++ rtl/cfp_cfg_core.sv
@@ -47,6 +47,7 @@
 
   xfer_state_t state;
   logic        ack_sync;
+  logic        ack_fresh;
   logic        shadow_take;
   logic        underrun_flag;
   logic        mismatch_flag;
@@ -101,10 +102,19 @@
             state <= WAIT_ACK;
           end
         end
+        // Until the ring has seen the request low since the core's reset,
+        // an acknowledge can belong to a request from before the reset, with
+        // the shadow frozen since then. The core takes nothing from it: it
+        // drops the request and asks again once the acknowledge has fallen.
         WAIT_ACK: begin
           if (ack_sync) begin
             shadow_take <= shadow_valid;
-            state <= CAPTURE;
+            if (ack_fresh) begin
+              state <= CAPTURE;
+            end else begin
+              req <= 1'b0;
+              state <= IDLE;
+            end
           end
         end
         CAPTURE: begin
@@ -121,6 +131,20 @@
     end
   end
 
+  // FRESH ACKNOWLEDGE
+  // The acknowledge can only fall once the ring has seen the request low, and
+  // the core raises no request while it sees the acknowledge high. So once
+  // the acknowledge has been seen high with the request low, every later
+  // acknowledge answers a request that the ring saw rise after the reset,
+  // with the shadow loaded on the ring edges that saw the request low.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_fresh <= 1'b0;
+    end else if (ack_sync & ~req) begin
+      ack_fresh <= 1'b1;
+    end
+  end
+
   // STICKY FLAGS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
