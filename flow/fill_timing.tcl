set clock_tree_built 1
set skip_constraints 1
set checkpoint 15_fill.odb
source flow/open.tcl

set results $::env(FILL_TIMING)
set rectangles $::env(FILL_RECTANGLES)

# CONSTRAINTS
# Both modes as in the flow's stages. A test names its own copy of the constraints folder.
set sdc_dir [expr {[info exists ::env(FILL_TIMING_SDC)] ? $::env(FILL_TIMING_SDC) : "constraints"}]
read_sdc -mode func $sdc_dir/func.sdc
read_sdc -mode shift $sdc_dir/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

proc scene_slacks {} {
  set figures [dict create]
  foreach scene {slow fast shift_slow shift_fast} {
    set handle [sta::find_scene $scene]
    foreach {side check} {max setup min hold} {
      dict set figures "$scene $check" [expr {[sta::worst_slack_scene $handle $side] * 1e9}]
    }
  }
  return $figures
}

proc worst_paths {tag} {
  set setup $::results/setup_$tag.rpt
  set hold $::results/hold_$tag.rpt
  report_checks -path_delay max -scenes slow -fields {capacitance slew} -digits 3 > $setup
  report_checks -path_delay max -scenes shift_slow -fields {capacitance slew} -digits 3 >> $setup
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $setup
  report_checks -path_delay min -scenes fast -fields {capacitance slew} -digits 3 > $hold
  report_checks -path_delay min -scenes slow -fields {capacitance slew} -digits 3 >> $hold
  report_checks -path_delay min -scenes shift_fast -fields {capacitance slew} -digits 3 >> $hold
  foreach scene {fast slow} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 3 >> $hold
  }
}

# WITHOUT FILL
# The same extraction as the fill stage's, which the sign-off repeats from the DEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $results/no_fill.spef
read_spef $results/no_fill.spef
set before [scene_slacks]
worst_paths no_fill

# METAL FILL AS A GROUNDED SPECIAL NET
# Each fill rectangle becomes a shape of one special net marked as ground, which the extraction counts as a
# neighbour of every signal wire. Grounded fill overstates the load, since floating fill adds its coupling in series.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set layers [dict create]
set shapes 0
set file [open $rectangles]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} { error "fill_timing: unreadable line '$line' in $rectangles" }
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { error "fill_timing: no layer $name in the technology" }
    dict set layers $name $layer
  }
  odb::dbSBox_create $fill_wire [dict get $layers $name] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] NONE
  incr shapes
}
close $file
if {$shapes == 0} { error "fill_timing: $rectangles holds no fill" }
puts "fill_timing: $shapes fill rectangles on [join [dict keys $layers] {, }] as shapes of FILL_GROUND"

# WITH FILL
extract_parasitics -ext_model_file $rc_rules
write_spef $results/fill.spef
read_spef $results/fill.spef
set after [scene_slacks]
worst_paths fill

# CHANGE
set table [open $results/timing.txt w]
puts $table [format "%-12s %-6s %12s %12s %10s" scene check no_fill_ns fill_ns change_ns]
set missed {}
dict for {key value} $before {
  lassign $key scene check
  set filled [dict get $after $key]
  puts $table [format "%-12s %-6s %12.3f %12.3f %10.3f" $scene $check $value $filled [expr {$filled - $value}]]
  puts [format "fill_timing: %s %s worst slack %.3f ns without fill, %.3f ns with fill" $scene $check $value $filled]
  if {$filled < 0.0} { lappend missed "$scene $check" }
}
close $table
if {[llength $missed]} {
  error "fill_timing: FAIL, slack below zero with fill at [join $missed {, }]"
}
puts "fill_timing: setup and hold met with fill at both corners in both modes"
