source flow/config.tcl
source flow/parasitics.tcl
foreach name {ENDS_DB ENDS_SDC ENDS_MODE ENDS_CORNER ENDS_PARASITICS ENDS_CAP_FACTOR ENDS_OUT} {
  if {![info exists ::env($name)]} { error "timing_ends: $name is not set" }
}
set mode $::env(ENDS_MODE)
set corner $::env(ENDS_CORNER)
set parasitics $::env(ENDS_PARASITICS)
set factor $::env(ENDS_CAP_FACTOR)
set fill [expr {[info exists ::env(ENDS_FILL)] ? $::env(ENDS_FILL) : ""}]
set stem [file rootname $::env(ENDS_OUT)]
if {$mode ni {func shift}} { error "timing_ends: no mode '$mode'" }
set corner_libs [dict create slow $slow_libs typ $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} { error "timing_ends: no corner '$corner'" }
if {!($factor eq "platform" && $parasitics in {placement global_routing})
    && !([string is double -strict $factor] && $factor > 0.0)} { error "timing_ends: bad factor '$factor'" }
if {$fill ne "" && $parasitics ne "signoff"} { error "timing_ends: fill is laid only for the sign-off's extraction" }

# ONE MODE AT ONE CORNER
# A session of its own for one mode and one corner, as the sign-off times them.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(ENDS_DB)
set_routing_layers -signal $signal_layers
set clock_tree_built 1

# PARASITICS
# Estimates from the platform's wire values as they stand, or scaled by the factor; or a SPEF scaled by the
# factor: a file, the router's extraction with the cuts at the LEF's resistance, or the sign-off's extraction.
# The constraints choose the port budgets' reference register as they are read, so the parasitics come first and
# are given again after the loads.
if {$parasitics in {placement global_routing}} {
  if {$parasitics eq "global_routing"} {
    # A routed layout is routed globally again, without its wires.
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route
  }
  if {$factor eq "platform"} {
    source $rc_file
  } else {
    corner_wire_values $factor "" [expr {[info exists ::env(ENDS_RES_FACTOR)] ? $::env(ENDS_RES_FACTOR) : 1.0}]
  }
  estimate_parasitics -$parasitics
  read_sdc $::env(ENDS_SDC)/$mode.sdc
  estimate_parasitics -$parasitics
} else {
  if {$parasitics eq "signoff"} {
    if {$fill ne ""} { add_grounded_fill $fill }
    set parasitics [signoff_extract ${stem}_extract]
  } elseif {$parasitics eq "router"} {
    corner_wire_values 1.0
    extract_parasitics -ext_model_file $rc_rules
    write_spef ${stem}_extract.spef
    set parasitics ${stem}_extract.spef
  }
  scale_spef $parasitics ${stem}_scaled.spef $factor
  read_spef ${stem}_scaled.spef
  read_sdc $::env(ENDS_SDC)/$mode.sdc
  read_spef ${stem}_scaled.spef
  file delete ${stem}_scaled.spef ${stem}_extract.spef
}

# ENDS AND PATHS
set scene [[lindex [sta::scenes] 0] name]
write_timing_ends $scene $::env(ENDS_OUT)
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > ${stem}_paths.rpt
report_checks -path_delay $side -group_path_count 30 -format end -digits 3 >> ${stem}_paths.rpt
foreach side {max min} {
  puts [format "timing_ends: %s %s %s worst %.3f ns" $mode $corner $side \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}]]
}
