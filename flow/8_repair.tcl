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

# SCAN ENABLE TREE KEPT
# The setup repair after the clock tree rebuffers every net where paths meet for area, which left this tree 16
# levels deep in inverter pairs. Its inner nets are kept as built, so that later repairs only size its buffers
# and reach its leaf nets, where hold buffers go.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set inner_nets [list $scan_enable_net]
foreach inst [lindex [repeater_cone $scan_enable_net] 0] {
  set output [[repeater_output $inst] getNet]
  if {[lsearch -exact [lmap iterm [input_pins $output] { is_repeater [$iterm getInst] }] 1] >= 0} {
    lappend inner_nets $output
  }
}
foreach net $inner_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "stage: [llength $inner_nets] inner nets of the scan enable tree kept as built"

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $checkpoints/8_repair.odb
