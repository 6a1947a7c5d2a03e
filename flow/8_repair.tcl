set checkpoint 7_stitch.odb
source flow/open.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports passes over the test controls, which case analysis
# holds, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# RESET AND SCAN ENABLE TREES
# The repair below would chain these nets' buffers, which put about 40 buffers between rst_n and a register in
# shift mode, so they get balanced trees first and the repair only adds repeaters on their long branches.
source flow/buffer_tree.tcl
set block [ord::get_db_block]
foreach root [reset_roots] {
  buffer_tree $root reset_tree_[incr reset_trees] $tree_fanout $tree_buffers
}
set scan_enable_buffer [[lindex [input_pins [[$block findBTerm scan_en] getNet]] 0] getInst]
buffer_tree [[[$scan_enable_buffer findITerm X] getNet] getName] scan_enable_tree $tree_fanout $tree_buffers

# ELECTRICAL REPAIR
# The scan enable and test mode nets get trees too, though case analysis holds them. The router's cures against
# switching neighbours are turned off (the setting is kept in the database): on the reset trees they added up to
# 20 buffers in series, which broke the reset's bound in shift mode, and no sign-off check asks for them.
set_signoff_parts -noise_cures 0
estimate_parasitics -placement
repair_design -case_ports
estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $checkpoints/8_repair.odb
