source flow/buffer_tree.tcl

# Case analysis holds test_mode in both modes, so the timer gives its tree no slew and the repair passes it by.
# The area sizing after the clock tree had shrunk that tree to 2.52 ns of slew at the sign-off's extraction. The
# repair therefore runs with test_mode free, and the case analysis of each mode is set again after it.
proc repair_design_with_test_mode {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  repair_design {*}$args
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports test_mode]
  }
  set_mode func
}

proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc sram_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == A_CLK"
}

# Lead of the SRAM clock over the registers' mean clock, and the spread between the SRAMs.
proc sram_clock_lead {scene} {
  set arrivals {}
  foreach pin [sram_clock_pins] {
    set arrival [clock_pin_arrival $pin $scene]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [expr {[mean_clock_arrival clk $scene] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Violations that the router's checker finds on the routed design, with the report written to the file given.
proc route_violations {report} {
  with_output_to_variable check_log [list detailed_route -check_only -output_drc $report]
  puts $check_log
  lindex [regexp -all -inline {Number of violations = ([0-9]+)} $check_log] end
}

# Figures of a stage from the clock tree on, one name and value a line in reports/STAGE.txt, with the clock
# reports below them. Slacks are in ns for each scene. The SRAM clock lead is the mean register clock arrival less
# the mean arrival at the SRAM clock pins, both midway between early and late.
proc report_stage {stage {extra {}}} {
  set lines [list "stage $stage"]

  # SLACK
  foreach scene [lmap handle [sta::scenes] { $handle name }] {
    set handle [sta::find_scene $scene]
    foreach {side label} {max setup min hold} {
      lappend lines [format "%s_wns_%s_ns %.3f" $label $scene [expr {min(0.0, [sta::worst_slack_scene $handle $side]) * 1e9}]]
      lappend lines [format "%s_worst_slack_%s_ns %.3f" $label $scene [expr {[sta::worst_slack_scene $handle $side] * 1e9}]]
      lappend lines [format "%s_tns_%s_ns %.3f" $label $scene [expr {[sta::total_negative_slack_scene_cmd $handle $side] * 1e9}]]
    }
  }

  # LIMITS
  lappend lines "slew_violations [sta::max_slew_violation_count]"
  lappend lines "capacitance_violations [sta::max_capacitance_violation_count]"
  lappend lines "fanout_violations [sta::max_fanout_violation_count]"

  # SRAM CLOCK
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene {slow fast} {
      set lead [sram_clock_lead $scene]
      if {[llength $lead]} {
        lappend lines [format "sram_clock_lead_%s_ns %.3f" $scene [lindex $lead 0]]
        lappend lines [format "sram_clock_spread_%s_ns %.3f" $scene [lindex $lead 1]]
      }
    }

    # Hold into the SRAMs, which ask the most of it at the slow corner.
    set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "direction == input"]
    foreach scene {slow fast} {
      with_output_to_variable path [list report_checks -path_delay min -scenes $scene -to $sram_inputs -digits 3]
      if {[regexp {(-?[0-9.]+)\s+slack} $path -> slack]} { lappend lines "sram_input_hold_slack_${scene}_ns $slack" }
    }

    # Register clock pins alone: the tree's own spread, without the SRAM branch and the gates.
    set sram_pins [lmap pin [sram_clock_pins] { get_full_name $pin }]
    dict for {scene pins} [::clock_arrival::sinks clk] {
      set times {}
      dict for {pin time} $pins {
        if {[get_full_name $pin] ni $sram_pins} { lappend times $time }
      }
      lappend lines [format "clk_latency_min_%s_ns %.3f" $scene [tcl::mathfunc::min {*}$times]]
      lappend lines [format "clk_latency_mean_%s_ns %.3f" $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      lappend lines [format "clk_latency_max_%s_ns %.3f" $scene [tcl::mathfunc::max {*}$times]]
      lappend lines [format "clk_register_spread_%s_ns %.3f" $scene [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }

  # SCAN ENABLE
  # The buffers between the port and the scan flops, the depth of the deepest flop, and the worst slack of the
  # paths from the port, which only shift mode times.
  set scenes [lmap handle [sta::scenes] { $handle name }]
  if {"shift_slow" in $scenes} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set depth 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [input_pins $net] {
          set inst [$iterm getInst]
          if {![is_repeater $inst]} continue
          incr buffers
          lappend next [[repeater_output $inst] getNet]
        }
      }
      if {[llength $next]} { incr depth }
      set nets $next
    }
    lappend lines "scan_enable_buffers $buffers" "scan_enable_depth $depth"
    foreach {side scene label} {max shift_slow setup max shift_fast setup min shift_slow hold min shift_fast hold} {
      with_output_to_variable path [list report_checks -path_delay $side -scenes $scene -from [get_ports scan_en] -digits 3]
      if {[regexp {(-?[0-9.]+)\s+slack} $path -> slack]} { lappend lines "scan_enable_${label}_slack_${scene}_ns $slack" }
    }
  }

  # CELLS AND AREA
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 fill 0 repeaters 0 delay_cells 0 registers 0 clock_gates 0 clock_cells 0 antenna_diodes 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} { dict incr counts fill; continue }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match sg13g2_dlygate* $name]} { dict incr counts delay_cells }
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
      dict incr counts repeaters
      set output [[expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { dict incr counts clock_cells }
    }
    if {[string match sg13g2_sdf* $name]} { dict incr counts registers }
    if {[string match sg13g2_slgcp* $name]} { dict incr counts clock_gates }
    if {[string match sg13g2_antenna* $name]} { dict incr counts antenna_diodes }
  }
  dict for {key value} $counts { lappend lines "${key} $value" }
  set core [$block getCoreArea]
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macros [expr {$macros + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
  }
  lappend lines [format "cell_area_um2 %.0f" $area]
  lappend lines [format "utilization_pct %.2f" [expr {100.0 * ($area + $macros) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
  lappend lines {*}$extra

  set handle [open $::reports/$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "stage: [join [lrange $lines 1 end] {, }]"

  # CLOCK TREES AND WORST PATHS
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene {slow fast} {
      report_clock_latency -scenes $scene -digits 3 >> $::reports/$stage.txt
      report_clock_skew -scenes $scene -digits 3 >> $::reports/$stage.txt
      report_clock_skew -hold -scenes $scene -digits 3 >> $::reports/$stage.txt
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3 > $::reports/${stage}_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 >> $::reports/${stage}_paths.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -format end -digits 3 >> $::reports/${stage}_paths.rpt
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $::reports/${stage}_paths.rpt
  report_checks -path_delay min -scenes slow -fields {slew capacitance fanout} -digits 3 >> $::reports/${stage}_paths.rpt
}
