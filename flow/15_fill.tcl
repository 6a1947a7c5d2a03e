set clock_tree_built 1
set checkpoint 14_detail_route.odb
source flow/open.tcl
source flow/stage_report.tcl

# FILL
# Plain fill cells only, because the kit's decap cells break its Metal1 spacing rule beside some cells.
filler_placement $fill_cells
global_connect
check_placement

# HAND-OFF FILES
# The extraction drops the router's patches, so the database and DEF are written before it.
write_db $checkpoints/15_fill.odb
write_def $checkpoints/final.def
write_verilog -remove_cells $fill_cells $checkpoints/final.v
write_verilog -include_pwr_gnd $checkpoints/final_power.v

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $checkpoints/final.spef
read_spef $checkpoints/final.spef

report_stage 15_fill [list "route_violations [route_violations $reports/route_drc_final.rpt]" "antenna_nets [check_antennas]" "wiring_faults [check_wiring]"]
