--- a/rtl/rg_ingress.sv
+++ b/rtl/rg_ingress.sv
@@ -91,8 +91,13 @@
     .gated_clk (in_clk)
   );
 
+  // Bits 31:28 of a message are reserved. Their OR is held beside in_data and
+  // turns the message into a format reject.
+  logic         in_reserved;
+
   always_ff @(posedge in_clk) begin
     in_data <= gw_data;
+    in_reserved <= |gw_data[31:28];
   end
 
   // DECODE
@@ -118,7 +123,7 @@
 
   always_comb begin
     groups = 4'd0;
-    format_error = in_kind[1];
+    format_error = in_kind[1] | in_reserved;
     for (int i = 0; i < 4; i++) begin
       leg_active[i] = 2'(i) <= in_legs;
       leg_group[i] = in_data[64 + 16 * i + 14 +: 2];
