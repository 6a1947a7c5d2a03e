source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set layout [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed"}]
read_def $checkpoints/$layout.def

# The supply straps would hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
# A picture of one group of cells, such as the spares, keeps only those cells and the macros, without wires.
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_CELLS) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
# A picture of a metal fix keeps the macros, the fix's nets from a file of names, and the cells on those nets.
if {[info exists ::env(PICTURE_NETS)]} {
  set block [ord::get_db_block]
  set handle [open $::env(PICTURE_NETS)]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  set kept [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] { dict set kept [[$iterm getInst] getName] 1 }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getName] ni $names} { odb::dbWire_destroy $wire }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} { odb::dbInst_destroy $inst }
  }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$reports/$layout.png"}]
# PICTURE_AREA gives the part of the die to draw, in um, as x1 y1 x2 y2.
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width $width -area $::env(PICTURE_AREA) $image
} else {
  save_image -width $width $image
}
