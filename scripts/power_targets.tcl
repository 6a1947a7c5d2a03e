source flow/config.tcl
set run $::env(POWER_RUN)
set power_dir $::env(POWER_DIR)
set clock_gate_cell sg13g2_slgcp_1
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set spare_pattern spare_*
set bench_scope fretwork_tb/dut

# USED SPARES
# A metal fix's wiring table names the spares that it wires. Only those may leave their tied clock.
set used_spares {}
if {[info exists ::env(SPARE_WIRING)] && $::env(SPARE_WIRING) ne ""} {
  set channel [open $::env(SPARE_WIRING)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set instance [lindex [split $line \t] 0]
    if {[string match $spare_pattern $instance] && $instance ni $used_spares} {
      lappend used_spares $instance
    }
  }
  close $channel
  if {[llength $used_spares] == 0} {
    error "the wiring table $::env(SPARE_WIRING) names no spare cell"
  }
}

# ROUTED BLOCK AT THE SLOW CORNER
# A bad-input run reads its own copy of the netlist, beside the flow's parasitics.
set routed_netlist $checkpoints/final.v
if {[info exists ::env(POWER_NETLIST)]} {
  set routed_netlist $::env(POWER_NETLIST)
}
foreach lib $slow_libs { read_liberty $lib }
read_verilog $routed_netlist
link_design fretwork
read_sdc $sdc_func
read_spef $checkpoints/final.spef
# The tree is built, so its pins take their own slews. With ideal clocks the internal power of every clock pin
# is looked up at the ideal clock's slew.
set_propagated_clock [all_clocks]

# ACTIVITY WINDOW
set channel [open $power_dir/$run.window]
set window [read $channel]
close $channel
if {![regexp {\+activity_from_ns=([0-9.]+)} $window -> from_ns] || ![regexp {\+activity_to_ns=([0-9.]+)} $window -> to_ns]} {
  error "no activity window in $power_dir/$run.window"
}
set window_s [expr {($to_ns - $from_ns) * 1e-9}]

# The dump's time step comes from its header, which ends before the first time mark.
set vcd $power_dir/$run.vcd
set channel [open $vcd]
set header ""
while {[gets $channel line] >= 0} {
  append header $line " "
  if {[string match {*$enddefinitions*} $line]} { break }
}
close $channel
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  error "no time scale in $vcd"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]

# The dump closes with every net turned unknown at the window's end, so reading stops one step short.
read_vcd -nets -scope $bench_scope -begin_time [expr {round($from_ns / $step_ns)}] \
  -end_time [expr {round($to_ns / $step_ns) - 1}] $vcd

# POWER
report_activity_annotation > $power_dir/$run.annotation.txt
report_power -digits 6 > $power_dir/$run.power.txt
report_power -digits 6 -format json > $power_dir/$run.power.json
report_power -digits 6 -instances [get_cells -filter "ref_name == $sram_master" *] > $power_dir/$run.macros.txt

# CLOCK TRACE
# Walks a clock net up to its port and counts the clock gates on the way. It also names the net that the
# nearest gate drives, or the port where there is none. Buffers, inverters and delay cells are passed; any
# other driver stops the check, because the share of gated flops would then be a guess. A tie cell ends the
# walk at the root "tied", which only spare cells may have.
set clock_trace [dict create]
proc trace_clock {net} {
  global clock_trace clock_gate_cell tie_cells
  set name [get_full_name $net]
  if {[dict exists $clock_trace $name]} {
    return [dict get $clock_trace $name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1} {
      error "clock net $name has neither a driving cell nor one port"
    }
    set result [list 0 [get_full_name $ports] [get_full_name $ports]]
  } else {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $tie_cells} {
      set result [list 0 tied $name]
      dict set clock_trace $name $result
      return $result
    }
    if {$master eq $clock_gate_cell} {
      set inputs [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $inputs] != 1} {
      error "clock net $name is driven by [get_full_name $cell] ($master), which is no buffer or clock gate"
    }
    lassign [trace_clock [get_nets -of_objects $inputs]] gates root source
    if {$master eq $clock_gate_cell} {
      incr gates
      set source $name
    }
    set result [list $gates $root $source]
  }
  dict set clock_trace $name $result
  return $result
}

