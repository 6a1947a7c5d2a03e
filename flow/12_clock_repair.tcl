set clock_tree_built 1
set checkpoint 11_clock_tree.odb
source flow/open.tcl
source flow/stage_report.tcl
foreach inst [get_cells sram_clock_*] {
  set_dont_touch $inst
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design_with_test_mode -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP AND HOLD
# Both corners and both modes are loaded, so hold is repaired at the fast corner and at the slow one, where the
# SRAM inputs ask the most hold time, and in shift mode too. The margin covers the wires still to come.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 12_clock_repair
write_db $checkpoints/12_clock_repair.odb
