diff --git a/rtl/fec_parser.sv b/rtl/fec_parser.sv
--- a/rtl/fec_parser.sv
+++ b/rtl/fec_parser.sv
@@ -148,7 +148,8 @@
       4'd1: begin
         if (!last) begin
           code = 4'd4;
-        end else if ((h[59:58] == 2'd3) || (h[56:53] == 4'd0) || (h[52:46] == 7'd0) || !mask_ok(h)) begin
+        end else if ((h[59:58] == 2'd3) || (h[56:53] == 4'd0) || (h[52:46] == 7'd0) || (h[45:39] == 7'd0)
+                     || !mask_ok(h)) begin
           code = 4'd2;
         end
       end
