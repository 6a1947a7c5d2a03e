set clock_tree_built 1
set checkpoint 18_metal_load.odb
source flow/open.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]

# DONT_TOUCH
# As in release 1.3, the attribute is set again on the cells and nets that had it there.
source $checkpoints/spare_dont_touch.tcl
foreach name $dont_touch_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "dont_touch cell $name is not in the fixed layout" }
  $inst setDoNotTouch 1
}
foreach name $dont_touch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "dont_touch net $name is not in the fixed layout" }
  $net setDoNotTouch 1
}
set dont_touch 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match spare_g* [$inst getName]]} { incr dont_touch }
}

# CHECKS
set violations [route_violations $reports/metal_route_drc_check.rpt]
with_output_to_variable antenna_log {check_antennas -report_file $reports/antennas.rpt}
puts $antenna_log
set antennas [check_antennas]
set wiring [check_wiring]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "$violations route violations, $antennas antenna nets and $wiring wiring faults on the spliced layout"
}
check_placement

# HAND-OFF FILES
write_db $checkpoints/18_metal.odb
write_def $checkpoints/final.def
write_verilog -remove_cells $fill_cells $checkpoints/final.v
write_verilog -include_pwr_gnd $checkpoints/final_power.v

# COMPARISON WITH RELEASE 1.3
# Every cell in place and of its size, and every net the same text as at the start, except the nets that the wiring
# table names and those that its pins leave.
set compare [exec python3 scripts/spare_route.py compare --start $checkpoints/metal_start.def \
  --layout $checkpoints/final.def --wiring $::env(METAL_WIRING) 2>@1]
puts $compare
if {![regexp {cells added (\d+) \(spares \d+, ties \d+, others \d+\), removed (\d+), resized (\d+), moved (\d+)} \
  $compare -> added removed resized moved]
  || ![regexp {nets rerouted (\d+) \(touched nets (\d+), others (\d+)\)} $compare -> rerouted listed changed]} {
  error "the comparison with the start gives no figures"
}

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $checkpoints/final.spef
read_spef $checkpoints/final.spef

# NEW PATHS
# Setup and hold at every scene into the two new registers and the changed read-data bit. A hold miss stops the
# stage, because its cure is a spare delay cell in the wiring table.
set endpoints [dict create check_error spare_g46_sdfrbpq_1/D snapshot_15 spare_g32_sdfrbpq_1/D \
  prdata_16 {u_apb_regs/prdata_q[16]$_DFF_PP0_/D}]
set figures {}
set report [open $reports/metal_paths.rpt w]
foreach scene [lmap handle [sta::scenes] { $handle name }] {
  dict for {register endpoint} $endpoints {
    set pin [get_pins $endpoint]
    foreach {side label} {max setup min hold} {
      with_output_to_variable text {report_checks -scenes $scene -to $pin -path_delay $side -fields {slew cap} -digits 3}
      puts $report $text
      # A bound of the constraints puts a path into a group of its own, so the worst slack is the least of all
      # the groups that the report prints.
      set slacks [regexp -all -inline {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
      if {![llength $slacks]} { error "no path into $endpoint at $scene ($label)" }
      set slack [tcl::mathfunc::min {*}[lmap {match value} $slacks {set value}]]
      lappend figures [format "metal_%s_%s_%s_ns %.3f" $label $register $scene $slack]
      if {$slack < 0} { error "$label misses by $slack ns into $endpoint at $scene" }
    }
  }
}
close $report

report_stage 18_metal [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring" \
  "metal_cells_added $added" "metal_cells_removed $removed" "metal_cells_resized $resized" "metal_cells_moved $moved" \
  "metal_nets_rerouted $rerouted" "metal_listed_nets $listed" "metal_held_nets_changed $changed" \
  "spare_dont_touch $dont_touch" "dont_touch_nets [llength $dont_touch_nets]" {*}$figures]
