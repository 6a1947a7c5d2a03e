--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -91,6 +91,7 @@
   logic        reload_start;
   logic        reload_raise;
   logic        commit_done;
+  logic        copy_in_reset;
   logic        shadow_locked;
   logic        window_valid;
   logic        shift_valid;
@@ -112,7 +113,8 @@
   logic [31:0] prdata_next;
 
   // clk side
-  logic        handshake_rst_n;
+  logic        handshake_run;
+  logic        commit_request_synced;
   logic        commit_request_seen;
   logic        commit_ack_q;
   logic        commit_copy;
@@ -322,6 +324,11 @@
   assign commit_done  = commit_request_q & commit_ack_seen;
   assign reload_raise = reload_wait_q & !commit_request_q & !commit_ack_seen;
 
+  // A copy acknowledged while the core is still seen in reset may have been wiped by a second core reset that
+  // began before the first release reached this side, and that reset makes no event of its own. Such a copy is
+  // therefore followed by a reload once its handshake has closed.
+  assign copy_in_reset = commit_done & !core_running;
+
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       commit_request_q <= 1'b0;
@@ -336,7 +343,7 @@
 
       // A core reset during a handshake may have wiped a copy whose acknowledge is still on its way,
       // so the set is committed once more after that handshake closes.
-      if (reload_start) begin
+      if (reload_start | copy_in_reset) begin
         reload_wait_q <= 1'b1;
       end else if (reload_raise) begin
         reload_wait_q <= 1'b0;
@@ -428,23 +435,27 @@
 
   // CORE SIDE
 
-  // The core half of the commit handshake is reset with the APB side, not with the core. A core reset that
-  // cleared the acknowledge after a pclk edge had caught it let the core copy a request that the APB side had
-  // already retired, and that copy's acknowledge then completed the automatic reload before its own copy.
-  reset_sync u_reset_sync_handshake (
-    .clk       (clk),
-    .arst_n    (presetn),
-    .test_mode (test_mode),
-    .rst_n     (handshake_rst_n)
+  // The core half of the commit handshake is reset with the APB side, not with the core, so that a core reset
+  // cannot retire an acknowledge that the APB side has not seen. The APB reset enters the clk domain through a
+  // synchronizer and clears the handshake at a clk edge, so that the grant and copy flops and their clock gates
+  // never see the request fall between edges. The handshake flops carry no reset of their own. While presetn is
+  // low the request reads 0, and the acknowledge falls at the next edge.
+  sync_2ff u_sync_apb_reset (
+    .clk      (clk),
+    .rst_n    (1'b1),
+    .data_in  (presetn),
+    .data_out (handshake_run)
   );
 
   sync_2ff u_sync_commit_request (
     .clk      (clk),
-    .rst_n    (handshake_rst_n),
+    .rst_n    (1'b1),
     .data_in  (commit_request_q),
-    .data_out (commit_request_seen)
+    .data_out (commit_request_synced)
   );
 
+  assign commit_request_seen = commit_request_synced & handshake_run;
+
   sync_2ff u_sync_status_request (
     .clk      (clk),
     .rst_n    (rst_n),
@@ -464,10 +475,8 @@
   assign commit_request = commit_request_seen & !commit_ack_q;
   assign commit_copy    = commit_grant & commit_request;
 
-  always_ff @(posedge clk or negedge handshake_rst_n) begin
-    if (!handshake_rst_n) begin
-      commit_ack_q <= 1'b0;
-    end else if (commit_copy) begin
+  always_ff @(posedge clk) begin
+    if (commit_copy) begin
       commit_ack_q <= 1'b1;
     end else if (!commit_request_seen) begin
       commit_ack_q <= 1'b0;
