--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -219,9 +219,10 @@
   // A second core reset that begins before the APB side has seen the first one end makes no event of its own,
   // and can wipe a copy that the reload has already made. The core then comes back without the committed set,
   // which the synchronized cfg_loaded shows, and the set is reloaded once the APB side sees the core running.
-  // Until then the reload counts as pending.
+  // The reload counts as pending for as long as a clean set is missing from the core, the cycle that raises it
+  // included.
   assign handshake_busy = commit_request_q | commit_ack_seen | reload_wait_q;
-  assign reload_due     = clean_q & !loaded_seen & !core_running;
+  assign reload_due     = clean_q & !loaded_seen;
   assign set_missing    = clean_q & !loaded_seen & core_running & !handshake_busy;
   assign pending        = handshake_busy | reload_due;
   assign reload_start   = (core_reset_event & (clean_q | pending)) | set_missing;
