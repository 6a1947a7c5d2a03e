# SYNCHRONIZERS
# Every two-flop synchronizer is a sync_2ff instance named u_sync_*, at any depth, whose first flop is stage1_q.
# The first stages are sorted by the clock that samples them, so that no bound covers a path inside one clock.
proc first_stages {clock} {
  set sampled [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
  set found {}
  foreach pin [get_pins -regexp {(.*/)?u_sync_[^/]+/stage1_q[^/]*/D}] {
    if {[get_full_name [get_cells -of_objects $pin]] in $sampled} { lappend found $pin }
  }
  return $found
}

# HANDSHAKES FROM pclk TO clk
# The commit and status requests are levels that enter the core through two-flop synchronizers, so only the wire
# to the first stage is bounded.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to [first_stages clk]
# The first stage may sample a changing level, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [first_stages clk]

# HANDSHAKES FROM clk TO pclk
# The commit and status acknowledges are levels that enter the APB side through two-flop synchronizers, so only
# the wire to the first stage is bounded.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [first_stages pclk]
# The first stage may sample a changing level, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [first_stages pclk]

# SHADOW SET INTO THE ACTIVE SET (pclk TO clk)
# The core copies the shadow set into the active set only after the synchronized commit request, and software
# cannot write the shadow set until the acknowledge returns, so a bound of one clk period keeps the bus skew well
# inside that window.
set active_set [get_pins -regexp {(.*/)?cfg_(enable|window|shift|tip_tune|ring_tune)(\[[0-9]+\])?[^/]*/D}]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to $active_set
# The shadow set holds still whenever the core copies it, so the bus has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to $active_set

# STATUS SNAPSHOT INTO THE READ DATA (clk TO pclk)
# The APB side reads the snapshot only after the synchronized status acknowledge, and the snapshot holds still
# until the next request, so a bound of one clk period keeps the bus skew well inside that window.
set snapshot [get_pins -regexp {(.*/)?snapshot_q(\[[0-9]+\])?[^/]*/CLK}]
set_max_delay -ignore_clock_latency 8.695 -from $snapshot -to [get_clocks pclk]
# The snapshot holds still whenever the APB side samples it, so the bus has no hold requirement.
set_false_path -hold -from $snapshot -to [get_clocks pclk]
