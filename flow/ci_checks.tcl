set checkpoint 7_stitch.odb
set skip_constraints 1
source flow/open.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the constraint files must find something, in both modes.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command unchecked_$command
  proc $command {args} [string map [list @ $command] {
    set found [unchecked_@ {*}$args]
    if {![llength $found]} { lappend ::unmatched "@ $args" }
    return $found
  }]
}
read_sdc -mode shift $sdc_shift
read_sdc -mode func $sdc_func
define_scene func_slow -mode func -liberty $slow_libs
foreach query $unmatched { lappend failures "constraint query matches nothing: $query" }

# UNCONSTRAINED ENDPOINTS
# An endpoint may go untimed in one mode, such as the first flop of a chain, whose scan input is cut in
# functional mode, but not in both.
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose -unconstrained_endpoints -no_clock > $reports/ci_check_setup_$mode.rpt
  set handle [open $reports/ci_check_setup_$mode.rpt]
  set untimed($mode) [lmap line [split [read $handle] \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
  close $handle
}
set_mode func
foreach pin $untimed(func) {
  if {$pin in $untimed(shift)} { lappend failures "untimed in both modes: $pin" }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$inst getOrient] ne "R0"} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
    }
  }
}
# Cells are not on their rows until detailed placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "power grid $net: $message" }
}

# RESULTS
foreach failure $failures { puts "check: FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] placement checks failed" }
puts "check: pass, [llength $macros] macros legal, supplies connected, constraints complete in both modes"

write_def $checkpoints/ci/placed.def
write_verilog $checkpoints/ci/fretwork.v

# The equivalence proof compares the design without the scan outputs, which the stitch rewired.
foreach chain [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm $chain]
}
write_verilog $checkpoints/ci/fretwork_noscan.v
