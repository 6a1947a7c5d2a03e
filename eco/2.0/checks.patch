--- a/tests/cases/spare_in_chain.sed
+++ b/tests/cases/spare_in_chain.sed
@@ -2,5 +2,5 @@
   s/(\.Q([^)]*)/(.Q(spare_chain_link)/
   s/(\.CLK(/(.Q(spare_chain_link), .CLK(/
 }
-/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net11406)/
-/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[5\]\$_DFF_P_ /,/;/s/\.SCD(net11406)/.SCD(spare_chain_link)/
+/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net10881)/
+/sg13g2_sdfrbpq_1 \\u_apb_regs\/tip_tune_q\[19\]\$_DFF_P_ /,/;/s/\.SCD(net10881)/.SCD(spare_chain_link)/
--- a/tests/cases/power_tied_clock.sed
+++ b/tests/cases/power_tied_clock.sed
@@ -1 +1 @@
-/sg13g2_sdfrbpq_1 \\gen_image\[0\]\.u_ring\/block_last\[1\]\$_DFF_PP0_ /,/;/s/\.CLK([^)]*)/.CLK(net7436)/
+/sg13g2_sdfrbpq_1 \\gen_image\[0\]\.u_ring\/block_last\[1\]\$_DFF_PP0_ /,/;/s/\.CLK([^)]*)/.CLK(net7667)/
--- a/tools/power.mk
+++ b/tools/power.mk
@@ -99,7 +99,7 @@
 # Only the clock trace is judged, so the idle run's window and dump of the unchanged netlist serve.
 CLOCK_TRACE_CASES := $(POWER_DIR)/tied_clock/rejected $(POWER_DIR)/spare_clock/rejected
 $(POWER_DIR)/tied_clock/rejected: TRACE_FAIL := block_last[1]$$_DFF_PP0_ is no spare cell, but its clock pin is tied \
-  by net net7436
+  by net net7667
 $(POWER_DIR)/spare_clock/rejected: TRACE_FAIL := spare_g00_sdfrbpq_1 is a spare that the wiring table does not use, \
   but its clock comes from clk
 
--- a/tests/cases/fill_timing_fast_clock.sed
+++ b/tests/cases/fill_timing_fast_clock.sed
@@ -1 +1 @@
-s/^create_clock -name clk -period 8.695 /create_clock -name clk -period 4.695 /
+s/^create_clock -name clk -period 7.407 /create_clock -name clk -period 3.407 /
--- a/tests/cases/fill_nets.txt
+++ b/tests/cases/fill_nets.txt
@@ -1,6 +1,6 @@
 _00001_
 _00009_
-_00980_
+_00979_
 _02884_
 _04450_
 gen_lane\[5\].u_lane\/g_field\[3\].field_q\[8\]
--- a/tests/cases/setup_enlarged.sed
+++ b/tests/cases/setup_enlarged.sed
@@ -1,3 +1,3 @@
 /^    pin("fe_valid") {$/,/^    pin(/{
-  /timing_type : setup_rising;/,/^      }$/s/\([",]\)0\./\15./g
+  /timing_type : setup_rising;/,/^      }$/s/\([",]\)-\{0,1\}0\./\15./g
 }
