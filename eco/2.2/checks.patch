--- a/scripts/views_budgets.py
+++ b/scripts/views_budgets.py
@@ -194,8 +194,9 @@
 PORTS = r"\[(?:get_ports\s+(?:\{(?P<list>[^}]*)\}|(?P<one>\S+))|(?P<all>all_outputs|all_clocks))\]"
 LINES = {
     "clock": re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]$"),
-    "case": re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+\S+\]$"),
+    "case": re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+(\S+|\{[\w\s]+\})\]$"),
     "folder": re.compile(r"set\s+constraints\s+\[file\s+dirname\s+\[info\s+script\]\]$"),
+    "flag": re.compile(r"set\s+clocks_asynchronous\s+[01]$"),
     "source": re.compile(r"source\s+\$constraints/(\S+\.sdc)$"),
     "false": re.compile(r"set_false_path\s+-(from|to)\s+" + PORTS + r"$"),
     "delay": re.compile(r"set_(input|output)_delay\s+-clock\s+(\w+)\s+-(max|min)\s+([\d.]+)\s+(?:-add_delay\s+)?"
--- a/tests/cases/spare_in_chain.sed
+++ b/tests/cases/spare_in_chain.sed
@@ -2,5 +2,5 @@
   s/(\.Q([^)]*)/(.Q(spare_chain_link)/
   s/(\.CLK(/(.Q(spare_chain_link), .CLK(/
 }
-/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net10504)/
-/sg13g2_sdfrbpq_1 \\u_apb_regs\/tip_tune_q\[19\]\$_DFF_P_ /,/;/s/\.SCD(net10504)/.SCD(spare_chain_link)/
+/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net6933)/
+/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[9\]\$_DFF_P_ /,/;/s/\.SCD(net6933)/.SCD(spare_chain_link)/
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -64,8 +64,14 @@
     .scan_out  (scan_out)
   );
 
-  // The two clocks are asynchronous, so pclk starts a third of a clk period late.
-  always #(CLK_PERIOD / 2) clk = !clk;
+  // The two clocks are asynchronous, so pclk starts a third of a clk period late. Clearing clk_run stops clk
+  // low after its high phase, and setting it resumes clk on the same grid.
+  logic clk_run = 1'b1;
+
+  always #(CLK_PERIOD / 2) begin
+    if (clk_run || clk)
+      clk = !clk;
+  end
 
   initial begin
     #(CLK_PERIOD / 3);
@@ -114,6 +120,9 @@
   end
 
   // APB MASTER
+  logic [31:0] read_data;
+  logic        read_error;
+
   task automatic next_pclk();
     @(posedge pclk);
     #1.0;
@@ -138,6 +147,8 @@
         break;
       end
     end
+    read_data = prdata;
+    read_error = pslverr;
     #1.0;
     psel = 1'b0;
     penable = 1'b0;
@@ -154,6 +165,26 @@
     apb_access(1'b1, address, data);
   endtask
 
+  // Completed access with pslverr 0, and for a read the value expected
+  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data);
+    apb_access(write, address, write ? data : 'x);
+    if (read_error !== 1'b0)
+      fault($sformatf("%s %03h ended with pslverr %b", write ? "write to" : "read of", address, read_error));
+    if (!write && read_data !== data)
+      fault($sformatf("%03h reads %h, expected %h", address, read_data, data));
+  endtask
+
+  task automatic wait_pending_clear();
+    int polls;
+    polls = 0;
+    do begin
+      apb_access(1'b0, COMMIT_ADDRESS);
+      polls++;
+    end while (read_data[0] !== 1'b0 && polls < 20);
+    if (read_data[0] !== 1'b0)
+      fault($sformatf("COMMIT reads %h, PENDING never cleared", read_data));
+  endtask
+
   task automatic read_registers();
     for (logic [11:0] address = 12'h000; address <= UNUSED_ADDRESS; address += 12'h004) begin
       apb_read(address);
@@ -164,6 +195,7 @@
   initial begin
     int waits;
     int failed;
+    bit copied;
 
     $timeformat(-9, 1, " ns", 10);
 
@@ -238,6 +270,79 @@
     read_registers();
     repeat (8) next_pclk();
 
+    // Power-up with clk stopped
+    // A commit is applied first, and clk stops while its acknowledge is still up, so that only the APB reset
+    // can clear the clk side of the handshake.
+    start_phase("APB released with clk stopped");
+    apb_write(CONFIG_ADDRESS, 32'h0104_0010);
+    apb_write(COMMIT_ADDRESS, 32'h1);
+    waits = 0;
+    while (fe_ready !== 1'b1 && waits < 200) begin
+      next_pclk();
+      waits++;
+    end
+    if (fe_ready !== 1'b1)
+      fault("fe_ready not raised before the clock stop");
+    wait_pending_clear();
+    apb_expect(1'b1, CONFIG_ADDRESS, 32'h0104_0020);
+    copied = 1'b0;
+    fork
+      apb_expect(1'b1, COMMIT_ADDRESS, 32'h1);
+      begin
+        fork
+          begin
+            @(negedge fe_ready);
+            @(posedge fe_ready);
+            copied = 1'b1;
+          end
+          repeat (40) next_pclk();
+        join_any
+        disable fork;
+        clk_run = 1'b0;
+      end
+    join
+    if (!copied)
+      fault("fe_ready did not fall for the second commit");
+    repeat (2) next_pclk();
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    repeat (4) next_pclk();
+    if (fe_ready !== 1'b0 || rep_valid !== 1'b0)
+      fault($sformatf("fe_ready %b, rep_valid %b in core reset with clk stopped", fe_ready, rep_valid));
+    presetn = 1'b1;
+    repeat (3) next_pclk();
+    apb_expect(1'b0, COMMIT_ADDRESS, 32'h0);
+    apb_expect(1'b0, EVENTS_ADDRESS, 32'h3);
+    apb_expect(1'b1, CONFIG_ADDRESS, 32'h0105_0018);
+    apb_expect(1'b1, COMMIT_ADDRESS, 32'h1);
+    apb_expect(1'b0, COMMIT_ADDRESS, 32'h1);
+    apb_expect(1'b0, CONFIG_ADDRESS, 32'h0105_0018);
+    repeat (4) next_pclk();
+
+    // clk started, then the core released
+    start_phase("clk started, core released");
+    clk_run = 1'b1;
+    repeat (4) next_pclk();
+    #(CLK_PERIOD * 0.4);
+    rst_n = 1'b1;
+    waits = 0;
+    while (fe_ready !== 1'b1 && waits < 200) begin
+      next_pclk();
+      waits++;
+    end
+    if (fe_ready !== 1'b1)
+      fault("fe_ready not raised after the commit made in reset");
+    wait_pending_clear();
+    apb_expect(1'b0, COMMIT_ADDRESS, 32'h2);
+    apb_expect(1'b0, CONFIG_ADDRESS, 32'h0105_0018);
+    apb_expect(1'b0, EVENTS_ADDRESS, 32'h1);
+    apb_access(1'b0, STATUS_ADDRESS);
+    if (read_error !== 1'b0 || read_data[8] !== 1'b1)
+      fault($sformatf("STATUS reads %h with pslverr %b, LOADED expected", read_data, read_error));
+    if (fe_ready !== 1'b1)
+      fault("fe_ready low after the commit made in reset");
+    repeat (8) next_pclk();
+
     // RESULT
     watching = 1'b0;
     failed = 0;
