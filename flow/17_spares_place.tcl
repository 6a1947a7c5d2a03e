set clock_tree_built 1
set checkpoint spare_start.odb
source flow/open.tcl
source $checkpoints/spare_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master sg13g2_tielo
set tie_fanout 8              ;# the library's fanout limit

# START STATE
# The fill comes out first. Every other cell is then locked while the spares go in.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# SPARE CELLS
# The planner has put each cell on free sites clear of the held Metal1 wires, so the check below only confirms
# that the sites are legal and free.
set orients {N R0 S R180 FN MY FS MX}
set groups [dict create]
foreach cell $spare_cells {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  regexp {^spare_(g\d+)_} $name -> group
  dict lappend groups $group $inst
}
check_placement -verbose

# MOVED CELLS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y orient status
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    lappend moved $name
  }
  $inst setPlacementStatus $status
}
if {[llength $moved]} { error "placing the spares moved [llength $moved] start cells: [lrange $moved 0 9]" }

# TIES
# Each input goes to the nearest tie cell with a load to spare, nearest pairs first, so that the tie nets stay
# short.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

dict for {group insts} $groups {
  set ties {}
  set pins {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $tie_master} {
      # A tie net cannot share its cell's name, which a netlist would then hold twice.
      set net [odb::dbNet_create $block [string map {_tie _low} [$inst getName]]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        $iterm connect $net
        lappend ties [list $net {*}[pin_centre $iterm]]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [list $iterm {*}[pin_centre $iterm]] }
    }
  }
  set pairs {}
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    foreach tie $ties {
      lassign $tie net tie_x tie_y
      lappend pairs [list [expr {abs($pin_x - $tie_x) + abs($pin_y - $tie_y)}] [$iterm getName] [$net getName] \
        $iterm $net]
    }
  }
  set loads [dict create]
  foreach tie $ties {
    dict set loads [lindex $tie 0] 0
  }
  foreach pair [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 $pairs]]] {
    lassign $pair distance pin_name net_name iterm net
    if {[$iterm getNet] ne "NULL" || [dict get $loads $net] >= $tie_fanout} continue
    $iterm connect $net
    dict incr loads $net
  }
  foreach pin $pins {
    if {[[lindex $pin 0] getNet] eq "NULL"} { error "spare group $group has more inputs than its ties can take" }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  puts "spares: $group [llength $insts] cells, [llength $pins] inputs on [llength $ties] ties"
}

# FILL
global_connect
filler_placement $fill_cells
check_placement

# DONT_TOUCH
# The DEF that the final session reads carries no dont_touch, so the cells and nets that have it, the spares and
# the SRAM clock branch among them, are listed for that session.
set dont_touch_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend dont_touch_insts [$inst getName] }
}
set dont_touch_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend dont_touch_nets [$net getName] }
}
set handle [open $checkpoints/spare_dont_touch.tcl w]
puts $handle [list set dont_touch_insts $dont_touch_insts]
puts $handle [list set dont_touch_nets $dont_touch_nets]
close $handle

write_db $checkpoints/17_spares_place.odb
write_def $checkpoints/spares_placed.def
