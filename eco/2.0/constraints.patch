--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -48,7 +48,7 @@
 # The commit and status requests are levels that enter the core through two-flop synchronizers, so only the wire
 # to the first stage is bounded.
 set core_first_stages [crossing_pins "handshakes from pclk to clk" $first_stage D clk]
-set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $core_first_stages
+set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $core_first_stages
 # The first stage may sample a changing level, so the crossing has no hold requirement.
 set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
 
@@ -56,7 +56,7 @@
 # The commit and status acknowledges are levels that enter the APB side through two-flop synchronizers, so only
 # the wire to the first stage is bounded.
 set apb_first_stages [crossing_pins "handshakes from clk to pclk" $first_stage D pclk]
-set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to $apb_first_stages
+set_max_delay -ignore_clock_latency 7.407 -from [get_clocks clk] -to $apb_first_stages
 # The first stage may sample a changing level, so the crossing has no hold requirement.
 set_false_path -hold -from [get_clocks clk] -to $apb_first_stages
 
@@ -66,7 +66,7 @@
 # inside that window.
 set active_set [crossing_pins "shadow set into the active set" \
   {(^|/)cfg_(enable|window|shift|tip_tune|ring_tune)(\[[0-9]+\])?[^/]*$} D]
-set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $active_set
+set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $active_set
 # The shadow set holds still whenever the core copies it, so the bus has no hold requirement.
 set_false_path -hold -from [get_clocks pclk] -to $active_set
 
@@ -74,6 +74,6 @@
 # The APB side reads the snapshot only after the synchronized status acknowledge, and the snapshot holds still
 # until the next request, so a bound of one clk period keeps the bus skew well inside that window.
 set snapshot [crossing_pins "status snapshot into the read data" {(^|/)snapshot_q(\[[0-9]+\])?[^/]*$} CLK]
-set_max_delay -ignore_clock_latency 8.695 -from $snapshot -to [get_clocks pclk]
+set_max_delay -ignore_clock_latency 7.407 -from $snapshot -to [get_clocks pclk]
 # The snapshot holds still whenever the APB side samples it, so the bus has no hold requirement.
 set_false_path -hold -from $snapshot -to [get_clocks pclk]
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,5 +1,6 @@
+# Speed grade of release 2.0: the core clock runs at 135 MHz, and every bound of one core clock period follows it.
 # CLOCKS
-create_clock -name clk -period 8.695 [get_ports clk]
+create_clock -name clk -period 7.407 [get_ports clk]
 create_clock -name pclk -period 20.0 [get_ports pclk]
 
 # TEST CONTROLS
--- a/constraints/resets.sdc
+++ b/constraints/resets.sdc
@@ -1,13 +1,13 @@
 # CORE RESET
 # rst_n is asynchronous. It reaches the clears of the core reset synchronizer, of the synchronizer that shows the core
 # reset to the APB side, and of every register through the test bypass, so only its wire delay is bounded.
-set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
+set_max_delay -ignore_clock_latency 7.407 -from [get_ports rst_n]
 # Release is retimed by the reset synchronizers, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports rst_n]
 
 # APB RESET
 # presetn is asynchronous and reaches the clears of the APB reset synchronizers on pclk and on clk and, through the
 # test bypass, of the APB registers and the core half of the commit handshake, so only its wire delay is bounded.
-set_max_delay -ignore_clock_latency 8.695 -from [get_ports presetn]
+set_max_delay -ignore_clock_latency 7.407 -from [get_ports presetn]
 # Release is retimed by the APB reset synchronizer, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports presetn]
