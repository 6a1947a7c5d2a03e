source flow/config.tcl

# SCRATCH DESIGN
# A session on the placed spares' DEF, of which nothing is kept but the tie nets' wires.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $checkpoints/spares_placed.def
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# HELD WIRING
# Every routed net becomes a special net whose shapes, patches and vias are fixed special boxes, so that neither
# router can move them. Only the nets without wires, the tie nets, are then left to route.
proc via_origin {via box} {
  set via_box [$via getBBox]
  list [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [via_origin $via $box] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "spares: [llength $held] nets held as $boxes special boxes"

# TIE NETS
set free 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} { incr free }
}
puts "spares: $free nets left to route"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Antennas on the tie nets are cured with metal alone, since a diode would be a cell that the splice cannot take.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/spares_route_drc.rpt \
  -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/spares_route_drc.rpt}
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
if {$violations eq "" || $violations > 0} {
  error "the tie nets end with [expr {$violations eq "" ? "no count of" : $violations}] violations with every\
    other wire held; the report is $reports/spares_route_drc.rpt"
}
puts "spares: tie nets routed with no violation"

# The held shapes go before the DEF is written: they are not all paths of a DEF special wire, and only the tie
# nets are taken from this file.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $checkpoints/spares_routed.def
