--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -49,16 +49,20 @@
 # to the first stage is bounded.
 set core_first_stages [crossing_pins "handshakes from pclk to clk" $first_stage D clk]
 set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $core_first_stages
-# The first stage may sample a changing level, so the crossing has no hold requirement.
-set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
+# With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
+if {$clocks_asynchronous} {
+  set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
+}
 
 # HANDSHAKES FROM clk TO pclk
 # The commit and status acknowledges are levels that enter the APB side through two-flop synchronizers, so only
 # the wire to the first stage is bounded.
 set apb_first_stages [crossing_pins "handshakes from clk to pclk" $first_stage D pclk]
 set_max_delay -ignore_clock_latency 7.407 -from [get_clocks clk] -to $apb_first_stages
-# The first stage may sample a changing level, so the crossing has no hold requirement.
-set_false_path -hold -from [get_clocks clk] -to $apb_first_stages
+# With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
+if {$clocks_asynchronous} {
+  set_false_path -hold -from [get_clocks clk] -to $apb_first_stages
+}
 
 # SHADOW SET INTO THE ACTIVE SET (pclk TO clk)
 # The core copies the shadow set into the active set only after the synchronized commit request, and software
@@ -67,13 +71,19 @@
 set active_set [crossing_pins "shadow set into the active set" \
   {(^|/)cfg_(enable|window|shift|tip_tune|ring_tune)(\[[0-9]+\])?[^/]*$} D]
 set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $active_set
-# The shadow set holds still whenever the core copies it, so the bus has no hold requirement.
-set_false_path -hold -from [get_clocks pclk] -to $active_set
+# With asynchronous clocks the shadow set holds still whenever the core copies it, so the bus has no hold
+# requirement.
+if {$clocks_asynchronous} {
+  set_false_path -hold -from [get_clocks pclk] -to $active_set
+}
 
 # STATUS SNAPSHOT INTO THE READ DATA (clk TO pclk)
 # The APB side reads the snapshot only after the synchronized status acknowledge, and the snapshot holds still
 # until the next request, so a bound of one clk period keeps the bus skew well inside that window.
 set snapshot [crossing_pins "status snapshot into the read data" {(^|/)snapshot_q(\[[0-9]+\])?[^/]*$} CLK]
 set_max_delay -ignore_clock_latency 7.407 -from $snapshot -to [get_clocks pclk]
-# The snapshot holds still whenever the APB side samples it, so the bus has no hold requirement.
-set_false_path -hold -from $snapshot -to [get_clocks pclk]
+# With asynchronous clocks the snapshot holds still whenever the APB side samples it, so the bus has no hold
+# requirement.
+if {$clocks_asynchronous} {
+  set_false_path -hold -from $snapshot -to [get_clocks pclk]
+}
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -2,6 +2,7 @@
 # CLOCKS
 create_clock -name clk -period 7.407 [get_ports clk]
 create_clock -name pclk -period 20.0 [get_ports pclk]
+set clocks_asynchronous 1
 
 # TEST CONTROLS
 # Functional mode: clock gates follow their own enables and the reset synchronizers drive the resets.
--- a/constraints/resets.sdc
+++ b/constraints/resets.sdc
@@ -1,13 +1,13 @@
 # CORE RESET
-# rst_n is asynchronous. It reaches the clears of the core reset synchronizer, of the synchronizer that shows the core
-# reset to the APB side, and of every register through the test bypass, so only its wire delay is bounded.
+# rst_n is asynchronous. It reaches the clears of the core reset synchronizer and of the synchronizer that shows the
+# core reset to the APB side, so only its wire delay is bounded.
 set_max_delay -ignore_clock_latency 7.407 -from [get_ports rst_n]
 # Release is retimed by the reset synchronizers, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports rst_n]
 
 # APB RESET
-# presetn is asynchronous and reaches the clears of the APB reset synchronizers on pclk and on clk and, through the
-# test bypass, of the APB registers and the core half of the commit handshake, so only its wire delay is bounded.
+# presetn is asynchronous and reaches the clears of the APB reset synchronizers on pclk and on clk, so only its wire
+# delay is bounded.
 set_max_delay -ignore_clock_latency 7.407 -from [get_ports presetn]
-# Release is retimed by the APB reset synchronizer, so the asynchronous reset has no hold requirement.
+# Release is retimed by the APB reset synchronizers, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports presetn]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -1,11 +1,16 @@
 # CLOCKS
 create_clock -name clk -period 40.0 [get_ports clk]
 create_clock -name pclk -period 40.0 [get_ports pclk]
+# Both clocks come from the tester with one waveform, so the crossings' hold is timed and repaired as on any other
+# path, since one capture pulse clocks both sides.
+set clocks_asynchronous 0
 
 # TEST CONTROLS
 # Scan test: clock gates are held open and the reset synchronizers are bypassed. The tester raises test_mode before
 # the first shift and holds it through every shift and capture, so it never switches while the clocks run.
 set_case_analysis 1 [get_ports test_mode]
+# The tester holds both resets high through every shift and capture, so the flops' clears do not switch in this mode.
+set_case_analysis 1 [get_ports {rst_n presetn}]
 
 set constraints [file dirname [info script]]
 source $constraints/environment.sdc
@@ -13,5 +18,4 @@
 source $constraints/apb_ports.sdc
 source $constraints/scan_ports.sdc
 source $constraints/scan_enable.sdc
-source $constraints/resets.sdc
 source $constraints/crossings.sdc
