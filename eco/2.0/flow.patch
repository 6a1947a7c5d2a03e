--- a/flow/config.tcl
+++ b/flow/config.tcl
@@ -85,7 +85,10 @@
 set sram_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} ;# longest first
 
 # TIMING REPAIR
-set setup_margin 0.05
+# Release 2.0: in its trial at 7.407 ns the sign-off's extraction read the slices' rotation paths 0.1 ns worse than
+# the flow's, and the fill, which neither sees, cost 0.13 ns with grounded fill in release 1.3, so the repairs keep
+# 0.2 ns in hand.
+set setup_margin 0.2
 set hold_margin 0.1           ;# the SRAM inputs' hold at the slow corner needs it once routed
 set slew_margin 20            ;# percent of the slew limits kept in hand for extraction
 set cap_margin 20             ;# percent of the capacitance limits
--- a/flow/14_detail_route.tcl
+++ b/flow/14_detail_route.tcl
@@ -23,6 +23,10 @@
 
 # TIMING ON EXTRACTED WIRES
 repair_routed_timing -extract_args [list -ext_model_file $rc_rules]
+
+# RINGS OF WIRE
+source flow/rings.tcl
+open_rings $reports/rings_drc.rpt
 set violations [route_violations $reports/route_drc_check.rpt]
 
 # ANTENNAS AND WIRING
--- a/flow/17_spares_route.tcl
+++ b/flow/17_spares_route.tcl
@@ -57,6 +57,8 @@
 # Antennas on the tie nets are cured with metal alone, since a diode would be a cell that the splice cannot take.
 detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/spares_route_drc.rpt \
   -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
+source flow/rings.tcl
+open_rings $reports/spares_rings_drc.rpt
 with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/spares_route_drc.rpt}
 set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
 if {$violations eq "" || $violations > 0} {
--- a/mk/spare_stage.mk
+++ b/mk/spare_stage.mk
@@ -2,9 +2,8 @@
 # In the patched copy, with SPARE_START naming the flow folder of release 1.2, the spare groups are placed beside
 # that release's final layout, and only their tie nets are routed while every other wire is held. The stage's
 # database stands in for the fill stage's, under the name that the views and power scripts read, and the chains
-# are the start's. The start is the ECO's own checkpoint, because its copy under the fill stage's name is made only
-# for that release's views.
-$(FLOW_DIR)/spare_start.odb: $(SPARE_START)/16_eco.odb
+# are the start's. Release 2.0 starts from its own routed layout, whose last checkpoint is the fill stage's.
+$(FLOW_DIR)/spare_start.odb: $(SPARE_START)/15_fill.odb
 	mkdir -p $(FLOW_DIR)/reports
 	cp $< $@
 $(FLOW_DIR)/spare_start.def: $(SPARE_START)/final.def
--- /dev/null
+++ b/flow/rings.tcl
@@ -0,0 +1,32 @@
+# RINGS OF WIRE (release 2.0)
+# The router can reach one cell pin twice, with a via at each end of the pin joined again above, which closes a ring
+# of wire on the net. finish_route leaves such a ring, and the same route repeats it, so each net with a ring loses
+# its wire and is routed again with vias kept inside the Metal1 pins. The wiring checks of the stages count what is
+# left.
+proc ring_nets {} {
+  with_output_to_variable log {check_wiring -verbose}
+  set nets {}
+  foreach {-> name} [regexp -all -inline -line {^Loop (\S+) } $log] {
+    lappend nets $name
+  }
+  lsort -unique $nets
+}
+
+proc open_rings {drc_report} {
+  set block [ord::get_db_block]
+  set nets [ring_nets]
+  puts "rings: [llength $nets] nets with a ring of wire: [join $nets {, }]"
+  if {![llength $nets]} { return 0 }
+  global_route -start_incremental
+  foreach name $nets {
+    set net [$block findNet $name]
+    if {$net eq "NULL"} { error "net $name of a ring is not in the design" }
+    odb::dbWire_destroy [$net getWire]
+  }
+  global_route -end_incremental
+  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1 \
+    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1
+  set left [ring_nets]
+  puts "rings: [llength $left] nets with a ring after they were routed again"
+  llength $left
+}
