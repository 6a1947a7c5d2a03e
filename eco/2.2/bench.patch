--- a/tb/fretwork_tb.sv
+++ b/tb/fretwork_tb.sv
@@ -167,6 +167,7 @@
   bit      apb_error;
   realtime apb_completed_time = 0;
   realtime core_reset_time = 0;
+  realtime pclk_rise_time = 0;
   int      worst_gap = -1;
   int      check_ok_reports = 0;  // reports of check-field pens with check_ok set
   int      core_reset_edges = 0;
@@ -488,6 +489,7 @@
   // APB MONITOR
 
   always @(posedge pclk) begin
+    pclk_rise_time = $realtime;
     if (presetn === 1'b1)
       apb_reset_edges = 0;
     if (presetn !== 1'b1) begin
@@ -1359,6 +1361,8 @@
     watch_cut_commits();
     reset_after_copy();
     cut_ring_bursts();
+    reset_during_reload();
+    single_resets();
   endtask
 
   // A core reset lands at a different clk edge of each STATUS read, from its setup phase to past its end.
@@ -1627,6 +1631,299 @@
     check_quiet_status();
   endtask
 
+  // Shapes of the set at the first reset of a pair
+  localparam int RELOAD_CLEAN = 0;    // COMMIT.CLEAN 1, so the APB side reloads the set
+  localparam int RELOAD_DIRTY = 1;    // a shadow write after the last commit
+  localparam int RELOAD_PENDING = 2;  // a commit of a new set still pending
+
+  // Returns at a clk edge that lies phase to phase + 1 ns after a pclk edge. The clk edges move through the
+  // pclk phase by less than 1 ns, so about one edge in twenty qualifies.
+  task automatic wait_pclk_phase(realtime phase);
+    realtime lag;
+    for (int edges = 0; edges < 64; edges++) begin
+      @(posedge clk);
+      lag = $realtime - pclk_rise_time;
+      if (lag >= phase && lag < phase + 1.0)
+        break;
+    end
+  endtask
+
+  // Called at a clk edge. The first reset covers whole clk cycles, and the second falls offset after the first
+  // release.
+  task automatic reset_pair(int first_cycles, int second_cycles, realtime offset);
+    #(clk_half / 3.0);
+    rst_n = 1'b0;
+    repeat (first_cycles) @(posedge clk);
+    #(clk_half / 3.0);
+    rst_n = 1'b1;
+    #(offset);
+    rst_n = 1'b0;
+    #(2.0 * clk_half * second_cycles);
+    rst_n = 1'b1;
+  endtask
+
+  // PENDING must read 0 twice running and a STATUS read must then complete without an error, so that a
+  // reload that follows a closed handshake has been raised and served.
+  task automatic settle_reload(string label, output logic [31:0] commit_word, output logic [31:0] status_word);
+    bit error;
+    int zeros;
+    zeros = 0;
+    error = 1'b1;
+    status_word = 32'h0;
+    for (int polls = 0; polls < 60 && error; polls++) begin
+      apb_read(COMMIT_ADDRESS, commit_word);
+      if (commit_word[0] === 1'b0)
+        zeros++;
+      else
+        zeros = 0;
+      if (zeros >= 2)
+        apb_read_either(STATUS_ADDRESS, status_word, error);
+    end
+    if (error)
+      fail($sformatf("%s: the commit handshake did not settle, COMMIT reads %08h", label, commit_word));
+  endtask
+
+  // One reset pair. The case starts from the committed set, so that a failed case leaves the next one
+  // intact, and ends with EVENTS cleared.
+  task automatic reload_case(int variant, config_t set, config_t next_set, int first_cycles, int second_cycles,
+                             int step, int number, output bit passed);
+    string       names [3] = '{"clean set", "shadow set written", "commit pending"};
+    string       label;
+    realtime     offset;
+    logic [31:0] commit_word;
+    logic [31:0] status_word;
+    logic [31:0] events_word;
+    logic [31:0] status_expected;
+    logic        ready;
+    bit          loaded;
+    int          polls;
+    int          errors_before;
+    errors_before = errors;
+    offset = step * clk_half / 2.0;
+    label = $sformatf("%0d-cycle second reset %.2f ns after a first reset of %0d cycles, %s", second_cycles, offset,
+                      first_cycles, names[variant]);
+
+    // Committed set
+    if (shadow != set)
+      write_set(set);
+    apb_write(COMMIT_ADDRESS, 32'h1);
+    polls = 0;
+    do begin
+      apb_read(COMMIT_ADDRESS, commit_word);
+      polls++;
+    end while (commit_word[0] !== 1'b0 && polls < 40);
+    if (commit_word !== 32'h2 || fe_ready !== 1'b1)
+      fail($sformatf("%s: the set was not committed before the resets, COMMIT reads %08h, fe_ready %b", label,
+                     commit_word, fe_ready));
+    committed = set;
+    foreach (models[i])
+      models[i].load(committed);
+
+    // Reset pair
+    case (variant)
+      // The first reset falls within a clk cycle of the pclk edge at which the COMMIT write takes effect, before
+      // the core can have seen the request.
+      RELOAD_PENDING: begin
+        write_set(next_set);
+        fork
+          apb_write(COMMIT_ADDRESS, 32'h1);
+          begin
+            wait (psel === 1'b1);
+            @(posedge pclk);
+            @(posedge clk);
+            reset_pair(first_cycles, second_cycles, offset);
+          end
+        join
+      end
+      RELOAD_DIRTY: begin
+        shadow.tip_tune = set.tip_tune ^ 32'h0100_0000;
+        apb_write(TIP_TUNE_ADDRESS, shadow.tip_tune);
+        wait_pclk_phase(real'((number * 7) % 20));
+        reset_pair(first_cycles, second_cycles, offset);
+      end
+      default: begin
+        wait_pclk_phase(real'((number * 7) % 20));
+        reset_pair(first_cycles, second_cycles, offset);
+      end
+    endcase
+
+    // Outcome
+    settle_reload(label, commit_word, status_word);
+    apb_read(EVENTS_ADDRESS, events_word);
+    apb_read(COMMIT_ADDRESS, commit_word);
+    ready = fe_ready;
+    loaded = (variant != RELOAD_DIRTY);
+    if (loaded) begin
+      committed = (variant == RELOAD_PENDING) ? next_set : set;
+      foreach (models[i])
+        models[i].load(committed);
+    end
+    status_expected = models[0].status_word();
+    if (commit_word !== (loaded ? 32'h2 : 32'h0) || events_word !== (loaded ? 32'h1 : 32'h3) ||
+        ((status_word ^ status_expected) & models[0].status_mask()) !== 32'h0 || ready !== loaded)
+      fail($sformatf("%s: COMMIT reads %08h, EVENTS %08h, STATUS %08h, fe_ready %b, expected %08h, %08h, %08h, %0d",
+                     label, commit_word, events_word, status_word, ready, loaded ? 32'h2 : 32'h0,
+                     loaded ? 32'h1 : 32'h3, status_expected, loaded));
+    apb_write(EVENTS_ADDRESS, 32'h3);
+    passed = (errors == errors_before);
+  endtask
+
+  // Pairs at offsets from stride to steps quarter cycles, stride apart, with the missed offsets listed whatever
+  // the error count, because fail stops printing after 40. A pending commit goes from set to other and back on
+  // alternate steps.
+  task automatic sweep_pairs(int variant, int first_cycles, int second_cycles, int steps, int stride, config_t set,
+                             config_t other, string what, inout int number);
+    string offsets;
+    int    misses;
+    int    cases;
+    bit    passed;
+    offsets = "";
+    misses = 0;
+    cases = 0;
+    for (int step = stride; step <= steps; step += stride) begin
+      if (variant == RELOAD_PENDING && step % 2 == 0)
+        reload_case(variant, other, set, first_cycles, second_cycles, step, number, passed);
+      else
+        reload_case(variant, set, other, first_cycles, second_cycles, step, number, passed);
+      cases++;
+      number++;
+      if (!passed) begin
+        misses++;
+        offsets = $sformatf("%s %.2f", offsets, step * clk_half / 2.0);
+      end
+    end
+    if (misses > 0) begin
+      note($sformatf("reset pairs missed, %s, first reset of %0d cycles, second of %0d, %0d of %0d, at offsets (ns):%s",
+                     what, first_cycles, second_cycles, misses, cases, offsets));
+      fail($sformatf("reset pairs missed, %s, first reset of %0d cycles, second of %0d, %0d of %0d", what,
+                     first_cycles, second_cycles, misses, cases));
+    end
+  endtask
+
+  // A one-cycle core reset follows a first reset of 20 or 40 cycles, at quarter-cycle steps from the first
+  // release to past the point where the APB side sees that release. A second reset after the core has
+  // copied the reloaded set wipes the copy, so the reload must follow once the handshake has closed. A
+  // 40-cycle second reset covers the same offsets at half-cycle steps. The shadow-write and pending-commit
+  // variants cover the copy edge with a shorter sweep.
+  task automatic reset_during_reload();
+    config_t set;
+    config_t other;
+    int      steps;
+    int      number;
+    longint  start_cycle;
+    set = standard_set();
+    other = make_set(32'h1080_0000, 32'h0780_0000, 4, run_shift - 1);
+    steps = int'($ceil(140.0 / (clk_half / 2.0)));
+    start_cycle = cycle;
+    number = 0;
+    apb_write(EVENTS_ADDRESS, 32'h3);
+
+    sweep_pairs(RELOAD_CLEAN, 20, 1, steps, 1, set, set, "clean set", number);
+    sweep_pairs(RELOAD_CLEAN, 40, 1, steps, 1, set, set, "clean set", number);
+    sweep_pairs(RELOAD_CLEAN, 20, 40, steps, 2, set, set, "clean set", number);
+    sweep_pairs(RELOAD_DIRTY, 20, 1, steps / 2, 1, set, set, "shadow set written", number);
+    sweep_pairs(RELOAD_PENDING, 20, 1, steps / 2, 1, set, other, "commit pending", number);
+    note($sformatf("%0d reset pairs in %0d cycles", number, cycle - start_cycle));
+
+    // Burst on the set of the last pair
+    if (fe_ready !== 1'b1)
+      commit_wait();
+    send_burst(random_pen(committed, "reload"), 4, no_faults(), 0, 1, plain_intent("burst after a reset pair"));
+    wait_drained();
+    check_quiet_status();
+  endtask
+
+  // The limit runs to the end of the first COMMIT read with PENDING 0, so it includes up to three pclk cycles of
+  // polling on top of the handshake.
+  localparam int RELOAD_CLEAR_LIMIT = 15;   // pclk cycles from a core reset release
+
+  // Core resets of 20 cycles with a clean set and no traffic, released at 1 ns steps through the pclk period.
+  // Each must give one reload, so fe_ready rises once and stays high.
+  task automatic single_resets();
+    config_t     set;
+    logic [31:0] data;
+    realtime     delay;
+    realtime     release_time;
+    realtime     lag;
+    string       label;
+    int          clear_cycles;
+    int          slowest;
+    int          waited;
+    int          lows;
+    int          polls;
+    longint      start_cycle;
+    set = standard_set();
+    commit_set(set);
+    apb_write(EVENTS_ADDRESS, 32'h3);
+    apb_check(COMMIT_ADDRESS, 32'h2);
+    start_cycle = cycle;
+    slowest = 0;
+
+    for (int n = 0; n < 20; n++) begin
+      // Start at a clk edge from which 20 cycles and a delay, clear of the clk edges, end n + 0.5 ns after a
+      // pclk edge.
+      do begin
+        @(posedge clk);
+        delay = n + 0.5 - ($realtime - pclk_rise_time) - 40.0 * clk_half;
+        delay = delay - 20.0 * $floor(delay / 20.0);
+      end while (delay < 1.0 || delay > 2.0 * clk_half - 1.0);
+      #(clk_half / 3.0);
+      rst_n = 1'b0;
+      repeat (20) @(posedge clk);
+      #(delay);
+      rst_n = 1'b1;
+      release_time = $realtime;
+      lag = release_time - pclk_rise_time;
+      label = $sformatf("core reset released %.2f ns after a pclk edge", lag);
+      fork
+        // fe_ready
+        begin
+          waited = 0;
+          while (fe_ready !== 1'b1 && waited < 500) begin
+            next_cycle();
+            waited++;
+          end
+          lows = 0;
+          if (fe_ready !== 1'b1)
+            fail($sformatf("%s: fe_ready did not rise within %0d cycles", label, waited));
+          else
+            for (int k = 0; k < 300; k++) begin
+              next_cycle();
+              if (fe_ready !== 1'b1)
+                lows++;
+            end
+          if (lows > 0)
+            fail($sformatf("%s: fe_ready low again for %0d of the 300 cycles after it rose", label, lows));
+        end
+
+        // PENDING
+        begin
+          polls = 0;
+          do begin
+            apb_read(COMMIT_ADDRESS, data);
+            if (polls == 0 && data[0] !== 1'b1)
+              fail($sformatf("%s: COMMIT reads %08h after the release, the reload is not pending", label, data));
+            polls++;
+          end while (data[0] !== 1'b0 && polls < 40);
+          clear_cycles = int'($ceil((apb_completed_time - release_time) / 20.0));
+          if (clear_cycles > slowest)
+            slowest = clear_cycles;
+          if (data[0] !== 1'b0 || clear_cycles > RELOAD_CLEAR_LIMIT)
+            fail($sformatf("%s: PENDING cleared %0d pclk cycles after the release, limit %0d", label, clear_cycles,
+                           RELOAD_CLEAR_LIMIT));
+        end
+      join
+      foreach (models[i])
+        models[i].load(committed);
+      apb_check(COMMIT_ADDRESS, 32'h2);
+      apb_check(EVENTS_ADDRESS, 32'h1);
+      apb_write(EVENTS_ADDRESS, 32'h1);
+    end
+    note($sformatf("20 single resets in %0d cycles, PENDING clear at most %0d pclk cycles after the release",
+                   cycle - start_cycle, slowest));
+    check_quiet_status();
+  endtask
+
   task automatic test_apb_reset();
     config_t set;
     config_t other;
@@ -2350,7 +2647,7 @@
       "workload": begin watchdog_cycles = 40000;  test_workload();   end
       "stalls":   begin watchdog_cycles = 60000;  run_shift = 9;  test_stalls();     end
       "commit":   begin watchdog_cycles = 50000;  test_commit();     end
-      "reset":    begin watchdog_cycles = 120000; run_shift = 8;  test_core_reset(); end
+      "reset":    begin watchdog_cycles = 200000; run_shift = 8;  test_core_reset(); end
       "apb":      begin watchdog_cycles = 60000;  test_apb_reset();  end
       "frames":   begin watchdog_cycles = 60000;  run_shift = 12; test_malformed();  end
       "edges":    begin watchdog_cycles = 120000; test_edges();      end
