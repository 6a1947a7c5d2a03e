set checkpoint 8_repair.odb
source flow/open.tcl

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max

write_db $checkpoints/9_detail.odb
write_def $checkpoints/placed.def
