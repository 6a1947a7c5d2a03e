--- a/tb/fretwork_tb.sv
+++ b/tb/fretwork_tb.sv
@@ -40,6 +40,9 @@
     int    tolerance;
     bit    check_pressure;
     int    pressure;
+    bit    check_field;   // pressure, check field and check_ok against the bench's own CRC
+    int    check;
+    bit    check_ok;
   } intent_t;
 
   class expected_report;
@@ -163,6 +166,7 @@
   realtime apb_completed_time = 0;
   realtime core_reset_time = 0;
   int      worst_gap = -1;
+  int      check_ok_reports = 0;  // reports of check-field pens with check_ok set
   int      core_reset_edges = 0;
   int      apb_reset_edges = 0;
   bit      reset_applied = 1'b0;  // both resets have fallen once
@@ -185,6 +189,9 @@
     intent.tolerance = 0;
     intent.check_pressure = 1'b0;
     intent.pressure = 0;
+    intent.check_field = 1'b0;
+    intent.check = 0;
+    intent.check_ok = 1'b0;
     foreach (intent.ideal[axis])
       intent.ideal[axis] = 0;
     return intent;
@@ -361,6 +368,21 @@
         fail($sformatf("%s: reported pressure %03h (check_ok %0d), the pen sent %03h", head.intent.label,
                        word1[43:32], word1[48], head.intent.pressure));
     end