# ROOT CLOCKS
set summary [open $power_dir/$run.activity.txt w]
puts $summary "run $run"
puts $summary "window_ns $from_ns $to_ns"
puts $summary "libraries $slow_libs"
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set root_period $port [get_property $clock period]
  dict set flops $port 0
  dict set gated $port 0
  dict set rising $port 0.0
}

# FLOPS
# Flops on an ungated branch take the constraint's clock activity in place of the dump's, which is the same
# count of edges. An unused spare flop's clock is tied, so it is counted apart and has no edges. A used spare
# flop takes a leaf of a gated clock, so it is traced and counted as a gated flop like the registers beside it.
set flop_table [open $power_dir/$run.flops.tsv w]
puts $flop_table "flop\troot\tgates\trising_edges"
set without_activity 0
set tied_flops 0
set used_flops 0
set used_gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} {
    continue
  }
  set name [get_full_name $cell]
  set used [expr {$name in $used_spares}]
  lassign [trace_clock [get_nets -of_objects $pin]] gates root source
  if {$root eq "tied"} {
    if {![string match $spare_pattern $name]} {
      error "$name is no spare cell, but its clock pin is tied by net $source"
    }
    if {$used} {
      error "$name is a used spare, but its clock pin is still tied by net $source"
    }
    incr tied_flops
    puts $flop_table "$name\ttied\t0\t0.0"
    continue
  }
  if {[string match $spare_pattern $name] && !$used} {
    error "$name is a spare that the wiring table does not use, but its clock comes from $root"
  }
  if {$used} {
    incr used_flops
    incr used_gated [expr {$gates > 0}]
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin ni {vcd clock}} {
    incr without_activity
  }
  if {![dict exists $flops $root]} {
    error "[get_full_name $cell] is clocked from $root, which carries no clock"
  }
  set edges [expr {$density * $window_s / 2.0}]
  dict incr flops $root
  dict incr gated $root [expr {$gates > 0}]
  dict set rising $root [expr {[dict get $rising $root] + $edges}]
  puts $flop_table "[get_full_name $cell]\t$root\t$gates\t[format %.1f $edges]"
}
close $flop_table

# CLOCK GATES
# Each gate's output net and the net of the clock that it gates, with the count of gates above it, its root
# and the rising edges at its output. An unused spare gate's clock is tied and its output open.
set gate_table [open $power_dir/$run.gates.tsv w]
puts $gate_table "gate\tlevel\troot\tclock_net\tgated_net\trising_edges\torigin"
foreach cell [get_cells -filter "ref_name == $clock_gate_cell" *] {
  lassign [trace_clock [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]] level root clock_net
  if {$root eq "tied"} {
    if {![string match $spare_pattern [get_full_name $cell]]} {
      error "clock gate [get_full_name $cell] is no spare cell, but its clock pin is tied by net $clock_net"
    }
    puts $gate_table [join [list [get_full_name $cell] 0 tied $clock_net - 0.0 tied] \t]
    continue
  }
  if {[string match $spare_pattern [get_full_name $cell]] && [get_full_name $cell] ni $used_spares} {
    error "clock gate [get_full_name $cell] is a spare that the wiring table does not use, but its clock comes\
           from $root"
  }
  set output [get_pins -of_objects $cell -filter "name == GCLK"]
  lassign [get_property $output activity] density duty origin
  set edges [format %.1f [expr {$density * $window_s / 2.0}]]
  set gated_net [get_full_name [get_nets -of_objects $output]]
  puts $gate_table [join [list [get_full_name $cell] $level $root $clock_net $gated_net $edges $origin] \t]
}
close $gate_table

puts $summary "flop_clock_pins_without_activity $without_activity"
puts $summary "tied_flops $tied_flops"
puts $summary "used_spare_flops $used_flops gated $used_gated"
dict for {port period} $root_period {
  puts $summary [format "root %s period_ns %s flops %d gated %d rising_edges %.1f" $port $period \
    [dict get $flops $port] [dict get $gated $port] [dict get $rising $port]]
}
close $summary
