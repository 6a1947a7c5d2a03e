set skip_constraints 1
set checkpoint metal_start.odb
source flow/open.tcl

set block [ord::get_db_block]

# WIRING TABLE
# Each row connects one pin to a net. A net of the start layout is named with the pin that drives it there, so
# that a table written for another layout stops the stage instead of wiring the wrong signal.
set rows {}
set handle [open $::env(METAL_WIRING)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} { error "wiring row not understood: $line" }
  lappend rows $fields
}
close $handle

set new_nets {}
foreach row $rows {
  lassign $row inst_name pin_name net_name driver
  if {$driver ne "new"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "net $net_name is not in the start layout" }
    lassign [split $driver /] driver_inst driver_pin
    set found 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $driver_inst && [[$iterm getMTerm] getName] eq $driver_pin
          && [$iterm isOutputSignal]} {
        set found 1
      }
    }
    if {!$found} { error "net $net_name is not driven by $driver in the start layout" }
  } elseif {[$block findNet $net_name] eq "NULL"} {
    odb::dbNet_create $block $net_name
    lappend new_nets $net_name
  } elseif {$net_name ni $new_nets} {
    error "new net $net_name is already in the start layout"
  }
}

# CONNECTIONS
# The pin leaves its start net, a tie net for a spare, and both nets lose their wires. The spares and their tie
# nets are dont_touch, which the database enforces on every edit, so the attribute is lifted for the edit alone.
set changed [dict create]
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "no pin $pin_name on $inst_name" }
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  set touched [list $inst {*}[expr {$old eq "NULL" ? "" : $old}] $net]
  set kept [lmap object $touched {$object isDoNotTouch}]
  foreach object $touched { $object setDoNotTouch 0 }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $touched flag $kept { $object setDoNotTouch $flag }
  dict set changed $net_name 1
}

# The route is held to Metal4, so a changed net with wiring from Via4 up would lose shapes that the fix keeps.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set rerouted {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} { error "net $name has a non-default rule, which the stage cannot keep" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [lmap box [$via getBoxes] {$box getTechLayer}]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getName] in {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}} {
          error "net $name has wiring on [$layer getName], which the fix keeps"
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "metal: [llength $rows] pins wired, [llength $new_nets] new nets, [llength $rerouted] nets to route"

set handle [open $checkpoints/metal_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
write_def $checkpoints/metal_edited.def
