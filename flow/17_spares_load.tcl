source flow/config.tcl

# SPLICED LAYOUT
# The DEF keeps every supply connection but not the rules behind them, which the fill of a later stage needs, so
# the rules of the grid stage are made again.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $checkpoints/spares_spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
write_db $checkpoints/17_spares_load.odb
