if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/scan_flush.tcl NETLIST CHAIN_REPORT LENGTHS"
  exit 2
}
lassign $argv netlist_file report_file lengths_file
set faults {}
set stitched 0

# CHAIN REPORT
# The report keeps the database's escapes (u_lane\/sample_q\[3\]); the netlist escapes whole names instead.
set report [open $report_file]
set chain -1
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)} $line -> chain clock count]} {
    set clocks($chain) $clock
    set counts($chain) $count
    set reported($chain) {}
  } elseif {$chain >= 0 && [string trim $line] ne ""} {
    lappend reported($chain) [string map {\\ ""} [string trim $line]]
  }
}
close $report
set chains [lsort -integer [array names reported]]

# NETLIST
# Only the pins that a chain can pass through are kept. Escaped names lose their backslash and closing space.
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist
foreach statement [split [string map {";" \x01} $text] \x01] {
  if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)} $statement -> cell name]} continue
  set cells($name) $cell
  foreach {-> pin net} [regexp -all -inline {\.(A|SCD|X|Y|Q)\(\s*\\?([^()\s]*)\s*\)} $statement] {
    if {$pin in {A SCD}} {
      set pins($name,$pin) $net
    } else {
      set driver($net) $name
    }
  }
}
unset text

# The flop or port behind a net, through buffers, delay cells and pairs of inverters that repair inserted
proc source {net} {
  global driver cells pins
  set inversions 0
  while {[info exists driver($net)]} {
    set inst $driver($net)
    if {[string match sg13g2_inv_* $cells($inst)]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $cells($inst)]} {
      break
    }
    set net $pins($inst,A)
  }
  set from [expr {[info exists driver($net)] ? $driver($net) : $net}]
  return [list $from [expr {$inversions % 2}]]
}

# LENGTHS FOR THE FLUSH
set lengths [open $lengths_file w]
foreach chain $chains {
  puts $lengths "+length$chain=$counts($chain)"
}
close $lengths

# TRACE
foreach chain $chains {
  set members {}
  lassign [source scan_out\[$chain\]] from inverted
  while {[info exists cells($from)] && [string match sg13g2_sdfrbpq_* $cells($from)]
         && [llength $members] <= $counts($chain)} {
    if {$inverted} {
      lappend faults "chain $chain: the link after $from is inverted"
    }
    set members [linsert $members 0 $from]
    lassign [source $pins($from,SCD)] from inverted
  }
  if {$from ne "scan_in\[$chain\]"} {
    set where [expr {[llength $members] ? "ahead of [lindex $members 0]" : "at scan_out\[$chain\]"}]
    set kind [expr {[info exists cells($from)] ? "cell $cells($from)" : "net"}]
    lappend faults "chain $chain is cut $where, which is fed from $kind $from"
    continue
  }
  if {$inverted} {
    lappend faults "chain $chain: the link from scan_in\[$chain\] is inverted"
  }

  if {[llength $reported($chain)] != $counts($chain)} {
    lappend faults "chain $chain: the report lists [llength $reported($chain)] flops under a count of $counts($chain)"
  }
  if {[llength $members] != $counts($chain)} {
    lappend faults "chain $chain has [llength $members] flops in the netlist and $counts($chain) in the report"
  } else {
    foreach member $members expected $reported($chain) position [lsearch -all $members *] {
      if {$member ne $expected} {
        lappend faults "chain $chain, flop $position from scan_in\[$chain\]: the netlist has $member where the\
                        report has $expected"
        break
      }
    }
  }

  # The first stage of a synchronizer may be metastable, so it must never be the flop that scan_out shows.
  set last [lindex $members end]
  if {[regexp {(^|/)u_(reset_)?sync_[^/]*/stage1_q} $last]} {
    lappend faults "chain $chain ends on the synchronizer's first stage $last"
  }

  puts "chain $chain on $clocks($chain): [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\],\
        last $last"
  incr stitched [llength $members]
  foreach member $members {
    if {[string match spare_g* $member]} { lappend faults "chain $chain holds the spare flop $member" }
  }
}

# Spare flops stay out of the chains with their scan pins tied, also those that a metal fix wires.
set flops 0
set spares 0
foreach {name cell} [array get cells] {
  if {![string match sg13g2_sdfrbpq_* $cell]} continue
  if {[string match spare_g* $name]} { incr spares } else { incr flops }
}
if {$stitched != $flops} {
  lappend faults "the chains hold $stitched of the netlist's $flops scan flops"
}
if {$spares > 0} {
  puts "$spares spare flops, none expected on a chain"
}
if {[llength $chains] != 8} {
  lappend faults "the report has [llength $chains] chains, not 8"
}
foreach fault $faults {
  puts "FAIL: $fault"
}
exit [expr {[llength $faults] != 0}]
