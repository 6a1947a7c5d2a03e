# EXTRACTION AS THE SIGN-OFF'S
# OpenROAD's extraction of a DEF with the kit's rules, in a session of its own. The cut layers keep the technology
# LEF's resistance, which the sign-off also gives them. The SPEF is nominal; flow/parasitics.tcl scales it to each
# corner.
#   EXTRACT_DEF   the layout
#   EXTRACT_SPEF  the SPEF to write
source flow/config.tcl
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0.0} {
    error "extract: cut layer [$layer getName] has no resistance in the technology LEF"
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
