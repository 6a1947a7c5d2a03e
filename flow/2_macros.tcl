set checkpoint 1_floorplan.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FIND THE SRAMS
# Tip SRAMs form the west column and ring SRAMs the east one. The first number in the name is the SRAM's
# index, which counts rows from the south.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {(tip|ring)} [$inst getName] -> column] || ![regexp {([0-9]+)} [$inst getName] -> row]} {
    error "SRAM [$inst getName] names neither tip nor ring with an index"
  }
  dict set srams $column $row $inst
}
foreach column {tip ring} {
  if {[lsort [dict keys [dict get $srams $column]]] ne {0 1 2}} { error "$column SRAMs are not 0, 1 and 2" }
}

# PLACE
# Two columns of three, pins facing south, the top row flush with the north edge of the core and the block centred.
set master [[ord::get_db] findMaster $sram_master]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
# The columns' outer edges lie on the global router's tiles, which start at the die's origin. A tile that is part
# SRAM keeps only its free share of tracks, and at the corridors' inner edges such tiles were the first to overflow.
# The inner edges then fall 0.3 um short of a tile's edge, and the channel comes out within a tile of its width.
set west_x [expr {round(($middle - $sram_column_channel / 2.0 - $width) / $route_tile) * $route_tile}]
set east_edge [expr {round(($west_x + 2 * $width + $sram_column_channel) / $route_tile) * $route_tile}]
set east_x [expr {$east_edge - $width}]
foreach column {tip ring} x [list $west_x $east_x] {
  foreach row {0 1 2} {
    set y [expr {$core_top - (3 - $row) * $height - (2 - $row) * $sram_row_channel}]
    set inst [dict get $srams $column $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo $sram_halo
    puts [format "stage: %s %s%d at %.2f %.2f" [$inst getName] $column $row $x $y]
  }
}

# KEEP-OUTS
# Rows go from under the SRAMs, and a blockage keeps cells out of each halo, which is widest on the pin side.
# The rows also stop a halo short of the SRAMs' sides, because the rails that follow them would otherwise end
# against the SRAMs' Metal1 obstructions (306 spacing faults and shorts at the router).
lassign $sram_halo halo_left halo_bottom halo_right halo_top
cut_rows -halo_width_x [expr {max($halo_left, $halo_right)}] -halo_width_y 0
foreach column {tip ring} {
  foreach row {0 1 2} {
    set box [[dict get $srams $column $row] getBBox]
    create_blockage -region [list \
      [expr {max([$core xMin], [$box xMin] - $halo_left * $dbu) / double($dbu)}] \
      [expr {max([$core yMin], [$box yMin] - $halo_bottom * $dbu) / double($dbu)}] \
      [expr {min([$core xMax], [$box xMax] + $halo_right * $dbu) / double($dbu)}] \
      [expr {min([$core yMax], [$box yMax] + $halo_top * $dbu) / double($dbu)}]]
  }
}

# ROUTING CORRIDORS
# No rows run beside the SRAM block in the channel between the columns or along the outer SRAM edges, from below
# the first slices to the north edge, row channels included. The corridors then hold neither cells nor the rails' via
# stacks under the TopMetal1 straps, which took half the Metal2 and Metal4 tracks where the north-south traffic
# rises and turns into the row channels.
#
# A TopMetal1 strap just inside a row channel's mouth put its via stacks across the horizontal tracks on which the
# channel's nets enter, and the west mouth of the first channel was the one tile that global routing overflowed.
# Each corridor edge that faces the row channels therefore moves past the footprint of any strap that reaches
# within one router tile of it. The straps alternate between the nets every half pitch from the core's edge.
set strap_first [expr {[$core xMin] / double($dbu) + $tm1_offset}]
set strap_step [expr {$tm1_pitch / 2.0}]
proc past_strap {edge side} {
  upvar strap_first first strap_step step tm1_width strap_width route_tile tile
  set index [expr {int(floor(($edge - $first) / $step))}]
  foreach centre [list [expr {$first + $index * $step}] [expr {$first + ($index + 1) * $step}]] {
    set low [expr {$centre - $strap_width / 2.0}]
    set high [expr {$centre + $strap_width / 2.0}]
    if {$side eq "east" && $high > $edge && $low < $edge + $tile} { return $high }
    if {$side eq "west" && $low < $edge && $high > $edge - $tile} { return $low }
  }
  return $edge
}
set corridors [list \
  [list [expr {round(($west_x - $halo_left) * $dbu)}] [expr {round([past_strap $west_x east] * $dbu)}]] \
  [list [expr {round([past_strap [expr {$west_x + $width}] west] * $dbu)}] [expr {round([past_strap $east_x east] * $dbu)}]] \
  [list [expr {round([past_strap [expr {$east_x + $width}] west] * $dbu)}] \
    [expr {round(($east_x + $width + $halo_right) * $dbu)}]]]
set corridor_bottom [expr {round(($core_top - 3 * $height - 2 * $sram_row_channel - $corridor_foot) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $corridor_bottom} continue
  set step [$row getSpacing]
  lassign [$row getOrigin] x0 y0
  set pieces {}
  set from $x0
  foreach corridor $corridors {
    lassign $corridor left right
    if {$right <= $from || $left >= [$box xMax]} continue
    lappend pieces [list $from [expr {($left - $from) / $step}]]
    set from [expr {$x0 + (($right - $x0 + $step - 1) / $step) * $step}]
  }
  if {[llength $pieces] == 0} continue
  lappend pieces [list $from [expr {([$box xMax] - $from) / $step}]]
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece origin sites
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[incr index] $site $origin $y0 $orient HORIZONTAL $sites $step
    }
  }
}
foreach corridor $corridors {
  lassign $corridor left right
  puts [format "stage: corridor %.2f to %.2f um, no rows from %.2f um up" [expr {$left / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$corridor_bottom / double($dbu)}]]
}

write_db $checkpoints/2_macros.odb
