set clock_tree_built 1
set checkpoint 12_clock_repair.odb
source flow/open.tcl
source flow/stage_report.tcl
foreach inst [get_cells sram_clock_*] {
  set_dont_touch $inst
}

# LAYER CAPACITY
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Overflow stops the stage here, ahead of the detailed router: any edge short of real tracks, or more than a few
# tracks taken from the reserve that the layer adjustments hold back for the detailed router. Runs that differed
# only in their repairs ended one or two tracks into the reserve at single mouths of the SRAM channels, with every
# edge still holding free tracks.
with_output_to_variable route_log {global_route -congestion_report_file $reports/congestion.rpt -verbose}
puts $route_log
set overflow [lindex [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log] end]
set short [lindex [regexp -all -inline {Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $route_log] end]
if {$short eq "" && $overflow eq "0"} { set short 0 }
if {$overflow eq "" || $short eq ""} { error "global route log gives no overflow figures" }
if {$short > 0 || $overflow > $reserve_overflow_limit} {
  error "global route ends with $overflow tracks of overflow, $short edges short of tracks"
}
puts "stage: global route ends $overflow tracks into the reserve, no edge short of tracks"

# TIMING ON GLOBAL ROUTES
# Routes that detour through the SRAM channels are longer than the placement's estimate, so slew and load are
# repaired again with a margin for the extraction still to come.
estimate_parasitics -global_routing
repair_design_with_test_mode -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
with_output_to_variable antenna_log {check_antennas -report_file $reports/antennas_global.rpt}
puts $antenna_log
global_connect

estimate_parasitics -global_routing
report_stage 13_global_route [list "overflow_tracks $overflow" "antenna_nets_global [check_antennas]"]
write_db $checkpoints/13_global_route.odb
