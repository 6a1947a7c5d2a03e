set clock_tree_built 1
set checkpoint 13_global_route.odb
source flow/open.tcl
source flow/stage_report.tcl

# ROUTE
# Signals stay on Metal1 to Metal5; TopMetal1 carries only the supply straps and TopMetal2 is the chip's.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
finish_route

# LIMITS ON EXTRACTED WIRES
# Sign-off extracts the wires about a tenth heavier than these rules do, and nets that go round an SRAM row came
# out over the load limit there, so slew and load are repaired with a margin and the changed nets routed again.
extract_parasitics -ext_model_file $rc_rules -for_timing
global_route -start_incremental
repair_design_with_test_mode -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
finish_route

# TIMING ON EXTRACTED WIRES
repair_routed_timing -extract_args [list -ext_model_file $rc_rules]
set violations [route_violations $reports/route_drc_check.rpt]

# ANTENNAS AND WIRING
with_output_to_variable antenna_log {check_antennas -report_file $reports/antennas.rpt}
puts $antenna_log
set antennas [check_antennas]
set wiring [check_wiring]

# The database is written ahead of the last extraction, which can drop the router's patches.
write_db $checkpoints/14_detail_route.odb
extract_parasitics -ext_model_file $rc_rules -for_timing
report_stage 14_detail_route [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring"]
