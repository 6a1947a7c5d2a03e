# RINGS OF WIRE
# laypnr's router can reach one cell pin twice, with a via at each end of the pin joined again above, which closes a
# ring of wire on the net. finish_route leaves such a ring and the same route repeats it, so each net that
# check_wiring lists with a loop loses its wire and is routed again with vias kept inside the Metal1 pins. A ring
# that is still there stops the stage.
proc ring_nets {} {
  with_output_to_variable log {check_wiring -verbose}
  set nets {}
  foreach {-> name} [regexp -all -inline -line {^Loop (\S+) } $log] {
    lappend nets $name
  }
  lsort -unique $nets
}

proc open_rings {drc_report} {
  set block [ord::get_db_block]
  set nets [ring_nets]
  puts "rings: [llength $nets] nets with a ring of wire: [join $nets {, }]"
  if {![llength $nets]} { return }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of a ring is not in the design" }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1 \
    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1
  set left [ring_nets]
  if {[llength $left]} { error "rings of wire are left on [join $left {, }] after they were routed again" }
  puts "rings: none left"
}
