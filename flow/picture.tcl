source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set layout [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed"}]
read_def $checkpoints/$layout.def

# The supply straps would hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 1600 $reports/$layout.png
