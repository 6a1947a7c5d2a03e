set checkpoint 9_detail.odb
source flow/open.tcl
source flow/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs leave the clock while the register trees are built, so that the tree builder neither balances them
# with the registers nor shapes its trunk for them. They get a branch of their own below.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

# REGISTER TREES
# The port feeds the unit clock gates through the trunk, and each gate feeds its enable gates and registers
# through a tree of its own, balanced against the rest. Gates are never copied, so an idle unit stops its whole
# branch. The builder spaces its buffers itself, because a 200 um limit between them nearly doubled the latency.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout -max_skew $clock_max_skew -no_gate_clones
report_cts -out_file $reports/cts.rpt

# SRAM BRANCH
# The branch leaves the clock net beside the port, ahead of the trunk, and rises through the channel between the
# SRAM columns to one buffer under each SRAM row, which drives the two clock pins of that row.
proc add_clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set root [add_clock_cell sram_clock_root $sram_clock_buffer $pin_x [expr {[$core yMin] / double($dbu) + 2 * $row_height}] $clock_net]
set spine [[$root findITerm X] getNet]

set rows {}
foreach inst $srams {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set west [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set east [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set channel_x [expr {($west + $east) / 2.0 / $dbu}]
set row 0
foreach bottom [lsort -integer [dict keys $rows]] {
  set y [expr {$bottom / double($dbu) - [lindex $sram_halo 1] - 2 * $row_height}]
  set buffer [add_clock_cell sram_clock_row$row $sram_clock_buffer $channel_x $y $spine]
  foreach inst [dict get $rows $bottom] {
    [$inst findITerm A_CLK] connect [[$buffer findITerm X] getNet]
  }
  incr row
}

# BRANCH DELAY
# Cells after the branch root bring the SRAM clock to its lead over the registers' mean clock at the slow corner.
# Each new cell is the longest delay that keeps the lead above its lower bound; a delay cell adds over a
# nanosecond there, so buffers make the last steps.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
set lead [lindex [sram_clock_lead slow] 0]
puts [format "stage: SRAM clock lead %.3f ns before delay cells" $lead]
set added 0
while {$lead > $sram_clock_lead + $sram_clock_tolerance && $added < 16} {
  set input [[$root findITerm X] getNet]
  set loads [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set delay [add_clock_cell sram_clock_delay[incr added] [lindex $sram_clock_delays 0] \
    [expr {[[$root getBBox] xMax] / double($dbu) + 4.0 * $added}] [expr {[[$root getBBox] yMin] / double($dbu)}] $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$delay findITerm X] getNet]
  }
  set fitted 0
  foreach master $sram_clock_delays {
    $delay swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [lindex [sram_clock_lead slow] 0]
    if {$trial >= $sram_clock_lead - $sram_clock_tolerance} {
      set fitted 1
      break
    }
  }
  if {!$fitted} {
    set output [[$delay findITerm X] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  set lead $trial
  puts [format "stage: SRAM clock lead %.3f ns with [$delay getName] ([[$delay getMaster] getName])" $lead]
}

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
foreach inst [get_cells sram_clock_*] {
  set_dont_touch $inst
}

# TRUNK
# What the clock reaches through buffers alone toggles while every unit is idle: the trunk to the unit gates and
# the leaves of the few registers outside any gate. The SRAM branch is counted apart.
set trunk 0
set nets [list $clock_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match sram_clock_* [$inst getName]] || [$inst findITerm X] eq "NULL"} continue
      incr trunk
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}

report_stage 11_clock_tree [list "clock_trunk_cells $trunk" "sram_branch_cells [llength [get_cells sram_clock_*]]"]
write_db $checkpoints/11_clock_tree.odb
