source flow/config.tcl

# SCRATCH DESIGN
# A session on the edited DEF, of which nothing is kept but the changed nets' wires.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $checkpoints/metal_edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# HELD WIRING
# Every routed net becomes a special net of fixed boxes. A net with a non-default rule also gets each box from
# Metal2 up widened by the rule's extra spacing, so that the router keeps the wider spacing from it. Its Metal1
# shapes only reach cell pins, where a widened box would cover the neighbouring pins. Widened boxes stop at the die.
proc via_origin {via box} {
  set via_box [$via getBBox]
  list [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]
}

proc extra_spacing {rule layer} {
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 2} { return 0 }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { return 0 }
  expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

proc widened_box {special layer x1 y1 x2 y2 extra} {
  set die [[ord::get_db_block] getDieArea]
  odb::dbSBox_create $special $layer [expr {max([$die xMin], $x1 - $extra)}] [expr {max([$die yMin], $y1 - $extra)}] \
    [expr {min([$die xMax], $x2 + $extra)}] [expr {min([$die yMax], $y2 + $extra)}] NONE
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set ruled [dict create]
set boxes 0
set widened 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set rule [$net getNonDefaultRule]
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [via_origin $via $box] x y
      odb::dbSBox_create $special $via $x $y NONE
      if {$rule ne "NULL"} { dict lappend ruled [$net getName] [list via $via $x $y] }
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        set extra [extra_spacing $rule $layer]
        if {$extra > 0} {
          widened_box $special $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $extra
          incr widened
        }
      }
    } else {
      set layer [$shape getTechLayer]
      set extra [extra_spacing $rule $layer]
      widened_box $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $extra
      if {$rule ne "NULL"} {
        dict lappend ruled [$net getName] [list box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$extra > 0} { incr widened }
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "metal: [llength $held] nets held as $boxes special boxes, $widened boxes widened by their rule's spacing"

# CHANGED NETS
# The ECO's masks stop at Metal4 and Via3, so Metal5 and everything above stay as in the start layout.
set free 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} { incr free }
}
puts "metal: $free nets left to route"
set_routing_layers -signal Metal1-Metal4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Antennas are cured with metal alone, since a diode would be a new cell. The router's closing count also holds
# the widened boxes against their neighbours, so its report is read for violations that name a changed net.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $reports/metal_route_drc.rpt \
  -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
set changed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
}
set handle [open $reports/metal_route_drc.rpt]
set marked 0
foreach entry [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
    if {[dict exists $changed_nets [string map {\\ ""} $name]]} { incr marked; break }
  }
}
close $handle
if {$marked} { error "$marked router violations name a changed net; the report is $reports/metal_route_drc.rpt" }

# The check runs on the held nets' own shapes, because the widened boxes also meet their other neighbours.
dict for {name items} $ruled {
  set net [$block findNet $name]
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  set special [odb::dbSWire_create $net FIXED]
  foreach item $items {
    odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
  }
}
with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/metal_route_check.rpt}
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end]
if {$violations eq "" || $violations > 0} {
  error "the changed nets end with [expr {$violations eq "" ? "no count of" : $violations}] violations with every\
    other wire held; the report is $reports/metal_route_check.rpt"
}
puts "metal: changed nets routed with no violation, [dict size $ruled] held nets kept at their rule's spacing"

foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $checkpoints/metal_routed.def
