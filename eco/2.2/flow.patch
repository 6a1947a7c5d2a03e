--- a/flow/open.tcl
+++ b/flow/open.tcl
@@ -19,8 +19,8 @@
 
 # CONSTRAINTS AND WIRES
 # From the clock tree on, the shift constraints are timed beside the functional ones, so that repairs also see the
-# scan chains' hold and the reset's path through the test bypass. The first mode named takes over the slow and
-# fast scenes.
+# hold of the scan chains and of the clock crossings, which one capture pulse clocks on both sides. The first mode
+# named takes over the slow and fast scenes.
 if {![info exists skip_constraints] && [info exists clock_tree_built]} {
   read_sdc -mode func $sdc_func
   read_sdc -mode shift $sdc_shift
--- a/flow/8_repair.tcl
+++ b/flow/8_repair.tcl
@@ -10,8 +10,8 @@
 }
 
 # RESET AND SCAN ENABLE TREES
-# The repair below would chain these nets' buffers, which put about 40 buffers between rst_n and a register in
-# shift mode, so they get balanced trees first and the repair only adds repeaters on their long branches.
+# The repair below would chain these nets' buffers, up to about 40 between rst_n and a register through the test
+# bypass, so they get balanced trees first and the repair only adds repeaters on their long branches.
 source flow/buffer_tree.tcl
 set block [ord::get_db_block]
 foreach root [reset_roots] {
@@ -22,8 +22,8 @@
 
 # ELECTRICAL REPAIR
 # The scan enable and test mode nets get trees too, though case analysis holds them. The router's cures against
-# switching neighbours are turned off (the setting is kept in the database): on the reset trees they added up to
-# 20 buffers in series, which broke the reset's bound in shift mode, and no sign-off check asks for them.
+# switching neighbours are turned off for every net (the setting is kept in the database): on the reset trees they
+# added up to 20 buffers in series, and no sign-off check asks for them.
 set_signoff_parts -noise_cures 0
 estimate_parasitics -placement
 repair_design -case_ports
