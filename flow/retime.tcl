# RETIMING OF A ROUTED LAYOUT AT ANOTHER CLOCK
# Times a routed database with its own extracted parasitics under a copy of the constraints, such as release 1.4's
# layout at the speed grade's core clock. RETIME_FLOW names the flow folder with final.spef and the database
# (15_fill.odb, or RETIME_CHECKPOINT), RETIME_SDC the folder of the constraints to read, and RETIME_OUT the
# folder of the reports.
set skip_constraints 1
# The port delays of the constraints stand at the mean clock arrival of the built tree, with the clocks propagated.
set clock_tree_built 1
set checkpoint [expr {[info exists ::env(RETIME_CHECKPOINT)] ? $::env(RETIME_CHECKPOINT) : "15_fill.odb"}]
set ::env(FLOW_DIR) $::env(RETIME_FLOW)
source flow/config.tcl
set checkpoints $::env(RETIME_FLOW)
set out $::env(RETIME_OUT)
file mkdir $out

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $checkpoints/$checkpoint
read_sdc -mode func $::env(RETIME_SDC)/func.sdc
read_sdc -mode shift $::env(RETIME_SDC)/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
source $rc_file
read_spef $checkpoints/final.spef

foreach scene {slow fast shift_slow shift_fast} {
  set handle [sta::find_scene $scene]
  puts [format "retime: %s setup %.3f hold %.3f" $scene [expr {[sta::worst_slack_scene $handle max] * 1e9}] \
    [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
}
report_tns -max -digits 3 > $out/tns.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 > $out/setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 > $out/hold_ends.rpt
report_failing_paths -scene slow -format tsv -max_count 5000 -file $out/failing_paths.tsv

# CLASSES OF PATHS
# The worst setup slack at the slow corner and hold slack at the fast corner into the endpoints of each class that
# bound release 1.4 at the grade's clock, and into the SRAM inputs, whose setup the SRAM clock lead costs and whose
# hold it helps.
proc class_slack {pins side scene} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set register_d [get_pins -of_objects [all_registers -cells] -filter "name == D"]
set classes [dict create \
  "slice rotation" {/rotate_[xy]\[} \
  "SRAM read capture" {/read_word\[} \
  "FSK cross sum" {u_fsk/cross_sum\[} \
  "reference phase" {u_ref_gen/(tip|ring)_phase_q\[} \
  "lane multiplier" {u_lane/product_q\[} \
  "lane accumulators" {u_lane/g_accumulator} \
  "lane rounding" {u_lane/g_field}]
dict for {name pattern} $classes {
  set pins [lmap pin $register_d { expr {[regexp $pattern [string map {\\ ""} [get_full_name $pin]]] ? $pin : [continue]} }]
  puts [format "retime: class %s, %d ends, setup %s" $name [llength $pins] [class_slack $pins max slow]]
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] \
  -filter "direction == input && name !~ *_CLK"]
puts [format "retime: class SRAM inputs, %d pins, setup %s, hold %s" [llength $sram_inputs] \
  [class_slack $sram_inputs max slow] [class_slack $sram_inputs min fast]]
