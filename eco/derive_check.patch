--- rtl/cfp_cfg_ring.sv
+++ rtl/cfp_cfg_ring.sv
@@ -48,7 +48,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       load_count <= '0;
-    end else if (ring_load) begin
+    end else if (ring_load && load_count != 8'hFF) begin
       load_count <= load_count + 8'd1;
     end
   end
