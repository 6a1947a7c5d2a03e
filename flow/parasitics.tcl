# PARASITICS OF THE SIGN-OFF'S CORNERS
# The kit has one set of extraction rules, which are nominal. The sign-off extracts once with them, with each cut
# layer's resistance that of the technology LEF, and times its slow corner with every capacitance 1.12 times the
# extracted one and its fast corner with 0.88 times it; resistance is the same at both. These procedures give the
# flow's timing the same parasitics.
set corner_cap_factors [dict create slow 1.12 typ 1.0 fast 0.88]

# A copy of a SPEF file whose capacitance unit is the original's times the factor, which scales every capacitance
# in it, grounded and coupling alike.
proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
      set found 1
      break
    }
    puts $out $line
    if {[regexp {^\*D_NET} $line]} break
  }
  if {!$found} {
    close $in
    close $out
    error "scale_spef: no *C_UNIT line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
}

# Wire values for estimates: the platform's values per layer, their capacitance and resistance times the factors,
# and the cut layers' resistance from the technology LEF, which is what the extraction takes. With a corner named,
# the values hold for that corner alone.
proc corner_wire_values {factor {corner ""} {resistance_factor 1.0}} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set rc [open $::rc_file]
  set text [read $rc]
  close $rc
  set layers 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $resistance_factor}] -capacitance [expr {$c * $factor}] \
        {*}$where
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
      set_wire_rc $kind -resistance [expr {$r * $resistance_factor}] -capacitance [expr {$c * $factor}] {*}$where
    }
  }
  if {$layers == 0} { error "corner_wire_values: no layer values read from $::rc_file" }
  # Cut layers: ohms a cut as the technology LEF gives them, which the sign-off's extraction also takes; the
  # session's unit is the kilohm. The platform's values are a tenth of these, and the database keeps what was set.
  dict for {name ohms} [lef_cut_resistance] {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] {*}$where
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# {cut layer ohms} from the technology LEF's text, the layers above the contacts.
proc lef_cut_resistance {} {
  set file [open $::tech_lef]
  set layer ""
  set cut 0
  set found [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && $layer ne "Cont" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set cut 0
    }
  }
  close $file
  if {[dict size $found] == 0} { error "lef_cut_resistance: no cut layer resistance in $::tech_lef" }
  return $found
}

# Each scene of the session gets the wire values of its corner for an estimate of the kind given: placement or
# global_routing, whose factors on capacitance and resistance are the configuration's.
proc corner_estimates {kind} {
  foreach handle [sta::scenes] {
    set scene [$handle name]
    lassign [dict get $::estimate_factors $kind [scene_corner $scene]] capacitance resistance
    corner_wire_values $capacitance $scene $resistance
  }
}

proc scene_corner {scene} {
  if {[string match *fast $scene]} { return fast }
  if {[string match *typ $scene]} { return typ }
  return slow
}

# OpenROAD's extraction of the layout as a DEF, as the sign-off extracts, to a nominal SPEF under the stem given.
proc signoff_extract {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  file delete $stem.spef
  if {[catch {exec openroad -no_splash -no_init -threads $::env(THREADS) -exit flow/extract.tcl > $stem.log 2>@1}]
      || ![file exists $stem.spef]} {
    error "signoff_extract: the extraction failed, see $stem.log"
  }
  file delete $stem.def
  return $stem.spef
}

# A nominal SPEF for every scene of the session, scaled to the scene's corner.
proc read_corner_spef {spef} {
  set scaled {}
  foreach handle [sta::scenes] {
    set scene [$handle name]
    set corner [scene_corner $scene]
    if {![dict exists $scaled $corner]} {
      dict set scaled $corner [file rootname $spef]_$corner.spef
      scale_spef $spef [dict get $scaled $corner] [dict get $::corner_cap_factors $corner]
    }
    read_spef -corner $scene [dict get $scaled $corner]
  }
}

# The sign-off's parasitics for every scene, with the constraints of both modes read again once they are in: the
# port budgets refer to the register whose clock arrival is nearest the mean, which is chosen as they are read.
# Returns the nominal SPEF.
proc read_signoff_timing {stem} {
  set spef [signoff_extract $stem]
  read_corner_spef $spef
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  set_mode func
  read_corner_spef $spef
  foreach corner [dict keys $::corner_cap_factors] {
    file delete [file rootname $spef]_$corner.spef
  }
  return $spef
}

# Every timed end of a scene, a line each: slack, side, check, 1 at a port, slack in ns, end pin, start point.
proc write_timing_ends {scene file} {
  set table [open $file w]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000] {
      set pin [$path pin]
      puts $table [join [list slack $side [$path check_role] [expr {[$pin is_top_level_port] ? 1 : 0}] \
        [format %.6f [expr {[$path slack] * 1e9}]] [get_full_name $pin] [get_full_name [get_property $path startpoint]]] \t]
    }
    puts $table [join [list worst $side [format %.6f [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e9}]]] \t]
  }
  close $table
}

# Metal fill as shapes of one special net marked as ground, from a file of rectangles (layer and corners in nm), so
# that the extraction counts it beside every signal wire. Grounded fill overstates the load, since floating fill
# adds its coupling in series.
proc add_grounded_fill {rectangles} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set layers [dict create]
  set shapes 0
  set file [open $rectangles]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} { error "add_grounded_fill: unreadable line '$line' in $rectangles" }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || $layer eq ""} { error "add_grounded_fill: no layer $name in the technology" }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
      [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] NONE
    incr shapes
  }
  close $file
  if {$shapes == 0} { error "add_grounded_fill: $rectangles holds no fill" }
  puts "fill: $shapes rectangles on [join [dict keys $layers] {, }] as shapes of FILL_GROUND"
  return $net
}

proc remove_grounded_fill {} {
  set net [[ord::get_db_block] findNet FILL_GROUND]
  if {$net eq "NULL"} { error "remove_grounded_fill: no fill net in the design" }
  odb::dbNet_destroy $net
}

# The metal fill that the fill stage would draw on the layout as it stands: the layout streamed to GDS with the
# kit's cell and SRAM layouts, and the fill drawn on it. Returns the file of its rectangles.
proc draw_stage_fill {stem} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  write_def $stem.def
  set lefs [join [concat [list $::tech_lef] $::cell_lefs]]
  set layouts "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$::sram_master.gds"
  if {[catch {exec klayout -zz -r flow/stream.py -rd def_file=$stem.def -rd gds_file=$stem.gds -rd top=fretwork \
      -rd lefs=$lefs -rd layouts=$layouts -rd layer_map=$::platform/sg13g2.map > $stem.stream.log 2>@1}]} {
    error "draw_stage_fill: the stream failed, see $stem.stream.log"
  }
  if {[catch {exec python3 scripts/fill.py draw $stem.gds ${stem}_fill.gds --macro $::sram_master \
      --threads $::env(THREADS) --rectangles $stem.rectangles > $stem.fill.log 2>@1}]} {
    error "draw_stage_fill: the fill failed, see $stem.fill.log"
  }
  file delete $stem.def $stem.gds ${stem}_fill.gds
  return $stem.rectangles
}
