source flow/config.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# LIBRARIES, ONE CORNER
# Each view is written in a session of its own: with several corners loaded, the fast view took the slow
# clock-to-output, which hides hold misses at the chip's level.
set corner_libs [dict create slow $slow_libs typ $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} { error "no corner '$corner', only [dict keys $corner_libs]" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# ROUTED BLOCK
# The port budgets count from the registers' mean clock arrival, which the constraints find only once the tree is
# marked as built. The constraints are the functional ones without the drivers of the inputs, which would count the
# slow library's driving cell into every arc of the model.
read_db $checkpoints/15_fill.odb
set clock_tree_built 1
read_sdc $views/constraints_for_models/func.sdc
read_spef $checkpoints/final.spef

# The kit has one set of extraction rules, so every corner times the same wires.
if {$corner eq "slow"} {
  puts "view: slow model on final.spef, extracted with the kit's one set of rules"
} else {
  puts "view: $corner model on final.spef, the same extraction, so an estimate"
}

# MODEL AND ABSTRACT
write_timing_model -library_name fretwork_$corner -cell_name fretwork $views/fretwork_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/fretwork.lef
}
