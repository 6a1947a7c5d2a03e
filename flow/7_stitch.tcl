set checkpoint 6_global.odb
source flow/open.tcl
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock pin is followed back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_sizes} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} { error "flop [$inst getName] is clocked from '$port'" }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# ORDER BY LOCATION
# The clk flops are cut into one band per chain, from south to north, and each band is walked as a snake over an
# even number of strips, so a chain starts and ends at the west edge beside its scan pins.
proc snake {entries} {
  set strip_height [expr {$::scan_strip * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set entries [lsort -real -index 2 $entries]
  set low [lindex $entries 0 2]
  set high [lindex $entries end 2]
  set strips [expr {max(2, 2 * int(ceil(($high - $low) / 2.0 / $strip_height)))}]
  set height [expr {($high - $low + 1.0) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lmap entry $entries { expr {int(([lindex $entry 2] - $low) / $height) == $strip ? $entry : [continue]} }]
    lappend order {*}[lsort -real -index 1 {*}[expr {$strip % 2 ? "-decreasing" : ""}] $members]
  }
  return [lmap entry $order {lindex $entry 0}]
}

set core_flops [lsort -real -index 2 [dict get $flops clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake [dict get $flops pclk]]

# CHAIN ENDS
# A chain must not end on a synchronizer, whose first stage may be metastable, so a synchronizer flop at the end
# changes place with the last flop outside any synchronizer (u_sync_* and u_reset_sync_* instances).
proc synchronizer {inst} { regexp {(^|/)u_(reset_)?sync_[^/]*/} [string map {\\/ /} [$inst getName]] }
set chains [lmap members $chains {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [synchronizer [lindex $members $index]]} { incr index -1 }
  concat [lreplace $members $index $index] [list [lindex $members $index]]
}]

# STITCH
proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $reports/chains.txt w]
set chain 0
foreach members $chains {
  set input_port [$block findBTerm scan_in\[$chain\]]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst scan_chain_${chain}_[incr link]]
  }

  # The RTL ties scan_out low through a port buffer; the buffer now takes the chain's last flop.
  set output_port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$output_port getNet]
  set driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set driver_input [$driver findITerm A]
  if {$driver_input ne "NULL"} {
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $net
  } else {
    $output_port disconnect
    $output_port connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report "chain $chain clock $clock flops [llength $members]"
  foreach inst $members { puts $report "  [$inst getName]" }
  puts "stage: chain $chain on $clock with [llength $members] flops, last [[lindex $members end] getName]"
  incr chain
}
close $report

estimate_parasitics -placement
report_worst_slack -max

write_db $checkpoints/7_stitch.odb
