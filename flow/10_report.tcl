set checkpoint 9_detail.odb
source flow/open.tcl
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 3 > $reports/timing.rpt
report_tns -max -digits 3 >> $reports/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/timing.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes slow -path_group pclk -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $reports/setup_paths.rpt
report_failing_paths -scene slow -format tsv -max_count 200 -file $reports/failing_paths.tsv

# HOLD AT THE FAST CORNER, AND AT THE SLOW ONE FOR THE SRAM INPUTS
# Sign-off checks hold at every corner, and the SRAM inputs need the most hold at the slow one.
report_worst_slack -min -digits 3 > $reports/hold.rpt
report_tns -min -digits 3 >> $reports/hold.rpt
foreach scene {fast slow} {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end -digits 3 >> $reports/hold.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $reports/hold.rpt

# CONSTRAINTS
check_setup -verbose > $reports/check_setup.rpt

# AREA AND CELLS
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt

# ROUTING ESTIMATE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

puts "stage: setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
