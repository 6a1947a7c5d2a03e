set checkpoint 5_grid.odb
source flow/open.tcl

# GLOBAL PLACEMENT
# Timing-driven, on estimated wires; ports are timed against the clock tree still to come.
global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $checkpoints/6_global.odb
