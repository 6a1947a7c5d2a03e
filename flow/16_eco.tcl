set clock_tree_built 1
set checkpoint eco_start.odb
source flow/open.tcl
source flow/stage_report.tcl
source $checkpoints/cone.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq $::antenna_diode}
}

# Loads of a net other than antenna diodes, and its driving cell or port.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr loads }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc has_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  regexp {^sg13g2_(s?dfr|slgcp|lgcp|dlh|dll)} [$master getName]
}

# START STATE
# Every cell's master and place, to count what the ECO moved, resized and removed.
set start [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_fill [llength [lsearch -all -inline [lmap inst [$block getInsts] { is_fill $inst }] 1]]

global_route -start_incremental

# NEW CONE
# The cone's gates come from the resynthesized netlist under new names, and its sources are found by register
# name. Where plain buffers repeat a register's output, the copy nearest the endpoints is taken, so that the cone
# does not reach back along a wire that the start layout already repeats (the FSK decoder's bit 15 register
# sits some 700 um from the report queue).
proc repeated_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend copies {*}[repeated_copies $output] }
  }
  return $copies
}

proc distance_to {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  return 0
}

set endpoint_x 0
set endpoint_y 0
foreach endpoint $eco_endpoints {
  set inst [$block findInst [lindex $endpoint 0]]
  if {$inst eq "NULL"} { error "register [lindex $endpoint 0] is not in the start database" }
  set box [$inst getBBox]
  incr endpoint_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $eco_endpoints]}]
  incr endpoint_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $eco_endpoints]}]
}

set nets [dict create]
set touched [dict create]
foreach source $eco_sources {
  lassign $source net kind name pin
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "register $name of the cone is not in the start database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register $name has no net on $pin" }
    set db_net [$iterm getNet]
    foreach copy [repeated_copies $db_net] {
      if {[distance_to $copy $endpoint_x $endpoint_y] < [distance_to $db_net $endpoint_x $endpoint_y]} {
        set db_net $copy
      }
    }
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name of the cone is not in the start database" }
    set db_net [$bterm getNet]
  }
  dict set nets $net $db_net
  dict set touched [$db_net getName] 1
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master eco[string map {_ {}} $name]]
  lappend added $inst
  foreach {pin net} $connections {
    if {![dict exists $nets $net]} {
      set db_net [odb::dbNet_create $block eco_net[string map {_ {}} $net]]
      dict set nets $net $db_net
      dict set touched [$db_net getName] 1
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# ENDPOINTS
set dead {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "register $name is not in the start database" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  if {$old ne "NULL"} { lappend dead [$old getName] }
}

# SWEEP
# Gates, repeaters and diodes that drive nothing any more go, back to the registers. A net that loses a load is
# routed again.
set removed_names {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} continue
  dict set touched [$net getName] 1
  if {[net_loads $net] > 0} continue
  set driver [net_driver $net]
  if {$driver ne "" && ![has_state $driver]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead [[$iterm getNet] getName] }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[net_driver $net] eq "" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      lappend removed_names [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Each new gate starts at the mean of the pins that it connects, with the registers and the gates placed so far
# as anchors, and the legalizer then finds it free sites. The fill comes out first, and every other cell is
# locked.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every start cell is locked while the legalizer runs, so that only cells new to the ECO can move.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} { dict set placed [$inst getName] 1 }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![dict exists $placed [[$other getInst] getName]]} continue
        lassign [pin_centre $other] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "new gate [$inst getName] has no placed neighbour" }
}

legalize_new_cells
check_placement

# ROUTE
# Only the nets whose pins changed lose their wires. The global router then routes those and the new nets, and the
# detailed router completes them beside the wiring of release 1.1.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/eco_route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
finish_route

# HOLD AND SLEW ON THE TOUCHED NETS
# Every other cell and net is held, so that the repairs can only buffer or size what the ECO touched.
extract_parasitics -ext_model_file $rc_rules -for_timing
set held [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    dict set held $inst 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    dict set held $net 1
  }
}
set before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
global_route -start_incremental
repair_design_with_test_mode -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -hold -hold_margin $hold_margin
set after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
set repairs [llength [$block getInsts]]
incr repairs -[llength $before]
if {$after ne $before} {
  legalize_new_cells
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/eco_route_drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1
  finish_route
} else {
  global_route -end_incremental
}
dict for {object value} $held {
  $object setDoNotTouch 0
}

# ANTENNAS
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  legalize_new_cells
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/eco_route_drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1
  finish_route
}
set violations [route_violations $reports/eco_route_drc_check.rpt]
with_output_to_variable antenna_log {check_antennas -report_file $reports/antennas.rpt}
puts $antenna_log
set antennas [check_antennas]
set wiring [check_wiring]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ECO FIGURES
# Cells added and removed, start cells resized or moved, and nets whose wires were made again.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict incr counts moved }
}
dict for {name info} $start {
  if {![dict exists $now $name]} { dict incr counts removed }
}
puts "eco: removed [lsort $removed_names]"
puts "eco: added [lsort [lmap inst $added { $inst getName }]]"
set end_fill [llength [lsearch -all -inline [lmap inst [$block getInsts] { is_fill $inst }] 1]]
set rerouted [llength [dict keys $touched]]
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
  moved [dict get $counts moved]; nets rerouted $rerouted; repair cells $repairs; fill cells $start_fill before,\
  $end_fill after"

# HAND-OFF FILES
write_db $checkpoints/16_eco.odb
write_def $checkpoints/final.def
write_verilog -remove_cells $fill_cells $checkpoints/final.v
write_verilog -include_pwr_gnd $checkpoints/final_power.v

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $checkpoints/final.spef
read_spef $checkpoints/final.spef

report_stage 16_eco [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring" \
  "eco_cells_added [dict get $counts added]" "eco_cells_removed [dict get $counts removed]" \
  "eco_cells_resized [dict get $counts resized]" "eco_cells_moved [dict get $counts moved]" \
  "eco_nets_rerouted $rerouted" "eco_repair_cells $repairs"]
