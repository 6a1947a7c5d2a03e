# HOLD OF THE CLOCK CROSSINGS IN SHIFT MODE
# Times a routed database with its own extracted parasitics under a folder of constraints, and writes the worst hold
# slack of each class of crossing path in shift mode, where one capture pulse clocks both sides. HOLD_FLOW names the
# flow folder with final.spef, HOLD_CHECKPOINT the database in it, HOLD_SDC the folder of the constraints and
# HOLD_OUT the report. A class that finds no path stops the script.
set skip_constraints 1
set clock_tree_built 1
set ::env(FLOW_DIR) $::env(HOLD_FLOW)
source flow/config.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(HOLD_FLOW)/$::env(HOLD_CHECKPOINT)
read_sdc -mode func $::env(HOLD_SDC)/func.sdc
read_sdc -mode shift $::env(HOLD_SDC)/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode shift
source $rc_file
read_spef $::env(HOLD_FLOW)/final.spef

# CLASSES
# Registers go by their full names with the backslashes of escaped names dropped, as in the crossing bounds.
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ ""} [get_full_name $cell]]]} { lappend found $cell }
  }
  if {![llength $found]} { error "crossing_hold: no register matches $pattern" }
  return $found
}

set shadow [registers_named {u_apb_regs/(tip_tune|ring_tune|window|shift|enable)_q}]
set active [registers_named {u_apb_regs/cfg_(enable|window|shift|tip_tune|ring_tune)}]
set requests [registers_named {u_apb_regs/(commit|status)_request_q}]
set core_stages [registers_named {u_apb_regs/u_sync_(commit|status)_request/stage1_q}]
set levels [registers_named {u_apb_regs/((commit|status)_ack_q|cfg_loaded)}]
set apb_stages [registers_named {u_apb_regs/u_sync_(commit_ack|status_ack|loaded)/stage1_q}]
set snapshot [registers_named {u_apb_regs/snapshot_q}]
set read_data [registers_named {u_apb_regs/prdata_q}]

set classes [list \
  "shadow set into the active set" $shadow $active \
  "requests into their clk synchronizers" $requests $core_stages \
  "clk levels into their pclk synchronizers" $levels $apb_stages \
  "snapshot into the read data" $snapshot $read_data]

set report [open $::env(HOLD_OUT) w]
puts $report "class\tscene\tpaths\tworst_hold_ns\tendpoint"
foreach {name from to} $classes {
  foreach scene {shift_fast shift_slow} {
    set ends [find_timing_paths -path_delay min -from $from -to $to -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "crossing_hold: no timed path for $name in $scene" }
    set worst ""
    set worst_end ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $end endpoint]]
      }
    }
    puts $report [format "%s\t%s\t%d\t%.3f\t%s" $name $scene [llength $ends] $worst $worst_end]
    puts [format "crossing hold: %s, %s: %d paths, worst %.3f ns" $name $scene [llength $ends] $worst]
  }
}
close $report
