set clock_tree_built 1
set checkpoint 17_spares_load.odb
source flow/open.tcl
source flow/stage_report.tcl
source $checkpoints/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DONT_TOUCH
# The attribute does not survive the DEF, so it is set again on the cells and nets that had it in the placement
# session, and the spares and tie cells among them are counted.
source $checkpoints/spare_dont_touch.tcl
foreach name $dont_touch_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "dont_touch cell $name is not in the spliced layout" }
  $inst setDoNotTouch 1
}
foreach name $dont_touch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "dont_touch net $name is not in the spliced layout" }
  $net setDoNotTouch 1
}
set dont_touch 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match spare_g* [$inst getName]]} { incr dont_touch }
}

# Spread: the farthest cell of each group from the group's centre, as a wire would run.
set centres [dict create]
foreach group $spare_groups {
  dict set centres [lindex $group 0] [lrange $group 1 2]
}
set spread 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} continue
  lassign [dict get $centres $group] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  set spread [expr {max($spread, $distance / $dbu)}]
}

# CHECKS
# The tie nets left the scratch route clean and cured of antennas, and every other wire is that of release 1.2,
# so any fault here stops the stage.
set violations [route_violations $reports/spares_route_drc_check.rpt]
with_output_to_variable antenna_log {check_antennas -report_file $reports/antennas.rpt}
puts $antenna_log
set antennas [check_antennas]
set wiring [check_wiring]
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "$violations route violations, $antennas antenna nets and $wiring wiring faults on the spliced layout"
}
check_placement

# HAND-OFF FILES
# The extraction drops the router's patches, so the database and DEF are written before it.
write_db $checkpoints/17_spares.odb
write_def $checkpoints/final.def
write_verilog -remove_cells $fill_cells $checkpoints/final.v
write_verilog -include_pwr_gnd $checkpoints/final_power.v

# COMPARISON WITH RELEASE 1.2
# Every start cell in place and every held net's entry the same text as in the start DEF.
set compare [exec python3 scripts/spare_route.py compare --start $checkpoints/spare_start.def \
  --layout $checkpoints/final.def 2>@1]
puts $compare
if {![regexp {cells added (\d+) \(spares (\d+), ties (\d+), others \d+\), removed (\d+), resized (\d+), moved (\d+)} \
  $compare -> added added_spares added_ties removed resized moved]
  || ![regexp {nets rerouted (\d+) \(tie nets (\d+), others (\d+)\)} $compare -> rerouted rerouted_ties changed]} {
  error "the comparison with the start gives no figures"
}

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $checkpoints/final.spef
read_spef $checkpoints/final.spef

report_stage 17_spares [list "route_violations $violations" "antenna_nets $antennas" "wiring_faults $wiring" \
  "spare_cells_added $added" "spare_cells $added_spares" "spare_ties $added_ties" "spare_dont_touch $dont_touch" \
  "dont_touch_cells [llength $dont_touch_insts]" "dont_touch_nets [llength $dont_touch_nets]" \
  "spare_cells_removed $removed" "spare_cells_resized $resized" "spare_cells_moved $moved" \
  "spare_nets_rerouted $rerouted" "spare_tie_nets_routed $rerouted_ties" "spare_held_nets_changed $changed" \
  [format "spare_group_spread_um %.1f" $spread] [format "spare_distance_largest_um %.1f" $spare_distance_largest] \
  [format "spare_distance_mean_um %.1f" $spare_distance_mean]]
