--- a/tb/fretwork_tb.sv
+++ b/tb/fretwork_tb.sv
@@ -1363,6 +1363,7 @@
     cut_ring_bursts();
     reset_during_reload();
     single_resets();
+    watch_reset_pairs();
   endtask
 
   // A core reset lands at a different clk edge of each STATUS read, from its setup phase to past its end.
@@ -1924,6 +1925,182 @@
     check_quiet_status();
   endtask
 
+  localparam int PAIR_ZEROS = 4;   // reads with PENDING 0 that end a train
+
+  // COMMIT is read from before the first reset of a pair on, with one setup phase every third pclk cycle. Reads
+  // are judged from the fourth pclk edge after the first reset falls, because the APB side raises PENDING at the
+  // third. The first release comes a sixth of a clk period before a clk edge, so that the core copies the
+  // reloaded set within 30 ns of it at either clock period.
+  task automatic watch_pair(int variant, config_t set, config_t next_set, int first_cycles, int second_cycles,
+                            realtime offset, realtime phase, int shift, output bit passed);
+    string       label;
+    realtime     first_fall;
+    realtime     setup_time;
+    realtime     zero_time;
+    logic [31:0] data;
+    bit          ready_at_setup;
+    bit          reported;
+    int          previous;
+    int          reads;
+    int          zeros;
+    int          errors_before;
+    errors_before = errors;
+    label = $sformatf("%0d-cycle second reset %.0f ns after a first reset of %0d cycles, %s, reads moved by %0d",
+                      second_cycles, offset, first_cycles, (variant == RELOAD_PENDING) ? "commit pending" : "clean set",
+                      shift);
+
+    // Committed set
+    if (committed != set || shadow != set)
+      commit_set(set);
+    apb_check(COMMIT_ADDRESS, 32'h2);
+    apb_write(EVENTS_ADDRESS, 32'h3);
+    if (variant == RELOAD_PENDING)
+      write_set(next_set);
+    wait_pclk_phase(phase);
+
+    first_fall = 0;
+    reported = 1'b0;
+    fork
+      // COMMIT train
+      begin
+        next_pclk();
+        if (variant == RELOAD_PENDING) begin
+          psel = 1'b1;
+          penable = 1'b0;
+          pwrite = 1'b1;
+          paddr = COMMIT_ADDRESS;
+          pwdata = 32'h1;
+          next_pclk();
+          penable = 1'b1;
+          previous = apb_completed;
+          next_pclk();
+          if (apb_completed == previous || apb_error)
+            fail($sformatf("%s: COMMIT write before the resets did not complete without an error", label));
+          psel = 1'b0;
+          penable = 1'b0;
+          pwrite = 1'b0;
+          pwdata = 32'h0;
+          next_pclk();
+        end
+        repeat (shift)
+          next_pclk();
+
+        reads = 0;
+        zeros = 0;
+        while (zeros < PAIR_ZEROS && reads < 120) begin
+          psel = 1'b1;
+          penable = 1'b0;
+          paddr = COMMIT_ADDRESS;
+          @(posedge pclk);
+          setup_time = $realtime;
+          ready_at_setup = (fe_ready === 1'b1);
+          #5.0;
+          penable = 1'b1;
+          previous = apb_completed;
+          next_pclk();
+          psel = 1'b0;
+          penable = 1'b0;
+          reads++;
+          if (apb_completed == previous || apb_error) begin
+            fail($sformatf("%s: COMMIT read did not complete at once", label));
+            break;
+          end
+          data = apb_read_data;
+          next_pclk();
+          if (first_fall == 0 || setup_time < first_fall + 60.0)
+            continue;
+          if (data[0] === 1'b0) begin
+            if (zeros == 0)
+              zero_time = setup_time;
+            zeros++;
+            if (!ready_at_setup && !reported) begin
+              fail($sformatf("PENDING read 0 before the reload completed, %s: COMMIT %08h at %t, fe_ready low",
+                             label, data, setup_time));
+              reported = 1'b1;
+            end
+          end else if (zeros > 0) begin
+            if (!reported)
+              fail($sformatf("PENDING read 0 before the reload completed, %s: 0 at %t, then 1 at %t", label,
+                             zero_time, setup_time));
+            reported = 1'b1;
+            zeros = 0;
+          end
+        end
+        if (zeros < PAIR_ZEROS)
+          fail($sformatf("%s: PENDING did not settle at 0 within %0d reads", label, reads));
+      end
+
+      // Reset pair
+      begin
+        repeat ((variant == RELOAD_PENDING) ? 2 : 6)
+          @(posedge pclk);
+        @(posedge clk);
+        #(clk_half / 3.0);
+        rst_n = 1'b0;
+        first_fall = $realtime;
+        repeat (first_cycles)
+          @(posedge clk);
+        #(2.0 * clk_half - clk_half / 3.0);
+        rst_n = 1'b1;
+        #(offset);
+        rst_n = 1'b0;
+        #(2.0 * clk_half * second_cycles);
+        rst_n = 1'b1;
+      end
+    join
+
+    // Outcome
+    if (variant == RELOAD_PENDING)
+      committed = next_set;
+    foreach (models[i])
+      models[i].load(committed);
+    if (fe_ready !== 1'b1)
+      fail($sformatf("%s: fe_ready low after PENDING settled at 0", label));
+    apb_check(COMMIT_ADDRESS, 32'h2);
+    apb_check(EVENTS_ADDRESS, 32'h1);
+    check_quiet_status();
+    apb_write(EVENTS_ADDRESS, 32'h3);
+    passed = (errors == errors_before);
+  endtask
+
+  // Second resets fall within 40 ns of the first release, so always before the APB side has seen it. One of 40
+  // or 80 cycles outlasts the acknowledge of the wiped copy, so the APB side reloads the set once it sees the
+  // core running. After a one-cycle reset the acknowledge falls only once the core is seen running, and the core
+  // copies the set again from the request that is still up. A reset at 20 ns cuts the grant before the copy. A
+  // commit pending at the first reset is copied, wiped and served again. Each pair starts at its own clk phase
+  // against pclk, which keeps its second release clear of a pclk edge, so that its three passes, with the reads
+  // moved by one pclk cycle each time, see the same edges.
+  task automatic watch_reset_pairs();
+    int      variants [5] = '{RELOAD_CLEAN, RELOAD_CLEAN, RELOAD_CLEAN, RELOAD_CLEAN, RELOAD_PENDING};
+    int      firsts [5] = '{20, 40, 20, 20, 20};
+    int      seconds [5] = '{40, 80, 1, 40, 40};
+    realtime offsets [5] = '{30.0, 35.0, 30.0, 20.0, 30.0};
+    realtime phases [5] = '{4.0, 9.0, 12.0, 4.0, 4.0};
+    config_t set;
+    config_t other;
+    string   missed;
+    int      misses;
+    bit      passed;
+    longint  start_cycle;
+    set = standard_set();
+    other = make_set(32'h1080_0000, 32'h0780_0000, 4, run_shift - 1);
+    missed = "";
+    misses = 0;
+    start_cycle = cycle;
+    foreach (variants[n])
+      for (int shift = 0; shift < 3; shift++) begin
+        watch_pair(variants[n], set, other, firsts[n], seconds[n], offsets[n], phases[n], shift, passed);
+        if (!passed) begin
+          misses++;
+          missed = $sformatf("%s %0d/%0d", missed, n, shift);
+        end
+      end
+    note($sformatf("%0d reset pairs under COMMIT reads in %0d cycles", 3 * $size(variants), cycle - start_cycle));
+    if (misses > 0)
+      note($sformatf("reset pairs under COMMIT reads missed, %0d of %0d, pair/shift:%s", misses, 3 * $size(variants),
+                     missed));
+  endtask
+
   task automatic test_apb_reset();
     config_t set;
     config_t other;
