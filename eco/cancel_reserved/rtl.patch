--- a/rtl/rg_ingress.sv
+++ b/rtl/rg_ingress.sv
@@ -92,7 +92,9 @@
   );
 
   // Bits 31:28 of a message are reserved. Their OR is held beside in_data and
-  // turns the message into a format reject.
+  // turns a new order or a kind 2 or 3 message into a format reject. An order
+  // cancel is checked as if they were zero, since gateways carry a cancel
+  // reason code there and a rejected cancel would leave its order live.
   logic         in_reserved;
 
   always_ff @(posedge in_clk) begin
@@ -123,7 +125,7 @@
 
   always_comb begin
     groups = 4'd0;
-    format_error = in_kind[1] | in_reserved;
+    format_error = in_kind[1] | (in_reserved & ~in_kind[0]);
     for (int i = 0; i < 4; i++) begin
       leg_active[i] = 2'(i) <= in_legs;
       leg_group[i] = in_data[64 + 16 * i + 14 +: 2];
