set checkpoint 4_scan_swap.odb
source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps north and south that are the block's supply pins, and a ring of Metal5 and
# TopMetal1 in the margin. TopMetal2 is left to the chip. The rails meet the straps through via stacks, and the
# straps' pitch puts both nets into the 50 um channel between the SRAM columns. Over the cells Metal5 carries
# signals only, because a Metal5 strap there would block the via stacks of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
# Four cuts a via level carry the rails' current many times over, and leave Metal2 to Metal4 tracks beside each
# strap that a full-width stack would take.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# SRAM GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $checkpoints/5_grid.odb
