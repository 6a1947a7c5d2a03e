--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -32,6 +32,7 @@
   input  logic        stray_seen,
   input  logic        slot_error_seen,
   input  logic        frame_error_seen,
+  input  logic        check_error_seen,
   input  logic        saturated_seen,
   input  logic        solving,
   input  logic        queue_full
@@ -49,6 +50,7 @@
 
   localparam logic [10:0] WINDOW_RESET = 11'd16;
   localparam logic [4:0]  SHIFT_RESET  = 5'd4;
+  localparam logic [3:0]  REVISION     = 4'd1;
 
   // pclk side
   logic        apb_rst_n;
@@ -117,7 +119,7 @@
   logic        status_request_seen;
   logic        status_ack_q;
   logic        snapshot_take;
-  logic [14:0] snapshot_q;
+  logic [15:0] snapshot_q;
   logic        core_clk;
   logic        active_clk;
   logic        snapshot_clk;
@@ -257,6 +259,7 @@
       ID_INDEX: begin
         read_value[7:0]  = 8'(LANES);
         read_value[15:8] = 8'(GROUPS);
+        read_value[19:16] = REVISION;
       end
       default: begin
         read_value = '0;
@@ -264,7 +267,7 @@
     endcase
   end
 
-  assign status_word = {16'd0, snapshot_q[14:7], 1'b0, snapshot_q[6:0]};
+  assign status_word = {15'd0, snapshot_q[15:7], 1'b0, snapshot_q[6:0]};
 
   // The snapshot is selected only by the synchronized acknowledge, so it is sampled while it is held.
   always_comb begin
@@ -520,7 +523,7 @@
 
   // No reset here, so that a core reset cannot change a word while the APB side samples it.
   always_ff @(posedge snapshot_clk) begin
-    snapshot_q <= {saturated_seen, stray_seen, frame_error_seen, slot_error_seen,
+    snapshot_q <= {check_error_seen, saturated_seen, stray_seen, frame_error_seen, slot_error_seen,
                    queue_full, solving, burst_open, cfg_loaded, burst_count};
   end
 
--- a/rtl/fretwork.sv
+++ b/rtl/fretwork.sv
@@ -56,6 +56,7 @@
   logic        stray_seen;
   logic        slot_error_seen;
   logic        frame_error_seen;
+  logic        check_error_seen;
   logic        saturated_seen;
   logic        solving;
   logic        queue_full;
@@ -90,6 +91,7 @@
     .stray_seen       (stray_seen),
     .slot_error_seen  (slot_error_seen),
     .frame_error_seen (frame_error_seen),
+    .check_error_seen (check_error_seen),
     .saturated_seen   (saturated_seen),
     .solving          (solving),
     .queue_full       (queue_full)
@@ -333,6 +335,7 @@
     .report_word1 (report_word1),
     .report_space (report_space),
     .queue_full   (queue_full),
+    .check_error_seen (check_error_seen),
     .rep_valid    (rep_valid),
     .rep_ready    (rep_ready),
     .rep_data     (rep_data)
--- a/rtl/report_queue.sv
+++ b/rtl/report_queue.sv
@@ -9,6 +9,7 @@
   input  logic [63:0] report_word1,
   output logic        report_space,
   output logic        queue_full,
+  output logic        check_error_seen,
 
   output logic        rep_valid,
   input  logic        rep_ready,
@@ -129,6 +130,17 @@
     end
   end
 
+  // CHECK ERROR
+
+  // Bit 48 of the second word is the report's check_ok.
+  always_ff @(posedge queue_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_error_seen <= 1'b0;
+    end else if (push & !report_word1[48]) begin
+      check_error_seen <= 1'b1;
+    end
+  end
+
   // OUTPUT REGISTER
 
   // Words move out in the order first, second0, first, second1.
Only in b: rtl.patch
