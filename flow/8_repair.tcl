set checkpoint 7_stitch.odb
source flow/open.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports passes over the test controls, which case analysis
# holds, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
# The scan enable and test mode nets get trees too, though case analysis holds them.
estimate_parasitics -placement
repair_design -case_ports
estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $checkpoints/8_repair.odb
