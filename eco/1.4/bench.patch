--- a/tb/fretwork_tb.sv
+++ b/tb/fretwork_tb.sv
@@ -15,12 +15,14 @@
   localparam logic [11:0] EVENTS_ADDRESS    = 12'h014;
   localparam logic [11:0] ID_ADDRESS        = 12'h018;
 
-  localparam logic [31:0] ID_VALUE = {16'd0, 8'(GROUPS), 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = ID_WORD;
+  localparam logic [3:0]  ID_REVISION = 4'd1;
   localparam logic [31:0] CONFIG_RESET = 32'h0004_0010;
 
   localparam int STATUS_OPEN       = 9;
   localparam int STATUS_SOLVING    = 10;
   localparam int STATUS_QUEUE_FULL = 11;
+  localparam int STATUS_CHECK_ERROR = 16;
 
   // Report sink behaviour
   localparam int READY_HIGH = 0;
@@ -899,15 +901,21 @@
     commit_wait();
   endtask
 
+  // The model takes CHECK_ERROR at the closing beat and the core when the report enters its queue, so only
+  // whole-word checks, which the tests make between bursts, compare it.
   task automatic check_status(logic [15:0] value, logic [15:0] mask);
-    apb_check(STATUS_ADDRESS, {16'h0, value}, {16'hFFFF, mask});
+    logic [31:0] word;
+    logic [31:0] defined;
+    word = models[0].status_word();
+    defined = models[0].status_mask();
+    if (mask != 16'hFFFF)
+      defined[STATUS_CHECK_ERROR] = 1'b0;
+    apb_check(STATUS_ADDRESS, {word[31:16], value}, {defined[31:16], mask});
   endtask
 
   // Status between bursts
   task automatic check_quiet_status();
-    logic [15:0] value;
-    value = models[0].status_word();
-    check_status(value, 16'hFFFF);
+    apb_check(STATUS_ADDRESS, models[0].status_word(), models[0].status_mask());
   endtask
 
   // RESETS
@@ -1359,6 +1367,7 @@
     realtime widths [3] = '{3.0, 40.0, 300.0};
     burst_faults_t faults;
     logic [31:0] settled;
+    logic [31:0] defined;
     logic [31:0] data;
     bit error;
     int cut_waiting = 0;
@@ -1372,7 +1381,8 @@
       send_stray(random_pen(set, "stray"), 4, 100, 1 + step % 3);
       send_burst(random_pen(set, "short"), 4, faults, 0, 1, plain_intent("short burst before a cut read"));
       wait_drained();
-      settled = {16'h0, models[0].status_word()};
+      settled = models[0].status_word();
+      defined = models[0].status_mask();
       check_quiet_status();
 
       fork
@@ -1385,14 +1395,14 @@
       join
 
       if (apb_completed_time <= core_reset_time) begin
-        if (error || data !== settled)
+        if (error || ((data ^ settled) & defined) !== 32'h0)
           fail($sformatf("STATUS read before a core reset returned %08h (error %0d), expected %08h",
                          data, error, settled));
       end else begin
         cut_waiting++;
         if (!error) begin
           cut_okay++;
-          if (data !== settled && data !== 32'h0000_0000 && data !== 32'h0000_0100)
+          if (((data ^ settled) & defined) !== 32'h0 && data !== 32'h0000_0000 && data !== 32'h0000_0100)
             fail($sformatf("STATUS read cut by a core reset returned %08h, neither %08h nor a word after the reset",
                            data, settled));
         end
@@ -2022,6 +2032,121 @@
       fail($sformatf("%0d of the 16 check fields of pressure %03h gave check_ok", check_ok_reports - ok_before,
                      swept));
     check_quiet_status();
+
+    check_error_sequence(set);
+  endtask
+
+  // A burst of a pen whose check field gives the check_ok asked for. One flipped bit of the field is enough to
+  // fail the check.
+  task automatic queue_check_burst(config_t set, string name, bit check_ok);
+    pen p;
+    intent_t intent;
+    logic [11:0] pressure;
+    logic [3:0] check;
+    pressure = 12'($urandom());
+    check = 4'(division_crc(pressure, 4'hF));
+    if (!check_ok)
+      check = check ^ 4'(1 << $urandom_range(3));
+    p = check_pen(set, name, pressure, check);
+    intent = check_field_intent(p);
+    if (intent.check_ok != check_ok)
+      fail($sformatf("%s: the check field gives check_ok %0d", p.name, intent.check_ok));
+    queue_burst(p, 4, no_faults(), 0, 1, intent);
+  endtask
+
+  // CHECK_ERROR against the bench's own expectation, and the whole word against the model
+  task automatic expect_check_error(bit flag, string when);
+    logic [31:0] word;
+    logic [31:0] data;
+    word = models[0].status_word();
+    if (word[STATUS_CHECK_ERROR] !== flag)
+      fail($sformatf("the model gives CHECK_ERROR %0d %s, expected %0d", word[STATUS_CHECK_ERROR], when, flag));
+    apb_read(STATUS_ADDRESS, data);
+    note($sformatf("STATUS reads %08h %s", data, when));
+    if (data[STATUS_CHECK_ERROR] !== flag)
+      fail($sformatf("STATUS reads %08h %s, CHECK_ERROR expected %0d", data, when, flag));
+    if (((data ^ word) & models[0].status_mask()) !== 32'h0)
+      fail($sformatf("STATUS reads %08h %s, the model gives %08h", data, when, word));
+  endtask
+
+  task automatic expect_id(string when);
+    logic [31:0] data;
+    apb_read(ID_ADDRESS, data);
+    note($sformatf("ID reads %08h %s", data, when));
+    if (data[19:16] !== ID_REVISION)
+      fail($sformatf("ID reads %08h %s, REVISION expected %0d", data, when, ID_REVISION));
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads %08h %s, the model gives %08h", data, when, ID_VALUE));
+  endtask
+
+  task automatic wait_report_valid(string label);
+    int waited;
+    waited = 0;
+    while (rep_valid !== 1'b1 && waited < 2000) begin
+      next_cycle();
+      waited++;
+    end
+    if (rep_valid !== 1'b1)
+      fail($sformatf("the report of %s never entered the queue", label));
+  endtask
+
+  // CHECK_ERROR and REVISION, after the check field runs have set CHECK_ERROR
+  task automatic check_error_sequence(config_t set);
+    logic [31:0] data;
+    expect_check_error(1'b1, "after the check field runs");
+    expect_id("after the check field runs");
+
+    // Core reset with a check_ok 0 report in the queue
+    rep_mode = READY_LOW;
+    queue_check_burst(set, "cut", 1'b0);
+    wait_front_end();
+    wait_report_valid("the check_ok 0 burst before the core reset");
+    fork
+      core_reset(1200.0);
+      begin
+        apb_idle(8);
+        apb_read(STATUS_ADDRESS, data, 1'b1);
+        expect_id("inside the core reset");
+      end
+    join
+    rep_mode = READY_HIGH;
+    wait_core_reset_seen();
+    wait_pending_clear();
+    wait_ready(1000);
+    foreach (models[i])
+      models[i].load(committed);
+    apb_check(EVENTS_ADDRESS, 32'h1);
+    apb_write(EVENTS_ADDRESS, 32'h1);
+    expect_check_error(1'b0, "after the core reset");
+
+    // check_ok 1
+    for (int n = 0; n < 2; n++)
+      queue_check_burst(set, "good", 1'b1);
+    wait_front_end();
+    wait_drained();
+    expect_check_error(1'b0, "after two reports with check_ok 1");
+
+    // check_ok 0, read while the solver runs and while the report waits in the queue
+    rep_mode = READY_LOW;
+    queue_check_burst(set, "bad", 1'b0);
+    wait_front_end();
+    wait_cycles(20);
+    apb_read(STATUS_ADDRESS, data);
+    note($sformatf("STATUS reads %08h while the solver holds a check_ok 0 burst", data));
+    if (data[STATUS_SOLVING] !== 1'b1 || data[STATUS_CHECK_ERROR] !== 1'b0)
+      fail($sformatf("STATUS reads %08h before the check_ok 0 report, expected SOLVING 1 and CHECK_ERROR 0", data));
+    wait_report_valid("the check_ok 0 burst");
+    wait_cycles(20);
+    expect_check_error(1'b1, "with the check_ok 0 report in the queue");
+    rep_mode = READY_HIGH;
+    wait_drained();
+    expect_check_error(1'b1, "after the check_ok 0 report left the queue");
+    queue_check_burst(set, "good", 1'b1);
+    wait_front_end();
+    wait_drained();
+    expect_check_error(1'b1, "after a check_ok 1 report that followed");
+    expect_id("at the end");
+    check_quiet_status();
   endtask
 
   task automatic test_idle();
@@ -2230,7 +2355,7 @@
       "frames":   begin watchdog_cycles = 60000;  run_shift = 12; test_malformed();  end
       "edges":    begin watchdog_cycles = 120000; test_edges();      end
       "clip":     begin watchdog_cycles = 150000; test_clip();       end
-      "check":    begin watchdog_cycles = 150000; test_check();      end
+      "check":    begin watchdog_cycles = 200000; test_check();      end
       "idle":     begin watchdog_cycles = 30000;  test_idle();       end
       "quarter":  begin watchdog_cycles = 50000;  run_shift = 14; test_quarter();    end
       "registers": begin watchdog_cycles = 30000; test_registers();  end
