--- a/tb/fretwork_model_pkg.sv
+++ b/tb/fretwork_model_pkg.sv
@@ -156,7 +156,7 @@
   function automatic logic [3:0] crc4(input logic [11:0] word);
     logic [3:0] register_value;
     logic       feedback;
-    register_value = 4'd0;
+    register_value = 4'hF;
     for (int bit_index = 11; bit_index >= 0; bit_index--) begin
       feedback = register_value[3] ^ word[bit_index];
       register_value = {register_value[2:0], 1'b0};
