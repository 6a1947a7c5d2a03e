--- a/Makefile
+++ b/Makefile
@@ -14,7 +14,7 @@
 
 RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.svh rtl/*.v)
 CONSTRAINTS := $(wildcard constraints/*.sdc)
-FLOW_COMMON := flow/config.tcl flow/open.tcl $(CONSTRAINTS)
+FLOW_COMMON := flow/config.tcl flow/open.tcl flow/parasitics.tcl flow/extract.tcl $(CONSTRAINTS)
 VIEW_CONSTRAINTS := $(addprefix $(VIEWS)/constraints/,$(notdir $(CONSTRAINTS)))
 MODEL_CONSTRAINTS := $(BUILD)/model_constraints
 
@@ -97,7 +97,7 @@
 	cp $(CONSTRAINTS) $(MODEL_CONSTRAINTS)/
 	sed -i '/set_driving_cell/d' $(MODEL_CONSTRAINTS)/*.sdc
 $(VIEW_MODELS): $(FLOW_DIR)/15_fill.odb $(FLOW_DIR)/final.spef $(MODEL_CONSTRAINTS)/func.sdc \
-  $(MODEL_CONSTRAINTS)/shift.sdc flow/views.tcl flow/config.tcl
+  $(MODEL_CONSTRAINTS)/shift.sdc flow/views.tcl flow/config.tcl flow/parasitics.tcl
 $(VIEW_ARRIVALS): %_arrival.txt: %.lib
 	test -f $@
 $(VIEWS)/fretwork.lef: $(VIEWS)/fretwork_typ.lib
--- a/mk/fill.mk
+++ b/mk/fill.mk
@@ -76,9 +76,12 @@
 
 # TIMING WITH FILL
 FILL_TIMING := $(FLOW_DIR)/fill_timing
-FILL_TIMING_RUN = FILL_RECTANGLES=$(abspath $(FILL_RECTANGLES)) $(ROUTER) flow/fill_timing.tcl
+# The nets that the ring repairs and the tie route change after the last repair are timed with the fill too.
+FILL_LATE_NETS := $(abspath $(SPARE_START)/rings_repaired.txt $(FLOW_DIR)/spares_rings.txt $(FLOW_DIR)/spares_released.txt)
+FILL_TIMING_RUN = FILL_RECTANGLES=$(abspath $(FILL_RECTANGLES)) FILL_LATE_NETS="$(FILL_LATE_NETS)" $(ROUTER) \
+  flow/fill_timing.tcl
 
-fill-timing: $(FILL_TIMING)/timing.txt
+fill-timing: $(FILL_TIMING)/timing.txt $(FILL_TIMING)/ends_fill_typ_func.tsv $(FILL_TIMING)/ends_fill_typ_shift.tsv
 
 $(FILL_TIMING)/timing.txt: $(FLOW_DIR)/15_fill.odb $(FILL_RECTANGLES) flow/fill_timing.tcl $(FLOW_COMMON)
 	mkdir -p $(@D)
@@ -88,6 +91,20 @@
 	grep "^fill_timing:" $(@D)/fill_timing.log
 	cat $@
 
+# The typical corner, which the flow's sessions do not load, in a session of its own for each mode.
+FILL_TYPICAL_RUN = ENDS_DB=$(abspath $(FLOW_DIR)/15_fill.odb) ENDS_CORNER=typ ENDS_PARASITICS=signoff \
+  ENDS_CAP_FACTOR=1.0 ENDS_FILL=$(abspath $(FILL_RECTANGLES)) $(ROUTER) flow/timing_ends.tcl
+FILL_TYPICAL_VERDICT = awk -F'\t' '$$1 == "worst" && $$3 < 0 { print "fill_timing: FAIL, typ $(1) " $$2 " slack " $$3 \
+  " ns with fill"; failed = 1 } $$1 == "worst" { found++ } END { if (found != 2) print "fill_timing: FAIL, no worst \
+  slack in $(2)"; exit failed || found != 2 }' $(2)
+$(FILL_TIMING)/ends_fill_typ_%.tsv: $(FLOW_DIR)/15_fill.odb $(FILL_RECTANGLES) flow/timing_ends.tcl $(FLOW_COMMON)
+	mkdir -p $(@D)
+	ENDS_SDC=$(abspath constraints) ENDS_MODE=$* ENDS_OUT=$(abspath $@).part $(FILL_TYPICAL_RUN) \
+	  > $(@D)/typ_$*.log 2>&1 || { tail -20 $(@D)/typ_$*.log; exit 1; }
+	grep "^timing_ends:" $(@D)/typ_$*.log
+	$(call FILL_TYPICAL_VERDICT,$*,$@.part)
+	mv $@.part $@
+
 # The timing with fill must fail where the constraints ask for more than the layout gives: a clock period cut
 # by 4 ns.
 test-fill-timing: $(BUILD)/fill_checks/fill_timing_fast_clock/rejected
@@ -101,6 +118,10 @@
 	FILL_TIMING=$(abspath $(@D)) FILL_TIMING_SDC=$(@D)/constraints $(FILL_TIMING_RUN) > $(@D)/fill_timing.log 2>&1; \
 	  test $$? -ne 0
 	grep "fill_timing: FAIL, slack below zero with fill at .*slow setup" $(@D)/fill_timing.log
+	ENDS_SDC=$(abspath $(@D)/constraints) ENDS_MODE=func ENDS_OUT=$(abspath $(@D))/typ_func.tsv $(FILL_TYPICAL_RUN) \
+	  > $(@D)/typ_func.log 2>&1
+	$(call FILL_TYPICAL_VERDICT,func,$(@D)/typ_func.tsv) > $(@D)/typ_verdict.txt; test $$? -eq 1
+	grep "fill_timing: FAIL, typ func max slack" $(@D)/typ_verdict.txt
 	touch $@
 
 # REGION MODE, ONCE ON THE DESIGN
--- a/flow/13_global_route.tcl
+++ b/flow/13_global_route.tcl
@@ -30,6 +30,7 @@
 # TIMING ON GLOBAL ROUTES
 # Routes that detour through the SRAM channels are longer than the placement's estimate, so slew and load are
 # repaired again with a margin for the extraction still to come.
+corner_estimates global_routing
 estimate_parasitics -global_routing
 repair_design_with_test_mode -slew_margin $slew_margin -cap_margin $cap_margin
 repair_timing -setup -setup_margin $setup_margin
--- a/flow/14_detail_route.tcl
+++ b/flow/14_detail_route.tcl
@@ -1,7 +1,9 @@
 set clock_tree_built 1
 set checkpoint 13_global_route.odb
+set estimate_kind global_routing
 source flow/open.tcl
 source flow/stage_report.tcl
+source tools/rings.tcl
 
 # ROUTE
 # Signals stay on Metal1 to Metal5; TopMetal1 carries only the supply straps and TopMetal2 is the chip's.
@@ -9,23 +11,74 @@
   -droute_time_limit $route_time_limit -verbose 1
 finish_route
 
-# LIMITS ON EXTRACTED WIRES
-# Sign-off extracts the wires about a tenth heavier than these rules do, and nets that go round an SRAM row came
-# out over the load limit there, so slew and load are repaired with a margin and the changed nets routed again.
-extract_parasitics -ext_model_file $rc_rules -for_timing
-global_route -start_incremental
-repair_design_with_test_mode -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
-detailed_placement
-global_route -end_incremental
-detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
-  -droute_time_limit $route_time_limit -verbose 1
-finish_route
-
-# TIMING ON EXTRACTED WIRES
-repair_routed_timing -extract_args [list -ext_model_file $rc_rules]
+# REPAIRS ON THE SIGN-OFF'S PARASITICS
+# Each round times every scene on the sign-off's extraction of the routed layout, repairs slew and load with a
+# margin, setup to its margin and hold, and routes the changed nets again. The rounds end once setup and hold are
+# met with no limit broken, or after the last round.
+proc scene_worst {side} {
+  tcl::mathfunc::min {*}[lmap handle [sta::scenes] { sta::worst_slack_scene $handle $side }]
+}
+for {set round 1} {1} {incr round} {
+  read_signoff_timing $checkpoints/14_round$round
+  set setup [expr {[scene_worst max] * 1e9}]
+  set hold [expr {[scene_worst min] * 1e9}]
+  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
+  puts [format "stage: round %d on the sign-off's parasitics, setup %.3f ns, hold %.3f ns, %d limit violations" \
+    $round $setup $hold $limits]
+  file delete $checkpoints/14_round$round.spef
+  if {($setup >= $signoff_setup_margin && $hold >= 0.0 && $limits == 0) || $round > $signoff_rounds} break
+  global_route -start_incremental
+  repair_design_with_test_mode -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
+  repair_timing -setup -setup_margin $signoff_setup_margin
+  repair_timing -hold -hold_margin $hold_margin
+  detailed_placement
+  global_route -end_incremental
+  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
+    -droute_time_limit $route_time_limit -verbose 1
+  finish_route
+}
+
+# REPAIRS WITH THE FILL
+# The sign-off reads the layout without its fill, which costs single ends up to 0.56 ns of setup as grounded
+# metal, far more than any margin. These rounds draw the fill on the stage's layout as the fill stage will, time
+# it as grounded metal on the sign-off's parasitics, and repair to a margin with it. The fill leaves the design
+# before the repairs, so the router does not see it.
+for {set fill_round 1} {1} {incr fill_round} {
+  set stem $checkpoints/14_fill$fill_round
+  add_grounded_fill [draw_stage_fill $stem]
+  read_signoff_timing $stem
+  remove_grounded_fill
+  set setup [expr {[scene_worst max] * 1e9}]
+  set hold [expr {[scene_worst min] * 1e9}]
+  puts [format "stage: round %d with fill on the sign-off's parasitics, setup %.3f ns, hold %.3f ns" \
+    $fill_round $setup $hold]
+  file delete $stem.spef $stem.rectangles
+  if {($setup >= $fill_setup_margin && $hold >= 0.0) || $fill_round > $fill_rounds} break
+  global_route -start_incremental
+  repair_timing -setup -setup_margin $fill_setup_margin
+  repair_timing -hold -hold_margin $hold_margin
+  detailed_placement
+  global_route -end_incremental
+  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
+    -droute_time_limit $route_time_limit -verbose 1
+  finish_route
+}
+
+# ANTENNAS
+if {[check_antennas] > 0} {
+  repair_antennas $antenna_diode -ratio_margin $antenna_margin
+  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
+    -droute_time_limit $route_time_limit -verbose 1
+  finish_route
+}
 
 # RINGS OF WIRE
-source tools/rings.tcl
+# The nets routed again here are listed, since no repair sees them after this.
+set rings [open $checkpoints/rings_repaired.txt w]
+foreach name [ring_nets] {
+  puts $rings $name
+}
+close $rings
 open_rings $reports/rings_drc.rpt
 set violations [route_violations $reports/route_drc_check.rpt]
 
@@ -35,7 +88,8 @@
 set antennas [check_antennas]
 set wiring [check_wiring]
 
-# The database is written ahead of the last extraction, which can drop the router's patches.
 write_db $checkpoints/14_detail_route.odb
-extract_parasitics -ext_model_file $rc_rules -for_timing
-report_stage 14_detail_route [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring"]
+read_signoff_timing $checkpoints/14_final
+report_stage 14_detail_route [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring" \
+  "signoff_rounds [expr {$round - 1}]" "fill_rounds [expr {$fill_round - 1}]" \
+  [format "setup_with_fill_ns %.3f" $setup] [format "hold_with_fill_ns %.3f" $hold]]
--- a/flow/15_fill.tcl
+++ b/flow/15_fill.tcl
@@ -1,5 +1,6 @@
 set clock_tree_built 1
 set checkpoint 14_detail_route.odb
+set estimate_kind global_routing
 source flow/open.tcl
 source flow/stage_report.tcl
 
@@ -17,8 +18,7 @@
 write_verilog -include_pwr_gnd $checkpoints/final_power.v
 
 # PARASITICS
-extract_parasitics -ext_model_file $rc_rules
-write_spef $checkpoints/final.spef
-read_spef $checkpoints/final.spef
+# The hand-off SPEF is the sign-off's nominal extraction; each corner scales it.
+file rename -force [read_signoff_timing $checkpoints/final_rc] $checkpoints/final.spef
 
 report_stage 15_fill [list "route_violations [route_violations $reports/route_drc_final.rpt]" "antenna_nets [check_antennas]" "wiring_faults [check_wiring]"]
--- a/flow/17_spares.tcl
+++ b/flow/17_spares.tcl
@@ -1,5 +1,6 @@
 set clock_tree_built 1
 set checkpoint 17_spares_load.odb
+set estimate_kind global_routing
 source flow/open.tcl
 source flow/stage_report.tcl
 source $checkpoints/spare_plan.tcl
@@ -72,9 +73,12 @@
 }
 
 # PARASITICS
-extract_parasitics -ext_model_file $rc_rules
-write_spef $checkpoints/final.spef
-read_spef $checkpoints/final.spef
+# The hand-off SPEF is the sign-off's nominal extraction; each corner scales it. Every end of each scene is listed
+# for the correlation with the sign-off.
+file rename -force [read_signoff_timing $checkpoints/final_rc] $checkpoints/final.spef
+foreach handle [sta::scenes] {
+  write_timing_ends [$handle name] $reports/ends_[$handle name].tsv
+}
 
 report_stage 17_spares [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring" \
   "spare_cells_added $added" "spare_cells $added_spares" "spare_ties $added_ties" "spare_dont_touch $dont_touch" \
--- a/flow/17_spares_route.tcl
+++ b/flow/17_spares_route.tcl
@@ -93,6 +93,11 @@
 close $listing
 
 source tools/rings.tcl
+set rings [open $checkpoints/spares_rings.txt w]
+foreach name [ring_nets] {
+  puts $rings $name
+}
+close $rings
 open_rings $reports/spares_rings_drc.rpt
 with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/spares_route_drc.rpt}
 set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
--- a/flow/config.tcl
+++ b/flow/config.tcl
@@ -85,11 +85,14 @@
 set sram_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} ;# longest first
 
 # TIMING REPAIR
-# Release 2.0: in its trial at 7.407 ns the sign-off's extraction read the slices' rotation paths 0.1 ns worse than
-# the flow's, and the fill, which neither sees, cost 0.13 ns with grounded fill in release 1.3, so the repairs keep
-# 0.2 ns in hand.
-set setup_margin 0.2
+# Release 2.1: the margins are kept by the routed rounds on the sign-off's parasitics, and the global-route
+# estimate reads the slice paths 0.4 ns worse than the sign-off, so the repairs before routing keep 0.05 ns.
+set setup_margin 0.05
 set hold_margin 0.1           ;# the SRAM inputs' hold at the slow corner needs it once routed
+set signoff_setup_margin 0.25 ;# routed rounds, 0.05 ns over the goal for the spare stage and late changes
+set signoff_rounds 3          ;# routed rounds on the sign-off's extraction
+set fill_setup_margin 0.1     ;# with the stage's own fill as grounded metal, for the spares and the final fill
+set fill_rounds 3
 set slew_margin 20            ;# percent of the slew limits kept in hand for extraction
 set cap_margin 20             ;# percent of the capacitance limits
 
@@ -103,6 +106,16 @@
 set routed_limit_margin 25    ;# percent of slew and load limits held on extracted wires, for the sign-off RC
 set rc_rules $platform/rcx_patterns.rules
 
+# PARASITICS
+# Every step times each scene on the sign-off's parasitics. Estimates keep the platform's values per layer, scaled
+# so that their capacitance and resistance over release 2.0's nets are those of the sign-off's extraction, whose
+# capacitance is 1.12 times the kit's nominal rules at the slow corner and 0.88 times at the fast corner. Each entry
+# is the factor on capacitance, then on resistance.
+set estimate_factors {
+  placement {slow {0.970 0.899} fast {0.763 0.899}}
+  global_routing {slow {1.098 0.683} fast {0.863 0.683}}
+}
+
 # FILL AND HAND-OFF
 set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
 set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${sram_master}_typ_1p20V_25C.lib]
--- a/flow/fill_timing.tcl
+++ b/flow/fill_timing.tcl
@@ -1,6 +1,7 @@
 set clock_tree_built 1
 set skip_constraints 1
 set checkpoint 15_fill.odb
+set estimate_kind global_routing
 source flow/open.tcl
 
 set results $::env(FILL_TIMING)
@@ -9,8 +10,10 @@
 # CONSTRAINTS
 # Both modes as in the flow's stages. A test names its own copy of the constraints folder.
 set sdc_dir [expr {[info exists ::env(FILL_TIMING_SDC)] ? $::env(FILL_TIMING_SDC) : "constraints"}]
-read_sdc -mode func $sdc_dir/func.sdc
-read_sdc -mode shift $sdc_dir/shift.sdc
+set sdc_func $sdc_dir/func.sdc
+set sdc_shift $sdc_dir/shift.sdc
+read_sdc -mode func $sdc_func
+read_sdc -mode shift $sdc_shift
 define_scene shift_slow -mode shift -liberty $slow_libs
 define_scene shift_fast -mode shift -liberty $fast_libs
 set_mode func
@@ -38,52 +41,58 @@
   foreach scene {fast slow} {
     report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 3 >> $hold
   }
+  foreach scene {slow fast shift_slow shift_fast} {
+    write_timing_ends $scene $::results/ends_${tag}_$scene.tsv
+  }
 }
 
 # WITHOUT FILL
-# The same extraction as the fill stage's, which the sign-off repeats from the DEF.
-extract_parasitics -ext_model_file $rc_rules
-write_spef $results/no_fill.spef
-read_spef $results/no_fill.spef
+# The sign-off's extraction of the layout, scaled to each scene's corner, as the sign-off times it from the DEF.
+read_signoff_timing $results/no_fill
 set before [scene_slacks]
 worst_paths no_fill
 
-# METAL FILL AS A GROUNDED SPECIAL NET
-# Each fill rectangle becomes a shape of one special net marked as ground, which the extraction counts as a
-# neighbour of every signal wire. Grounded fill overstates the load, since floating fill adds its coupling in series.
-set block [ord::get_db_block]
-set tech [ord::get_db_tech]
-set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
-set fill_net [odb::dbNet_create $block FILL_GROUND]
-$fill_net setSpecial
-$fill_net setSigType GROUND
-set fill_wire [odb::dbSWire_create $fill_net ROUTED]
-set layers [dict create]
-set shapes 0
-set file [open $rectangles]
-while {[gets $file line] >= 0} {
-  if {[llength $line] != 5} { error "fill_timing: unreadable line '$line' in $rectangles" }
-  lassign $line name x1 y1 x2 y2
-  if {![dict exists $layers $name]} {
-    set layer [$tech findLayer $name]
-    if {$layer eq "NULL" || $layer eq ""} { error "fill_timing: no layer $name in the technology" }
-    dict set layers $name $layer
-  }
-  odb::dbSBox_create $fill_wire [dict get $layers $name] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
-    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] NONE
-  incr shapes
-}
-close $file
-if {$shapes == 0} { error "fill_timing: $rectangles holds no fill" }
-puts "fill_timing: $shapes fill rectangles on [join [dict keys $layers] {, }] as shapes of FILL_GROUND"
-
 # WITH FILL
-extract_parasitics -ext_model_file $rc_rules
-write_spef $results/fill.spef
-read_spef $results/fill.spef
+# The fill's rectangles as grounded metal, which bounds the load of the floating fill from above.
+add_grounded_fill $rectangles
+read_signoff_timing $results/fill
 set after [scene_slacks]
 worst_paths fill
 
+# NETS OF LATE STAGES
+# The ring repair and the tie route's released nets change wires after the last repair. Each listed net's worst
+# setup and hold slack through it, over every scene, with the fill.
+set block [ord::get_db_block]
+set late [open $results/late_nets.txt w]
+puts $late [format "%-50s %-22s %12s %12s" net stage setup_ns hold_ns]
+set late_count 0
+foreach listing [expr {[info exists ::env(FILL_LATE_NETS)] ? $::env(FILL_LATE_NETS) : ""}] {
+  if {![file exists $listing]} { error "fill_timing: no list of late nets $listing" }
+  set file [open $listing]
+  set names [split [string trim [read $file]] \n]
+  close $file
+  foreach name $names {
+    if {$name eq ""} continue
+    set net [get_nets -quiet $name]
+    if {[llength $net] != 1} { set net [get_nets -quiet [string map {\\ ""} $name]] }
+    if {[llength $net] != 1} { error "fill_timing: late net $name of $listing is not in the design" }
+    set slacks {}
+    foreach side {max min} {
+      set worst ""
+      foreach handle [sta::scenes] {
+        foreach path [find_timing_paths -through $net -path_delay $side -scenes [$handle name] -group_path_count 1] {
+          if {$worst eq "" || [$path slack] < $worst} { set worst [$path slack] }
+        }
+      }
+      lappend slacks [expr {$worst eq "" ? "untimed" : [format %.3f [expr {$worst * 1e9}]]}]
+    }
+    puts $late [format "%-50s %-22s %12s %12s" $name [file rootname [file tail $listing]] {*}$slacks]
+    incr late_count
+  }
+}
+close $late
+puts "fill_timing: $late_count nets of late stages timed with fill"
+
 # CHANGE
 set table [open $results/timing.txt w]
 puts $table [format "%-12s %-6s %12s %12s %10s" scene check no_fill_ns fill_ns change_ns]
@@ -99,4 +108,4 @@
 if {[llength $missed]} {
   error "fill_timing: FAIL, slack below zero with fill at [join $missed {, }]"
 }
-puts "fill_timing: setup and hold met with fill at both corners in both modes"
+puts "fill_timing: setup and hold met with fill at both corners in both modes, on the sign-off's parasitics"
--- a/flow/open.tcl
+++ b/flow/open.tcl
@@ -31,4 +31,6 @@
   read_sdc $sdc_func
 }
 source $rc_file
+source flow/parasitics.tcl
+corner_estimates [expr {[info exists estimate_kind] ? $estimate_kind : "placement"}]
 set_dont_use $dont_use
--- a/flow/views.tcl
+++ b/flow/views.tcl
@@ -20,15 +20,19 @@
 # slow library's driving cell into every arc of the model.
 read_db $checkpoints/15_fill.odb
 set clock_tree_built 1
-read_sdc $model_constraints/$mode.sdc
-read_spef $checkpoints/final.spef
 
-# The kit has one set of extraction rules, so every corner times the same wires.
-if {$corner eq "slow"} {
-  puts "view: $mode slow model on final.spef, extracted with the kit's one set of rules"
-} else {
-  puts "view: $mode $corner model on final.spef, the same extraction, so an estimate"
-}
+# PARASITICS OF THE CORNER
+# The sign-off's nominal extraction with its capacitance scaled as the sign-off scales it at the corner, read before
+# the constraints, which choose the port budgets' reference register, and again after them.
+source flow/parasitics.tcl
+set factor [dict get [dict merge $corner_cap_factors {typ 1.0}] $corner]
+set corner_spef $views/fretwork_${mode}_$corner.spef
+scale_spef $checkpoints/final.spef $corner_spef $factor
+read_spef $corner_spef
+read_sdc $model_constraints/$mode.sdc
+read_spef $corner_spef
+file delete $corner_spef
+puts "view: $mode $corner model on the sign-off's extraction with capacitance times $factor"
 
 # MODEL AND ABSTRACT
 # The shift models keep the cell name, so that a chip swaps the library with the mode and keeps its netlist.
