lassign $argv file_list out_dir sdc threads
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef
flow_source $platform/setRC.tcl

# CELLS
# Flops are limited to the one kind that the scan swap replaces, and clock gates, latches and scan flops
# come only from the RTL's own instances.
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SETTINGS
set_thread_count $threads
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Release 2.0 builds for a share of its period (SYNTH_AIM), because its slices' fold and rotation paths came out of
# layout with less slack than gatesyn's estimate gave them. The releases before it aim at the whole period.
if {[info exists ::env(SYNTH_AIM)]} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# SOURCES
set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {(//|#).*} $line {}]]
  if {$line eq ""} continue
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} { set line [file join $list_dir $line] }
  lappend sources $line
}
close $handle
read_rtl -top fretwork -parameter LANES=12 {*}$sources
file mkdir $out_dir
set handle [open $out_dir/sources.f w]
puts $handle [join [lmap source $sources {file normalize $source}] \n]
close $handle

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/fretwork.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_cell_counts -netlist $out_dir/fretwork.v -top fretwork $out_dir/cell_counts.txt
