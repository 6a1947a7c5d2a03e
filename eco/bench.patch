--- a/tb/fretwork_tb.sv
+++ b/tb/fretwork_tb.sv
@@ -974,9 +974,10 @@
 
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
@@ -1071,12 +1072,17 @@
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
+                       division_crc(12'(word), 4'hF)));
 
     expect_value("beats at W = 4", burst_beats(4), 4096);
     expect_value("beats at W = 1024", burst_beats(1024), 1048576);
@@ -1107,8 +1113,14 @@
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
 