+    if (head.intent.check_field) begin
+      if (head.candidates[0].pressure != head.intent.pressure || head.candidates[0].check != head.intent.check ||
+          head.candidates[0].check_ok != head.intent.check_ok)
+        fail($sformatf("%s: model decodes pressure %03h check %h (check_ok %0d), expected %03h check %h (check_ok %0d)",
+                       head.intent.label, 12'(head.candidates[0].pressure), 4'(head.candidates[0].check),
+                       head.candidates[0].check_ok, 12'(head.intent.pressure), 4'(head.intent.check),
+                       head.intent.check_ok));
+      if (int'(word1[43:32]) != head.intent.pressure || int'(word1[47:44]) != head.intent.check ||
+          word1[48] !== head.intent.check_ok)
+        fail($sformatf("%s: reported pressure %03h check %h (check_ok %0d), expected %03h check %h (check_ok %0d)",
+                       head.intent.label, word1[43:32], word1[47:44], word1[48], 12'(head.intent.pressure),
+                       4'(head.intent.check), head.intent.check_ok));
+      if (word1[48] === 1'b1)
+        check_ok_reports++;
+    end
   endfunction
 
   function automatic void monitor_front_end();
@@ -974,9 +996,10 @@
 
   // MODEL RULES
 
-  function automatic int division_crc(logic [11:0] word);
+  // The start register adds into the first four bits of the word, so a start of ones inverts them.
+  function automatic int division_crc(logic [11:0] word, logic [3:0] start);
     logic [15:0] remainder;
-    remainder = {word, 4'd0};
+    remainder = {word ^ {start, 8'd0}, 4'd0};
     for (int bit_index = 15; bit_index >= 4; bit_index--)
       if (remainder[bit_index])
         remainder[bit_index -: 5] = remainder[bit_index -: 5] ^ 5'b10011;
@@ -1071,12 +1094,17 @@
     expect_value("fit clamp", fit_offset(5000, 5000, 100, denominator), -128);
     expect_value("fit b equal to c", fit_offset(100, 5000, 5000, denominator), 128);
 
-    expect_value("crc4(000)", crc4(12'h000), 0);
-    expect_value("crc4(001)", crc4(12'h001), 3);
-    expect_value("crc4(800)", crc4(12'h800), division_crc(12'h800));
+    expect_value("division of 000 from zeros", division_crc(12'h000, 4'h0), 0);
+    expect_value("division of 001 from zeros", division_crc(12'h001, 4'h0), 3);
+    expect_value("division of F00 from zeros", division_crc(12'hF00, 4'h0), 4'hA);
+    expect_value("crc4(000)", crc4(12'h000), 4'hA);
+    expect_value("crc4(001)", crc4(12'h001), 9);
+    expect_value("crc4(F00)", crc4(12'hF00), 0);
+    expect_value("crc4(800)", crc4(12'h800), division_crc(12'h800, 4'hF));
     for (int word = 0; word < 4096; word++)
-      if (crc4(12'(word)) != division_crc(12'(word)))
-        fail($sformatf("crc4(%03h) is %h, division gives %h", word, crc4(12'(word)), division_crc(12'(word))));
+      if (crc4(12'(word)) != division_crc(12'(word), 4'hF))
+        fail($sformatf("crc4(%03h) is %h, division from ones gives %h", word, crc4(12'(word)),
+                       4'(division_crc(12'(word), 4'hF))));
 
     expect_value("beats at W = 4", burst_beats(4), 4096);
     expect_value("beats at W = 1024", burst_beats(1024), 1048576);
@@ -1107,8 +1135,14 @@
                      names[n], describe(report.word[0], report.word[1]),
                      report.denominator[0], report.denominator[1], report.denominator[2], report.denominator[3],
                      report.pressure_axis));
-      if (!closed || report.pressure != int'(p.pressure) || !report.check_ok)
+      // An empty image decodes as all zeros, which the check from ones rejects.
+      if (names[n] == "silent") begin
+        if (!closed || report.pressure != 0 || report.check != 0 || report.check_ok)
+          fail($sformatf("scenario silent: the model decodes pressure %03h check %h (check_ok %0d), not 000 check 0",
+                         12'(report.pressure), 4'(report.check), report.check_ok));
+      end else if (!closed || report.pressure != int'(p.pressure) || !report.check_ok) begin
         fail($sformatf("scenario %s: the model does not decode the pen's pressure %03h", names[n], p.pressure));
+      end
     end
   endtask
 
@@ -1908,6 +1942,88 @@
     check_quiet_status();
   endtask
 
+  // The ring lies ten lines from the tip on both axes, so that its tone adds next to nothing to the lines
+  // that the decoder reads, and the pressure and check field arrive as sent.
+  function automatic pen check_pen(config_t set, string name, logic [11:0] pressure, logic [3:0] check);
+    pen p;
+    p = new($sformatf("%s %03h check %h", name, pressure, check));
+    p.position[TIP_ROW] = $urandom_range(45 * 256, 256);
+    p.position[TIP_COLUMN] = $urandom_range(29 * 256, 256);
+    p.position[RING_ROW] = p.position[TIP_ROW] + 10 * 256;
+    p.position[RING_COLUMN] = p.position[TIP_COLUMN] + 10 * 256;
+    p.tip_amplitude = 2500.0;
+    p.ring_amplitude = 1500.0;
+    p.width = 0.8 + real'($urandom_range(40)) / 100.0;
+    p.tip_step = set.tip_tune;
+    p.ring_step = set.ring_tune;
+    p.tip_start = $urandom();
+    p.ring_start = $urandom();
+    p.pressure = pressure;
+    p.check = check;
+    p.noise = 0;
+    return p;
+  endfunction
+
+  function automatic intent_t check_field_intent(pen p);
+    intent_t intent;
+    intent = plain_intent(p.name);
+    intent.check_field = 1'b1;
+    intent.pressure = int'(p.pressure);
+    intent.check = int'(p.check);
+    intent.check_ok = (division_crc(p.pressure, 4'hF) == int'(p.check));
+    return intent;
+  endfunction
+
+  task automatic test_check();
+    config_t set;
+    pen p;
+    logic [11:0] words [5] = '{12'h000, 12'hF00, 12'hFFF, 12'h001, 12'h800};
+    logic [11:0] swept;
+    int ok_before;
+    set = standard_set();
+    commit_set(set);
+    rep_mode = READY_HIGH;
+
+    // Check field from ones
+    ok_before = check_ok_reports;
+    foreach (words[n]) begin
+      p = check_pen(set, "from ones", words[n], 4'(division_crc(words[n], 4'hF)));
+      queue_burst(p, 4, no_faults(), 0, 1, check_field_intent(p));
+    end
+    wait_front_end();
+    wait_drained();
+    if (check_ok_reports - ok_before != $size(words))
+      fail($sformatf("%0d of %0d pens with the check field from ones gave check_ok", check_ok_reports - ok_before,
+                     $size(words)));
+
+    // Check field from zeros
+    ok_before = check_ok_reports;
+    foreach (words[n]) begin
+      if (division_crc(words[n], 4'h0) == division_crc(words[n], 4'hF))
+        fail($sformatf("pressure %03h has the same CRC from zeros and from ones", words[n]));
+      p = check_pen(set, "from zeros", words[n], 4'(division_crc(words[n], 4'h0)));
+      queue_burst(p, 4, no_faults(), 0, 1, check_field_intent(p));
+    end
+    wait_front_end();
+    wait_drained();
+    if (check_ok_reports != ok_before)
+      fail($sformatf("%0d pens with the check field from zeros gave check_ok", check_ok_reports - ok_before));
+
+    // Every check field of one word
+    ok_before = check_ok_reports;
+    swept = 12'($urandom());
+    for (int field = 0; field < 16; field++) begin
+      p = check_pen(set, "swept", swept, 4'(field));
+      queue_burst(p, 4, no_faults(), 0, 1, check_field_intent(p));
+    end
+    wait_front_end();
+    wait_drained();
+    if (check_ok_reports - ok_before != 1)
+      fail($sformatf("%0d of the 16 check fields of pressure %03h gave check_ok", check_ok_reports - ok_before,
+                     swept));
+    check_quiet_status();
+  endtask
+
   task automatic test_idle();
     config_t set;
     realtime start;
@@ -2114,6 +2230,7 @@
       "frames":   begin watchdog_cycles = 60000;  run_shift = 12; test_malformed();  end
       "edges":    begin watchdog_cycles = 120000; test_edges();      end
       "clip":     begin watchdog_cycles = 150000; test_clip();       end
+      "check":    begin watchdog_cycles = 150000; test_check();      end
       "idle":     begin watchdog_cycles = 30000;  test_idle();       end
       "quarter":  begin watchdog_cycles = 50000;  run_shift = 14; test_quarter();    end
       "registers": begin watchdog_cycles = 30000; test_registers();  end
--- a/design.json
+++ b/design.json
@@ -64,6 +64,7 @@
       "+test=frames +seed=6",
       "+test=edges +seed=7",
       "+test=clip +seed=10",
+      "+test=check +seed=11",
       "+test=idle",
       "+test=quarter +seed=9",
       "+test=registers"
