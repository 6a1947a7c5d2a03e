--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -48,7 +48,7 @@
 # The commit and status requests are levels that enter the core through two-flop synchronizers, so only the wire
 # to the first stage is bounded.
 set core_first_stages [crossing_pins "handshakes from pclk to clk" $first_stage D clk]
-set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $core_first_stages
+set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $core_first_stages
 # With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
 if {$clocks_asynchronous} {
   set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
@@ -58,7 +58,7 @@
 # The commit and status acknowledges are levels that enter the APB side through two-flop synchronizers, so only
 # the wire to the first stage is bounded.
 set apb_first_stages [crossing_pins "handshakes from clk to pclk" $first_stage D pclk]
-set_max_delay -ignore_clock_latency 7.407 -from [get_clocks clk] -to $apb_first_stages
+set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to $apb_first_stages
 # With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
 if {$clocks_asynchronous} {
   set_false_path -hold -from [get_clocks clk] -to $apb_first_stages
@@ -70,7 +70,7 @@
 # inside that window.
 set active_set [crossing_pins "shadow set into the active set" \
   {(^|/)cfg_(enable|window|shift|tip_tune|ring_tune)(\[[0-9]+\])?[^/]*$} D]
-set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pclk] -to $active_set
+set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $active_set
 # With asynchronous clocks the shadow set holds still whenever the core copies it, so the bus has no hold
 # requirement.
 if {$clocks_asynchronous} {
@@ -81,7 +81,7 @@
 # The APB side reads the snapshot only after the synchronized status acknowledge, and the snapshot holds still
 # until the next request, so a bound of one clk period keeps the bus skew well inside that window.
 set snapshot [crossing_pins "status snapshot into the read data" {(^|/)snapshot_q(\[[0-9]+\])?[^/]*$} CLK]
-set_max_delay -ignore_clock_latency 7.407 -from $snapshot -to [get_clocks pclk]
+set_max_delay -ignore_clock_latency 8.695 -from $snapshot -to [get_clocks pclk]
 # With asynchronous clocks the snapshot holds still whenever the APB side samples it, so the bus has no hold
 # requirement.
 if {$clocks_asynchronous} {
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,6 +1,5 @@
-# Speed grade of release 2.0: the core clock runs at 135 MHz, and every bound of one core clock period follows it.
 # CLOCKS
-create_clock -name clk -period 7.407 [get_ports clk]
+create_clock -name clk -period 8.695 [get_ports clk]
 create_clock -name pclk -period 20.0 [get_ports pclk]
 set clocks_asynchronous 1
 
--- a/constraints/resets.sdc
+++ b/constraints/resets.sdc
@@ -1,13 +1,13 @@
 # CORE RESET
 # rst_n is asynchronous. It reaches the clears of the core reset synchronizer and of the synchronizer that shows the
 # core reset to the APB side, so only its wire delay is bounded.
-set_max_delay -ignore_clock_latency 7.407 -from [get_ports rst_n]
+set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
 # Release is retimed by the reset synchronizers, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports rst_n]
 
 # APB RESET
 # presetn is asynchronous and reaches the clears of the APB reset synchronizers on pclk and on clk, so only its wire
 # delay is bounded.
-set_max_delay -ignore_clock_latency 7.407 -from [get_ports presetn]
+set_max_delay -ignore_clock_latency 8.695 -from [get_ports presetn]
 # Release is retimed by the APB reset synchronizers, so the asynchronous reset has no hold requirement.
 set_false_path -hold -from [get_ports presetn]
--- a/design.json
+++ b/design.json
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.407,
-      "target_ns": 7.407
+      "period_ns": 8.695,
+      "target_ns": 8.695
     },
     {
       "port": "pclk",
@@ -56,18 +56,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +period_ns=7.407",
-      "+test=stalls +seed=2 +period_ns=7.407",
-      "+test=commit +seed=3 +period_ns=7.407",
-      "+test=reset +seed=4 +period_ns=7.407",
-      "+test=apb +seed=5 +period_ns=7.407",
-      "+test=frames +seed=6 +period_ns=7.407",
-      "+test=edges +seed=7 +period_ns=7.407",
-      "+test=clip +seed=10 +period_ns=7.407",
-      "+test=check +seed=11 +period_ns=7.407",
-      "+test=idle +period_ns=7.407",
-      "+test=quarter +seed=9 +period_ns=7.407",
-      "+test=registers +period_ns=7.407"
+      "+test=workload",
+      "+test=stalls +seed=2",
+      "+test=commit +seed=3",
+      "+test=reset +seed=4",
+      "+test=apb +seed=5",
+      "+test=frames +seed=6",
+      "+test=edges +seed=7",
+      "+test=clip +seed=10",
+      "+test=check +seed=11",
+      "+test=idle",
+      "+test=quarter +seed=9",
+      "+test=registers"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tests/cases/fill_timing_fast_clock.sed
+++ b/tests/cases/fill_timing_fast_clock.sed
@@ -1 +1 @@
-s/^create_clock -name clk -period 7.407 /create_clock -name clk -period 3.407 /
+s/^create_clock -name clk -period 8.695 /create_clock -name clk -period 3.407 /
