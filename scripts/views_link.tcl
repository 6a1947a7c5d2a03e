set views $::env(VIEWS)
set lef $::env(VIEW_LEF)
set liberty $::env(VIEW_LIBERTY)
set work $::env(CHECK_DIR)
set failed 0

proc fail {message} {
  puts "link: $message"
  set ::failed 1
}

# ABSTRACT
foreach path [list $lef $liberty $::env(TECH_LEF) $::env(CELL_LEF) $::env(CELL_LIBERTY)] {
  if {![file isfile $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $lef
set master [[ord::get_db] findMaster fretwork]
if {$master eq "NULL"} {
  puts "FAIL: $lef has no macro fretwork"
  exit 1
}

# ONE-INSTANCE TOP
# Every signal pin of the abstract becomes a port of the same name and width, so the top links only if the model
# has the same pins.
set buses {}
set directions {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions $base [string tolower [$term getIoType]]
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top [open $work/top.v w]
puts $top "module fretwork_top ([join [dict keys $buses] {, }]);"
puts $top [join $declarations \n]
puts $top "  fretwork u_fretwork (\n[join $connections ",\n"]\n  );"
puts $top "endmodule"
close $top
puts "link: top with [dict size $buses] ports from [llength [$master getMTerms]] pins of the LEF, supplies left out"

# MODEL AND LINK
read_liberty $::env(CELL_LIBERTY)
read_liberty $liberty
read_verilog $work/top.v
link_design fretwork_top
set model [get_lib_cells -quiet */fretwork]
if {[llength $model] != 1} {
  puts "FAIL: $liberty holds no cell fretwork"
  exit 1
}
set model_pins [lmap pin [get_lib_pins -quiet [get_full_name $model]/*] {get_name $pin}]
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend lef_pins [$term getName] }
}
foreach name $lef_pins {
  if {$name ni $model_pins} { fail "LEF pin $name has no pin in the model" }
}
foreach name $model_pins {
  if {$name ni $lef_pins && ![dict exists $buses $name]} { fail "model pin $name has no pin in the LEF" }
}
puts "link: u_fretwork linked to [get_full_name $model] with [llength [get_pins -quiet u_fretwork/*]] pins"

# PORT ARCS
# The hand-off clocks and port budgets, with the clocks ideal, as the chip sees the block before its own tree.
set sdc [open $views/constraints/func.sdc]
foreach line [split [read $sdc] \n] {
  if {[string match "create_clock *" $line]} { eval $line }
}
close $sdc
source $views/constraints/environment.sdc
source $views/constraints/core_ports.sdc
source $views/constraints/apb_ports.sdc
set paths [open $work/paths.rpt w]
foreach {side port} {-from fe_valid -to rep_valid -from paddr* -to pready} {
  with_output_to_variable report [list report_checks $side [get_ports $port] -path_delay max -format end]
  with_output_to_variable detail [list report_checks $side [get_ports $port] -path_delay max -format full_clock_expanded]
  puts $paths $detail
  if {![regexp -line {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $report -> \
      endpoint required arrival slack verdict]} {
    fail "no timed path [string range $side 1 end] $port"
    continue
  }
  puts "link: setup [string range $side 1 end] $port at $endpoint: required $required, arrival $arrival, slack $slack ns ($verdict)"
  if {$verdict ne "MET"} { set failed 1 }
}
close $paths

puts "link: LEF and slow model at a one-instance top: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
