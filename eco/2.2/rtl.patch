--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -62,6 +62,7 @@
   logic        core_reset_event;
   logic        commit_ack_seen;
   logic        status_ack_seen;
+  logic        loaded_seen;
   logic        apb_clk;
   logic        tip_clk;
   logic        ring_clk;
@@ -87,6 +88,9 @@
 
   logic        start;
   logic [9:0]  index;
+  logic        handshake_busy;
+  logic        reload_due;
+  logic        set_missing;
   logic        pending;
   logic        reload_start;
   logic        reload_raise;
@@ -114,6 +118,7 @@
   // clk side
   logic        handshake_rst_n;
   logic        commit_request_seen;
+  logic        commit_taken_q;
   logic        commit_ack_q;
   logic        commit_copy;
   logic        status_request_seen;
@@ -187,11 +192,19 @@
     .data_out (status_ack_seen)
   );
 
+  sync_2ff u_sync_loaded (
+    .clk      (pclk),
+    .rst_n    (apb_rst_n),
+    .data_in  (cfg_loaded),
+    .data_out (loaded_seen)
+  );
+
   // APB UNIT GATE
 
   clock_gate u_gate_apb (
     .clk       (pclk),
-    .enable    (psel | status_wait_q | commit_request_q | reload_wait_q | core_reset_event | shadow_clear),
+    .enable    (psel | status_wait_q | commit_request_q | reload_wait_q | core_reset_event | set_missing |
+                shadow_clear),
     .test_mode (test_mode),
     .gated_clk (apb_clk)
   );
@@ -203,9 +216,16 @@
   assign start = psel & (!penable | !(pready_q | status_wait_q)) & !shadow_clear;
   assign index = paddr[11:2];
 
-  assign pending       = commit_request_q | commit_ack_seen | reload_wait_q;
-  assign reload_start  = core_reset_event & (clean_q | pending);
-  assign shadow_locked = pending | reload_start;
+  // A second core reset that begins before the APB side has seen the first one end makes no event of its own,
+  // and can wipe a copy that the reload has already made. The core then comes back without the committed set,
+  // which the synchronized cfg_loaded shows, and the set is reloaded once the APB side sees the core running.
+  // Until then the reload counts as pending.
+  assign handshake_busy = commit_request_q | commit_ack_seen | reload_wait_q;
+  assign reload_due     = clean_q & !loaded_seen & !core_running;
+  assign set_missing    = clean_q & !loaded_seen & core_running & !handshake_busy;
+  assign pending        = handshake_busy | reload_due;
+  assign reload_start   = (core_reset_event & (clean_q | pending)) | set_missing;
+  assign shadow_locked  = pending | reload_start;
 
   assign window_valid = (pwdata[10:0] >= 11'd4) & (pwdata[10:0] <= 11'd1024);
   assign shift_valid  = pwdata[20:16] <= 5'd16;
@@ -428,9 +448,10 @@
 
   // CORE SIDE
 
-  // The core half of the commit handshake is reset with the APB side, not with the core. A core reset that
-  // cleared the acknowledge after a pclk edge had caught it let the core copy a request that the APB side had
-  // already retired, and that copy's acknowledge then completed the automatic reload before its own copy.
+  // The core half of the commit handshake is reset with the APB side, not with the core, so that a core reset
+  // cannot retire an acknowledge that the APB side has not seen. The APB reset clears the request
+  // synchronizer's first stage at once, and its last stage has no reset, so the request that the grant and copy
+  // logic and their clock gates see falls only at a clk edge.
   reset_sync u_reset_sync_handshake (
     .clk       (clk),
     .arst_n    (presetn),
@@ -438,7 +459,9 @@
     .rst_n     (handshake_rst_n)
   );
 
-  sync_2ff u_sync_commit_request (
+  sync_2ff #(
+    .RESET_LAST (1'b0)
+  ) u_sync_commit_request (
     .clk      (clk),
     .rst_n    (handshake_rst_n),
     .data_in  (commit_request_q),
@@ -461,9 +484,23 @@
 
   // COMMIT ACKNOWLEDGE
 
-  assign commit_request = commit_request_seen & !commit_ack_q;
+  // The copy is marked taken in a flop of the core's reset, so that a core reset that wipes a copy while the
+  // request is still up lets the core copy the same set again. The shadow set cannot change before the request
+  // falls, since the acknowledge keeps it locked. The acknowledge itself goes only to the APB side, so the APB
+  // reset may clear it at once.
+  assign commit_request = commit_request_seen & !commit_taken_q;
   assign commit_copy    = commit_grant & commit_request;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      commit_taken_q <= 1'b0;
+    end else if (commit_copy) begin
+      commit_taken_q <= 1'b1;
+    end else if (!commit_request_seen) begin
+      commit_taken_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge handshake_rst_n) begin
     if (!handshake_rst_n) begin
       commit_ack_q <= 1'b0;
--- a/rtl/sync_2ff.sv
+++ b/rtl/sync_2ff.sv
@@ -1,6 +1,7 @@
 // Two-flop synchronizer for a level that crosses into the clk domain.
 module sync_2ff #(
-  parameter logic RESET_VALUE = 1'b0
+  parameter logic RESET_VALUE = 1'b0,
+  parameter bit   RESET_LAST  = 1'b1
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -14,13 +15,29 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage1_q <= RESET_VALUE;
-      stage2_q <= RESET_VALUE;
     end else begin
       stage1_q <= data_in;
-      stage2_q <= stage1_q;
     end
   end
 
+  // Without its own reset the last stage changes only at clock edges, so a reset that asserts between edges
+  // reaches the logic behind the synchronizer one edge later.
+  generate
+    if (RESET_LAST) begin : g_reset_last
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          stage2_q <= RESET_VALUE;
+        end else begin
+          stage2_q <= stage1_q;
+        end
+      end
+    end else begin : g_plain_last
+      always_ff @(posedge clk) begin
+        stage2_q <= stage1_q;
+      end
+    end
+  endgenerate
+
   assign data_out = stage2_q;
 
 endmodule
