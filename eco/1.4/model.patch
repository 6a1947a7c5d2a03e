--- a/tb/fretwork_model_pkg.sv
+++ b/tb/fretwork_model_pkg.sv
@@ -7,6 +7,10 @@
   localparam int COLUMNS = 40;
   localparam int HALF_BITS = 32;
 
+  // ID register
+  localparam int REVISION = 1;
+  localparam logic [31:0] ID_WORD = {12'd0, 4'(REVISION), 8'(GROUPS), 8'(LANES)};
+
   localparam int TIP = 0;
   localparam int RING = 1;
 
@@ -240,6 +244,8 @@
     bit          status_frame_error;
     bit          status_stray;
     bit          status_saturated;
+    bit          status_check_error;
+    bit          status_check_free;  // a frame_error report may have set CHECK_ERROR
 
     int          stray_beats;
     int          degenerate_fits;  // fits not on an edge that ended with d >= 0
@@ -279,6 +285,8 @@
       twin.status_frame_error = status_frame_error;
       twin.status_stray = status_stray;
       twin.status_saturated = status_saturated;
+      twin.status_check_error = status_check_error;
+      twin.status_check_free = status_check_free;
       twin.stray_beats = stray_beats;
       twin.degenerate_fits = degenerate_fits;
       // Element by element, because the simulator unrolls a whole-array copy.
@@ -301,6 +309,8 @@
       status_frame_error = 1'b0;
       status_stray = 1'b0;
       status_saturated = 1'b0;
+      status_check_error = 1'b0;
+      status_check_free = 1'b0;
       loaded = 1'b0;
     endfunction
 
@@ -309,8 +319,8 @@
       loaded = 1'b1;
     endfunction
 
-    function logic [15:0] status_word();
-      logic [15:0] word;
+    function logic [31:0] status_word();
+      logic [31:0] word;
       word = '0;
       word[6:0] = bursts[6:0];
       word[8] = loaded;
@@ -319,9 +329,19 @@
       word[13] = status_frame_error;
       word[14] = status_stray;
       word[15] = status_saturated;
+      word[16] = status_check_error;
       return word;
     endfunction
 
+    // The bits of status_word that the interface defines
+    function logic [31:0] status_mask();
+      logic [31:0] mask;
+      mask = '1;
+      if (status_check_free && !status_check_error)
+        mask[16] = 1'b0;
+      return mask;
+    endfunction
+
     // Takes one accepted beat and returns 1, with the report, when the beat closes a burst.
     function bit accept_beat(input logic [63:0] data, output report_t report);
       bit first;
@@ -412,6 +432,13 @@
         status_frame_error |= frame_error;
         status_saturated |= saturated;
         report = solve_image();
+
+        // The core sets CHECK_ERROR only when the report enters its queue, so between bursts the two agree. A
+        // frame_error report leaves check_ok undefined, and CHECK_ERROR with it.
+        if (frame_error)
+          status_check_free = 1'b1;
+        else if (!report.check_ok)
+          status_check_error = 1'b1;
         return 1'b1;
       end
       return 1'b0;
