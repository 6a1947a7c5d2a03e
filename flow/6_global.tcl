set checkpoint 5_grid.odb
source flow/open.tcl

# GLOBAL PLACEMENT
# Timing-driven, on estimated wires; ports are timed against the clock tree still to come. The unit guides act
# as fences in the placer, so they seed a first pass without timing, which adds no buffers, and are removed before
# the timing-driven pass goes on from the guided places.
if {$place_guides} {
  source flow/guides.tcl
  global_placement -density $place_density -random_seed $place_seed
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  global_placement -incremental -timing_driven -virtual_cts -density $place_density -random_seed $place_seed
} else {
  global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed
}

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $checkpoints/6_global.odb
