--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -388,7 +388,7 @@
     end
     row_tilt = 16'(positions[0]) - 16'(positions[2]);
     column_tilt = 16'(positions[1]) - 16'(positions[3]);
-    check = '0;
+    check = 4'b1111;
     for (int i = 11; i >= 0; i--) begin
       check = {check[2:0], 1'b0} ^ ((check[3] ^ pressure_bits[i]) ? 4'b0011 : 4'b0000);
     end
