# A buffer or an inverter: one input, one output and the two supply pins.
proc is_repeater {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [llength [$inst getITerms]] != 4 || [$inst findITerm A] eq "NULL"} {
    return 0
  }
  expr {[$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL"}
}

proc repeater_output {inst} {
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} { set pin [$inst findITerm Y] }
  return $pin
}

proc input_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

# Repeaters behind a net, and the pins that they end on with the number of inversions on the way.
proc repeater_cone {net {inversions 0}} {
  set cells {}
  set leaves {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      lappend leaves [list $iterm $inversions]
      continue
    }
    set output [repeater_output $inst]
    lappend cells $inst
    if {[$output getNet] eq "NULL"} continue
    lassign [repeater_cone [$output getNet] [expr {($inversions + ([$inst findITerm Y] ne "NULL")) % 2}]] below ends
    lappend cells {*}$below
    lappend leaves {*}$ends
  }
  list $cells $leaves
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most fanout pins. Each cut is along the longer side and keeps the first half a whole number of
# full groups, so only the last group of a branch is short.
proc split_by_location {pins fanout} {
  if {[llength $pins] <= $fanout} { return [list $pins] }
  set entries [lmap pin $pins { list $pin {*}[pin_centre $pin] }]
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set entries [lsort -integer -index $axis $entries]
  set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set cut [expr {(($groups + 1) / 2) * $fanout}]
  set pins [lmap entry $entries { lindex $entry 0 }]
  concat [split_by_location [lrange $pins 0 $cut-1] $fanout] [split_by_location [lrange $pins $cut end] $fanout]
}

# Rebuilds the tree under a net with thousands of loads. The loads are cut in halves by location until each group
# fits one buffer, and the buffers are grouped again in the same way, so every net of the tree has at most the
# fanout given and the tree is as shallow as that allows. The repeaters already behind the net are removed first,
# which is safe only where every load sees the net without inversion. The new buffers stand at the centre of their
# loads for the next detailed placement to legalize, and masters gives the cell for each level, the last one for
# all levels above.
proc buffer_tree {net_name prefix fanout masters} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  lassign [repeater_cone $net] old leaves
  if {[llength [lsearch -all -index 1 -not -exact $leaves 0]]} {
    puts "stage: $net_name left as it is, some of its loads are inverted"
    return
  }
  foreach leaf $leaves {
    set pin [lindex $leaf 0]
    $pin disconnect
    $pin connect $net
  }
  foreach inst $old {
    set output [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }

  set loads [lmap leaf $leaves { lindex $leaf 0 }]
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set inputs {}
    foreach group [split_by_location $loads $fanout] {
      set name ${prefix}_${level}_[incr count]
      set inst [odb::dbInst_create $block $master $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex [pin_centre $pin] 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex [pin_centre $pin] 1 }]] / double([llength $group]))}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      # Verilog keeps nets and instances in one name space, so the net takes a suffix.
      set output [odb::dbNet_create $block ${name}_out]
      foreach pin $group {
        $pin disconnect
        $pin connect $output
      }
      [$inst findITerm X] connect $output
      [$inst findITerm A] connect $net
      lappend inputs [$inst findITerm A]
    }
    set loads $inputs
    incr level
  }
  puts "stage: $net_name tree of $count buffers on $level levels for [llength $leaves] loads, [llength $old] repeaters removed"
}

# Root nets of the resets: the nets that reach register reset pins through repeaters alone and are driven by
# logic. Port nets keep their port buffers, and tie cells are left alone.
proc reset_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![is_repeater $driver]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} continue
    if {[$net getName] ni $roots} { lappend roots [$net getName] }
  }
  return $roots
}
