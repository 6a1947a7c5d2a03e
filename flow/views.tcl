source flow/config.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# LIBRARIES, ONE CORNER
# Each view is written in a session of its own: with several corners loaded, the fast view took the slow
# clock-to-output, which hides hold misses at the chip's level.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get [dict create slow $slow_libs typ $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}

# ROUTED BLOCK
# The constraints are the functional ones without the drivers of the inputs, which would count the slow
# library's driving cell into every arc of the model.
read_db $checkpoints/15_fill.odb
set clock_tree_built 1
read_sdc $views/constraints_for_models/func.sdc
read_spef $checkpoints/final.spef

write_timing_model -library_name fretwork_$corner -cell_name fretwork $views/fretwork_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/fretwork.lef
}
