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
# Overflow stops the stage here, ahead of the detailed router.
with_output_to_variable route_log {global_route -congestion_report_file $reports/congestion.rpt -verbose}
puts $route_log
set overflow [lindex [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log] end]
if {$overflow > 0} { error "global route ends with $overflow tracks of overflow" }

# TIMING ON GLOBAL ROUTES
# Routes that detour through the SRAM channels are longer than the placement's estimate, so slew and load are
# repaired again with a margin for the extraction still to come.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
