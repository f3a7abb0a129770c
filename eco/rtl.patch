diff -ru rtl/cfp.sv rtl/cfp.sv
--- rtl/cfp.sv	2026-12-26 13:59:02.977929208 +0000
+++ rtl/cfp.sv	2026-12-26 13:59:03.218151935 +0000
@@ -28,9 +28,7 @@
   logic core_rst_sync_n;
   logic core_port_enable;  // synchronizer output, ahead of the test bypass
   logic ring_rst_sync_n;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic ring_synced_n;     // the ring ports need no forcing
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic ring_synced_n;     // synchronizer output, ahead of the test bypass
 
   cfp_reset_sync u_core_reset_sync (
     .clk       (clk_core),
@@ -54,6 +52,7 @@
   logic [1:0]  status;
   logic [58:0] shadow;
   logic        shadow_valid;
+  logic        shadow_valid_core;
   logic        cfg_ready;
   logic        first_held;
   logic [4:0]  ens_len;
@@ -80,6 +79,14 @@
     .ack          (ack)
   );
 
+  // The core sees the shadow as valid only while the ring reset is released
+  // at its synchronizer. That output falls as soon as ring_rst_n is asserted,
+  // whereas the ring's registers clear only on its second ring_clk edge, so a
+  // core that leaves reset in between cannot take the old shadow. The core
+  // samples the flag under the synchronized acknowledge into a single
+  // register, as before.
+  assign shadow_valid_core = shadow_valid & ring_synced_n;
+
   // INPUT AND BANKS
   logic                iq_ready_q;
   logic                vld_s;
@@ -162,7 +169,7 @@
     .scan_en       (scan_en),
     .ack           (ack),
     .shadow        (shadow),
-    .shadow_valid  (shadow_valid),
+    .shadow_valid  (shadow_valid_core),
     .first_held    (first_held),
     .grp_start     (grp_start),
     .grp_end       (grp_end),
diff -ru rtl/cfp_lane.sv rtl/cfp_lane.sv
--- rtl/cfp_lane.sv	2026-12-26 13:59:02.978446045 +0000
+++ rtl/cfp_lane.sv	2026-12-26 13:59:03.218554836 +0000
@@ -417,9 +417,20 @@
     .rdata (bank_rdata[2])
   );
 
-  // One access per bank and cycle
+  // One access per bank and cycle. The registers hold their power-up values
+  // until the first edge that sees the domain in reset, so the check starts
+  // after that edge. The flag feeds only the assertions, and synthesis
+  // removes it.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n & reset_seen) begin
       for (int b = 0; b < 3; b++) begin
         assert (!(rd_hit[b] & wr_hit[b]));
         assert (!(rd_hit[b] & drain_hit[b]));
