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
--- a/flow/3_pins.tcl
+++ b/flow/3_pins.tcl
@@ -2,51 +2,32 @@
 source flow/open.tcl
 set block [ord::get_db_block]
 set dbu [$block getDbUnitsPerMicron]
-set die [$block getDieArea]
-set die_left [expr {[$die xMin] / double($dbu)}]
-set die_right [expr {[$die xMax] / double($dbu)}]
-set die_bottom [expr {[$die yMin] / double($dbu)}]
-set middle [expr {($die_left + $die_right) / 2.0}]
 
-# SRAM BLOCK EDGES
-# The north pins stand beside the SRAM block, over the strips that hold the APB slave and the report queue.
-set block_left $die_right
-set block_right $die_left
-foreach inst [$block getInsts] {
-  if {[[$inst getMaster] getName] ne $sram_master} continue
-  set block_left [expr {min($block_left, [[$inst getBBox] xMin] / double($dbu))}]
-  set block_right [expr {max($block_right, [[$inst getBBox] xMax] / double($dbu))}]
+# PINS OF RELEASE 1.4
+# Release 2.0 replaces release 1.4 in the chip, so every pin takes the layer and rectangle that it has in release
+# 1.4's abstract, whose path the build gives. The placer of releases 1.1 to 1.4 would put them elsewhere. The
+# supply pins are the grid's.
+set abstract [open $::env(PIN_ABSTRACT)]
+set pin ""
+set layer ""
+set placed 0
+while {[gets $abstract line] >= 0} {
+  if {[regexp {^  PIN (\S+)$} $line -> name]} {
+    set pin $name
+  } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
+    set pin ""
+  } elseif {$pin ne "" && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
+  } elseif {$pin ne "" && [regexp {^        RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
+    if {[$block findBTerm $pin] eq "NULL"} { error "pin $pin of the abstract is no port of the design" }
+    place_pin -pin_name [string map {\[ \\[ \] \\]} $pin] -layer $layer \
+      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
+    incr placed
+    set pin ""
+  }
 }
-lassign $sram_halo halo_left halo_bottom halo_right halo_top
-
-# CLOCK AND RESET, SOUTH CENTRE
-place_pin -pin_name clk -layer $vertical_pin_layer -location [list $middle $die_bottom] -force_to_die_boundary
-place_pin -pin_name rst_n -layer $vertical_pin_layer -location [list [expr {$middle + 6.0}] $die_bottom] -force_to_die_boundary
-
-# FRONT-END BUS, SOUTH
-set_io_pin_constraint -pin_names [lmap port [get_ports {fe_valid fe_ready fe_data*}] {get_name $port}] -region [format "bottom:%.2f-%.2f" [expr {$middle - $fe_pin_span / 2.0}] [expr {$middle + $fe_pin_span / 2.0}]]
-
-# REPORT STREAM, NORTH EAST
-set_io_pin_constraint -pin_names [lmap port [get_ports {rep_valid rep_ready rep_data*}] {get_name $port}] \
-  -region [format "top:%.2f-%.2f" [expr {$block_right + $halo_right}] [expr {$die_right - 10.0}]]
-
-# APB, NORTH WEST
-set apb_ports [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
-set_io_pin_constraint -pin_names [lmap port $apb_ports {get_name $port}] \
-  -region [format "top:%.2f-%.2f" [expr {$die_left + 10.0}] [expr {$block_left - $halo_left}]]
-
-# TEST, WEST
-# Each chain's input and output sit together, chain 0 lowest, in the order of the bands that the stitch gives them.
-set core [$block getCoreArea]
-set core_bottom [expr {[$core yMin] / double($dbu)}]
-set core_height [expr {[$core dy] / double($dbu)}]
-for {set chain 0} {$chain < $scan_chains} {incr chain} {
-  set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $scan_chains}]
-  place_pin -pin_name scan_in\[$chain\] -layer $horizontal_pin_layer -location [list $die_left [expr {$y - 3.0}]] -force_to_die_boundary
-  place_pin -pin_name scan_out\[$chain\] -layer $horizontal_pin_layer -location [list $die_left [expr {$y + 3.0}]] -force_to_die_boundary
-}
-set_io_pin_constraint -pin_names {test_mode scan_en} -region left:*
-
-place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks
+close $abstract
+set ports [llength [$block getBTerms]]
+puts "pins: $placed of $ports ports placed as in release 1.4"
+if {$placed != $ports} { error "$placed pins placed from the abstract, but the design has $ports ports" }
 
 write_db $checkpoints/3_pins.odb
--- a/flow/14_detail_route.tcl
+++ b/flow/14_detail_route.tcl
@@ -23,6 +23,10 @@
 
 # TIMING ON EXTRACTED WIRES
 repair_routed_timing -extract_args [list -ext_model_file $rc_rules]
+
+# RINGS OF WIRE
+source tools/rings.tcl
+open_rings $reports/rings_drc.rpt
 set violations [route_violations $reports/route_drc_check.rpt]
 
 # ANTENNAS AND WIRING
--- a/flow/17_spares_route.tcl
+++ b/flow/17_spares_route.tcl
@@ -57,6 +57,43 @@
 # Antennas on the tie nets are cured with metal alone, since a diode would be a cell that the splice cannot take.
 detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/spares_route_drc.rpt \
   -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
+# BLOCKED TIE NETS
+# Release 2.0's spares go into a layout of its own, so a held net that keeps a tie net from its pin may move. Each
+# held net that a violation names is released with its wires, routed again beside the tie nets and listed for the
+# splice.
+set released {}
+with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/spares_blocked_drc.rpt}
+set blocked [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
+if {$blocked eq ""} { error "the route's check gives no count of violations" }
+if {$blocked > 0} {
+  set report [open $reports/spares_blocked_drc.rpt]
+  set text [read $report]
+  close $report
+  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
+    set net [$block findNet $name]
+    if {$net eq "NULL"} { set net [$block findNet [string map {\\/ /} $name]] }
+    if {$net eq "NULL"} { error "net $name of a violation is not in the design" }
+    if {![$net isSpecial] || [lsearch -exact $released [$net getName]] >= 0} continue
+    foreach special [$net getSWires] {
+      odb::dbSWire_destroy $special
+    }
+    $net clearSpecial
+    lappend released [$net getName]
+  }
+  puts "spares: [llength $released] held nets released: [join $released {, }]"
+  global_route -start_incremental
+  global_route -end_incremental
+  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/spares_route_drc.rpt \
+    -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
+}
+set listing [open $checkpoints/spares_released.txt w]
+foreach name $released {
+  puts $listing $name
+}
+close $listing
+
+source tools/rings.tcl
+open_rings $reports/spares_rings_drc.rpt
 with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/spares_route_drc.rpt}
 set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
 if {$violations eq "" || $violations > 0} {
--- a/flow/17_spares.tcl
+++ b/flow/17_spares.tcl
@@ -63,7 +63,7 @@
 # COMPARISON WITH RELEASE 1.2
 # Every start cell in place and every held net's entry the same text as in the start DEF.
 set compare [exec python3 scripts/spare_route.py compare --start $checkpoints/spare_start.def \
-  --layout $checkpoints/final.def 2>@1]
+  --layout $checkpoints/final.def --release $checkpoints/spares_released.txt 2>@1]
 puts $compare
 if {![regexp {cells added (\d+) \(spares (\d+), ties (\d+), others \d+\), removed (\d+), resized (\d+), moved (\d+)} \
   $compare -> added added_spares added_ties removed resized moved]
--- a/mk/spare_stage.mk
+++ b/mk/spare_stage.mk
@@ -1,10 +1,9 @@
 # SPARE STAGE
-# In the patched copy, with SPARE_START naming the flow folder of release 1.2, the spare groups are placed beside
-# that release's final layout, and only their tie nets are routed while every other wire is held. The stage's
+# In the patched copy, with SPARE_START naming the flow folder of the routed layout, the spare groups are placed beside
+# that layout, and only their tie nets are routed while every other wire is held. The stage's
 # database stands in for the fill stage's, under the name that the views and power scripts read, and the chains
-# are the start's. The start is the ECO's own checkpoint, because its copy under the fill stage's name is made only
-# for that release's views.
-$(FLOW_DIR)/spare_start.odb: $(SPARE_START)/16_eco.odb
+# are the start's. Release 2.0 starts from its own routed layout, whose last checkpoint is the fill stage's.
+$(FLOW_DIR)/spare_start.odb: $(SPARE_START)/15_fill.odb
 	mkdir -p $(FLOW_DIR)/reports
 	cp $< $@
 $(FLOW_DIR)/spare_start.def: $(SPARE_START)/final.def
@@ -14,11 +13,13 @@
 	mkdir -p $(@D)
 	cp $< $@
 
-# Group centres from the start layout's registers, and each spare's sites near its centre.
+# Group centres from the start layout's registers, and each spare's sites near its centre. Release 2.0's clustering
+# from the 8 by 6 start left the capture flops of tip slice T0 277 um from their group, which with the group's spread
+# passes the 300 um bound, so it starts from six grids of 48 groups and keeps the one with the nearest farthest flop.
 $(FLOW_DIR)/spare_plan.tcl: $(FLOW_DIR)/spare_start.def scripts/spare_plan.py
 	mkdir -p $(FLOW_DIR)/reports
 	python3 scripts/spare_plan.py --def $< --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
-	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --output $@ \
+	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --grid 8x6,6x8,12x4,4x12,16x3,3x16 --output $@ \
 	  > $(FLOW_DIR)/reports/spare_plan.txt || { cat $(FLOW_DIR)/reports/spare_plan.txt; exit 1; }
 	cat $(FLOW_DIR)/reports/spare_plan.txt
 
@@ -33,7 +34,8 @@
 	echo "17_spares_route $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
 	grep -h "^spares:" $(FLOW_DIR)/17_spares_route.log
 $(FLOW_DIR)/spares_spliced.def: $(FLOW_DIR)/spares_routed.def scripts/spare_route.py
-	python3 scripts/spare_route.py splice --placed $(FLOW_DIR)/spares_placed.def --routed $< --output $@
+	python3 scripts/spare_route.py splice --placed $(FLOW_DIR)/spares_placed.def --routed $< --output $@ \
+	  --release $(FLOW_DIR)/spares_released.txt
 $(FLOW_DIR)/17_spares_load.odb: $(FLOW_DIR)/spares_spliced.def
 $(FLOW_DIR)/17_spares.odb: $(FLOW_DIR)/17_spares_load.odb $(FLOW_DIR)/spare_dont_touch.tcl \
   $(FLOW_DIR)/spare_start.def $(CHAIN_REPORT) scripts/spare_route.py flow/stage_report.tcl
@@ -51,7 +53,7 @@
 	  $(FLOW_DIR)/final.def > $(@D)/final.def
 	! cmp -s $(FLOW_DIR)/final.def $(@D)/final.def
 	python3 scripts/spare_route.py compare --start $(FLOW_DIR)/spare_start.def --layout $(@D)/final.def \
-	  > $(@D)/compare.txt; test $$? -eq 1
+	  --release $(FLOW_DIR)/spares_released.txt > $(@D)/compare.txt; test $$? -eq 1
 	grep "^FAIL: 1 held nets changed" $(@D)/compare.txt
 	rm $(@D)/final.def
 	touch $@
--- a/scripts/spare_route.py
+++ b/scripts/spare_route.py
@@ -52,14 +52,18 @@
 
 
 # SPLICE
-# The nets that had no wires in the placed DEF take theirs from the scratch route.
+# The nets that had no wires in the placed DEF take theirs from the scratch route, and so do the held nets that the
+# scratch route released.
 def splice(args):
     placed = open(args.placed).read()
     routed = entries(open(args.routed).read(), "NETS")
     nets = entries(placed, "NETS")
+    released = set()
+    if args.release:
+        released = {line.strip().replace("\\", "") for line in open(args.release) if line.strip()}
     spliced = {"tie": 0, "other": []}
     for name, entry in nets.items():
-        if is_routed(entry):
+        if is_routed(entry) and name.replace("\\", "") not in released:
             continue
         if name not in routed or not is_routed(routed[name]):
             if TIE_NET.match(name):
@@ -142,6 +146,12 @@
         if faults:
             fail(", ".join(faults))
         ties = wired
+    # Held nets that the scratch route released may change.
+    if args.release:
+        released = {line.strip().replace("\\", "") for line in open(args.release) if line.strip()}
+        moved_held = [name for name in changed if name.replace("\\", "") in released]
+        changed = [name for name in changed if name.replace("\\", "") not in released]
+        print(f"compare: {len(moved_held)} of {len(released)} released held nets changed")
     supply = entries(start_text, "SPECIALNETS") != entries(layout_text, "SPECIALNETS")
     print(f"compare: cells added {added} (spares {counts['spares']}, ties {counts['ties']}, "
           f"others {counts['others']}), removed {counts['removed']}, resized {counts['resized']}, "
@@ -170,11 +180,13 @@
     splice_parser.add_argument("--placed", required=True)
     splice_parser.add_argument("--routed", required=True)
     splice_parser.add_argument("--output", required=True)
+    splice_parser.add_argument("--release", help="held nets that the scratch route released and routed again")
     compare_parser = commands.add_parser("compare")
     compare_parser.add_argument("--start", required=True)
     compare_parser.add_argument("--layout", required=True)
     compare_parser.add_argument("--tie-master", default="sg13g2_tielo")
     compare_parser.add_argument("--wiring", help="wiring table of a metal fix, whose nets may change or be added")
+    compare_parser.add_argument("--release", help="held nets that the scratch route released, which may change")
     args = parser.parse_args()
     {"splice": splice, "compare": compare}[args.command](args)
 
--- a/scripts/spare_plan.py
+++ b/scripts/spare_plan.py
@@ -438,7 +438,9 @@
     parser.add_argument("--tech-lef", required=True)
     parser.add_argument("--cell-lef", required=True)
     parser.add_argument("--groups", type=int, default=48)
-    parser.add_argument("--grid", default="8x6", help="start grid of the clustering, columns by lines")
+    parser.add_argument("--grid", default="8x6",
+                        help="start grid of the clustering, columns by lines; of several, split by commas, the start "
+                             "whose clustering leaves the smallest largest distance to a flop is kept")
     parser.add_argument("--output", required=True)
     args = parser.parse_args()
 
@@ -446,9 +448,10 @@
     units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
     sizes, pins = cells(args.cell_lef, units)
     rows, flops = layout(text, sizes)
-    grid = tuple(int(value) for value in args.grid.split("x"))
-    if grid[0] * grid[1] != args.groups:
-        fail(f"a {args.grid} grid does not start {args.groups} groups")
+    grids = [tuple(int(value) for value in entry.split("x")) for entry in args.grid.split(",")]
+    for grid in grids:
+        if grid[0] * grid[1] != args.groups:
+            fail(f"a {grid[0]}x{grid[1]} grid does not start {args.groups} groups")
     columns = re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text)
     branches = re.search(r"TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER Metal3 ;", text)
     if not columns or not branches:
@@ -459,13 +462,19 @@
     boxes = row_boxes(text, rows)
     places = numpy.array([(x, y) for _, x, y in flops])
     weights = numpy.array([2.0 if unit.startswith(HEAVY_UNITS) else 1.0 for unit, _, _ in flops])
-    centres, iterations = cluster(places, weights, boxes, args.groups, grid)
-    moved = 0
-    for group in range(args.groups):
-        on_rows = onto_rows(centres[group], boxes)
-        moved += bool((on_rows != centres[group]).any())
-        centres[group] = numpy.round(on_rows)
-    distance = nearest(places, centres)
+    best = None
+    for grid in grids:
+        centres, iterations = cluster(places, weights, boxes, args.groups, grid)
+        moved = 0
+        for group in range(args.groups):
+            on_rows = onto_rows(centres[group], boxes)
+            moved += bool((on_rows != centres[group]).any())
+            centres[group] = numpy.round(on_rows)
+        distance = nearest(places, centres)
+        print(f"plan: a {grid[0]} by {grid[1]} start leaves {distance.max() / units:.1f} um to the farthest flop")
+        if best is None or distance.max() < best[4].max():
+            best = (grid, centres, iterations, moved, distance)
+    grid, centres, iterations, moved, distance = best
 
     # Sites
     shapes = held_shapes(text, args.tech_lef, units)
