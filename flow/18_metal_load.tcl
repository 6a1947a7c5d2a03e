source flow/config.tcl

# SPLICED LAYOUT
# As for the spares, the supply rules of the grid stage are made again for the fill of a later stage.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $checkpoints/metal_spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
write_db $checkpoints/18_metal_load.odb
