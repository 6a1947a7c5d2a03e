# CROSSING REGISTERS
# Registers are matched on their full names, so the same patterns find them in a flat netlist, where the
# instance path is part of the name, and behind kept modules. Backslashes of escaped names are dropped first.
# A spare flop that a metal fix wires in keeps its spare's name, so a register also matches on its output net.
# A bound that finds nothing stops the reader, because the crossing would otherwise be timed as an ordinary path.
proc crossing_pins {bound pattern pin {clock ""}} {
  if {$clock eq ""} {
    set registers [all_registers -cells]
  } else {
    set registers [all_registers -clock $clock -cells]
  }
  set found {}
  foreach cell $registers {
    set names [list [get_full_name $cell]]
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
      if {$net ne "NULL"} { lappend names [get_full_name $net] }
    }
    if {[lsearch -regexp [lmap name $names {string map {\\ ""} $name}] $pattern] >= 0} {
      lappend found {*}[get_pins -of_objects $cell -filter "name == $pin"]
    }
  }
  if {![llength $found]} {
    error "crossing bound '$bound' finds no pins"
  }
  return $found
}

# TIMING MODEL
# At a timing model of the block the one register is the model itself, and the crossings lie inside its arcs, so
# the bounds apply only where the APB slave's own registers are loaded.
set apb_registers 0
foreach cell [all_registers -cells] {
  if {[regexp {(^|/)u_apb_regs/} [string map {\\ ""} [get_full_name $cell]]]} {
    incr apb_registers
  }
}
if {!$apb_registers} {
  puts "crossing bounds: no register of the APB slave loaded, as at a timing model of the block"
  return
}

# SYNCHRONIZERS
# Every two-flop synchronizer is a sync_2ff instance named u_sync_*, at any depth, whose first flop is stage1_q.
# The first stages are sorted by the clock that samples them, so that no bound covers a path inside one clock.
set first_stage {(^|/)u_sync_[^/]+/stage1_q[^/]*$}

# HANDSHAKES FROM pclk TO clk
# The commit and status requests are levels that enter the core through two-flop synchronizers, so only the wire
# to the first stage is bounded.
set core_first_stages [crossing_pins "handshakes from pclk to clk" $first_stage D clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $core_first_stages
# With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
if {$clocks_asynchronous} {
  set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
}

# HANDSHAKES FROM clk TO pclk
# The commit and status acknowledges are levels that enter the APB side through two-flop synchronizers, so only
# the wire to the first stage is bounded.
set apb_first_stages [crossing_pins "handshakes from clk to pclk" $first_stage D pclk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to $apb_first_stages
# With asynchronous clocks the first stage may sample a changing level, so the crossing has no hold requirement.
if {$clocks_asynchronous} {
  set_false_path -hold -from [get_clocks clk] -to $apb_first_stages
}

# SHADOW SET INTO THE ACTIVE SET (pclk TO clk)
# The core copies the shadow set into the active set only after the synchronized commit request, and software
# cannot write the shadow set until the acknowledge returns, so a bound of one clk period keeps the bus skew well
# inside that window.
set active_set [crossing_pins "shadow set into the active set" \
  {(^|/)cfg_(enable|window|shift|tip_tune|ring_tune)(\[[0-9]+\])?[^/]*$} D]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $active_set
# With asynchronous clocks the shadow set holds still whenever the core copies it, so the bus has no hold
# requirement.
if {$clocks_asynchronous} {
  set_false_path -hold -from [get_clocks pclk] -to $active_set
}

# STATUS SNAPSHOT INTO THE READ DATA (clk TO pclk)
# The APB side reads the snapshot only after the synchronized status acknowledge, and the snapshot holds still
# until the next request, so a bound of one clk period keeps the bus skew well inside that window.
set snapshot [crossing_pins "status snapshot into the read data" {(^|/)snapshot_q(\[[0-9]+\])?[^/]*$} CLK]
set_max_delay -ignore_clock_latency 8.695 -from $snapshot -to [get_clocks pclk]
# With asynchronous clocks the snapshot holds still whenever the APB side samples it, so the bus has no hold
# requirement.
if {$clocks_asynchronous} {
  set_false_path -hold -from $snapshot -to [get_clocks pclk]
}
