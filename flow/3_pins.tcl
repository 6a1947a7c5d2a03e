set checkpoint 2_macros.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set middle [expr {($die_left + $die_right) / 2.0}]

# SRAM BLOCK EDGES
# The north pins stand beside the SRAM block, over the strips that hold the APB slave and the report queue.
set block_left $die_right
set block_right $die_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set block_left [expr {min($block_left, [[$inst getBBox] xMin] / double($dbu))}]
  set block_right [expr {max($block_right, [[$inst getBBox] xMax] / double($dbu))}]
}
lassign $sram_halo halo_left halo_bottom halo_right halo_top

# CLOCK AND RESET, SOUTH CENTRE
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $middle $die_bottom] -force_to_die_boundary
place_pin -pin_name rst_n -layer $vertical_pin_layer -location [list [expr {$middle + 6.0}] $die_bottom] -force_to_die_boundary

# FRONT-END BUS, SOUTH
set_io_pin_constraint -pin_names [lmap port [get_ports {fe_valid fe_ready fe_data*}] {get_name $port}] -region [format "bottom:%.2f-%.2f" [expr {$middle - $fe_pin_span / 2.0}] [expr {$middle + $fe_pin_span / 2.0}]]

# REPORT STREAM, NORTH EAST
set_io_pin_constraint -pin_names [lmap port [get_ports {rep_valid rep_ready rep_data*}] {get_name $port}] \
  -region [format "top:%.2f-%.2f" [expr {$block_right + $halo_right}] [expr {$die_right - 10.0}]]

# APB, NORTH WEST
set apb_ports [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_io_pin_constraint -pin_names [lmap port $apb_ports {get_name $port}] \
  -region [format "top:%.2f-%.2f" [expr {$die_left + 10.0}] [expr {$block_left - $halo_left}]]

# TEST, WEST
# Each chain's input and output sit together, chain 0 lowest, in the order of the bands that the stitch gives them.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $scan_chains}]
  place_pin -pin_name scan_in\[$chain\] -layer $horizontal_pin_layer -location [list $die_left [expr {$y - 3.0}]] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $horizontal_pin_layer -location [list $die_left [expr {$y + 3.0}]] -force_to_die_boundary
}
set_io_pin_constraint -pin_names {test_mode scan_en} -region left:*

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks

write_db $checkpoints/3_pins.odb
