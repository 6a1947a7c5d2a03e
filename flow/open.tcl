source flow/config.tcl

# LIBRARIES, BOTH CORNERS
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# DESIGN
# A stage names the checkpoint that it starts from; the floorplan starts from the netlist.
if {[info exists checkpoint]} {
  read_db $checkpoints/$checkpoint
  set_routing_layers -signal $signal_layers
} else {
  read_verilog $netlist
  link_design fretwork
}

# CONSTRAINTS AND WIRES
# From the clock tree on, the shift constraints are timed beside the functional ones, so that repairs also see the
# scan chains' hold and the reset's path through the test bypass. The first mode named takes over the slow and
# fast scenes.
if {![info exists skip_constraints] && [info exists clock_tree_built]} {
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
} elseif {![info exists skip_constraints]} {
  read_sdc $sdc_func
}
source $rc_file
set_dont_use $dont_use
