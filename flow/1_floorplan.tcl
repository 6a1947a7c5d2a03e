source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops count at the size of the scan flop that replaces them, so the outline holds the design after the swap.
set scan_area [expr {[[[ord::get_db] findMaster $scan_flop] getWidth] * [[[ord::get_db] findMaster $scan_flop] getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $plain_flops} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set rows [expr {int(round($core_area / $core_width / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]

# The outline was fixed from the frozen netlist at RTL freeze, and later netlists keep it.
if {[info exists frozen_outline]} {
  lassign $frozen_outline sites rows
}

# The die starts at the origin, so that the abstract's size is the die. Its size keeps the margin on both sides,
# and the core's corner lies on the first point of the site and Metal1 track grids beyond the margin.
set corner_step 3.36
set core_left [expr {ceil($core_margin / $corner_step) * $corner_step}]
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_left + $rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$sites * $site_width + 2 * $core_margin}] \
  [expr {$rows * $row_height + 2 * $core_margin}]] -core_area [list $core_left $core_left $core_right $core_top]

# TRACKS
# Metal1 to Metal5 follow the site grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks
set_routing_layers -signal $signal_layers

# RECORD
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
file mkdir $reports
set lines [list \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_size_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]]
set report [open $reports/floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $checkpoints/1_floorplan.odb
