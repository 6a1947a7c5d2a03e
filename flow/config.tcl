# LIBRARIES
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
# The SRAM views come from the kit, not the platform: the platform's copy limits A_DOUT to 6.4e-14 pF, which no
# wire meets, where the kit has 0.064 pF. Timing tables are the same in both.
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram_master}_fast_1p32V_m55C.lib]
set rc_file $platform/setRC.tcl
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_*}
set_thread_count $::env(THREADS)

# FILES
set netlist $::env(NETLIST)
set checkpoints $::env(FLOW_DIR)
set reports $checkpoints/reports
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# FLOORPLAN
set site CoreSite
set utilization 0.56          ;# cells with scan flops and SRAMs over the core
set aspect 1.65               ;# core width over height
set core_margin 30.0          ;# die to core, room for the supply ring
set frozen_outline {4519 348} ;# sites and rows of the core at RTL freeze: 2169.12 by 1315.44 um
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_sizes {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} ;# placement may size them up before the stitch
set plain_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# MACROS
set sram_row_channel 80.0     ;# between SRAM rows, for the image slices
set sram_column_channel 87.04 ;# between the tip and ring columns, no rows; with it both outer SRAM edges lie on router tiles
# The sides' halos clear the rows, and so the rails' via stacks under the TopMetal1 straps, from a corridor along
# each outer SRAM edge, where the strips' north-south traffic turns under the SRAM block. At 20 um the strips
# next to them still overflowed by a track or two.
set sram_halo {40.0 8.0 40.0 4.0}  ;# left bottom right top; the pins face south
set route_tile 7.2            ;# the global router's tile: 15 tracks of 0.48 um
set corridor_foot 70.0         ;# corridors reach this far below the SRAM block, past the first slices

# PINS
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set signal_layers Metal1-Metal5
set fe_pin_span 300.0         ;# front-end bus, centred on the south edge under the front-end interface

# POWER GRID
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0
set m5_width 2.2
set sram_m5_pitch 40.0        ;# puts a VDD strap over the bottom 38 um of each SRAM, where VDD! lies
set sram_m5_offset 10.0
set tm1_width 4.0
set tm1_pitch 50.0
set tm1_offset 12.5
set rail_via_columns 4        ;# cuts across each via level of the stacks from the rails to TopMetal1

# PLACEMENT
set place_density 0.55         ;# at 0.60 the slices' logic packed the SRAM block's corners past global routing
set place_seed 1
set scan_chains 8
set pclk_chain 7
set scan_strip 15.0           ;# height of the strips that a chain snakes through
set place_guides 1            ;# boxes each unit in its band for the first global placement pass
set guide_density 0.6         ;# sizes the boxes
set guide_fanout_limit 16     ;# nets wider than this hand no gate to a unit
set solver_band 190.0         ;# solver and first slices, under the SRAM block

# ELECTRICAL REPAIR
set tree_fanout 8             ;# the library's fanout limit
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} ;# by level from the registers up

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8            ;# the library's fanout limit binds clock nets too
set clock_max_skew 0.15
set sram_clock_buffer sg13g2_buf_8
# The branch is set on placement estimates, which read the register trees about 0.15 ns slower than extraction
# does and the branch, mostly delay cells, about the same, so it aims 0.1 ns over the planned lead of 0.5 ns.
set sram_clock_lead 0.6       ;# SRAM clock pins ahead of the registers' mean clock, slow corner
set sram_clock_tolerance 0.05
set sram_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} ;# longest first

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.1           ;# the SRAM inputs' hold at the slow corner needs it once routed
set slew_margin 20            ;# percent of the slew limits kept in hand for extraction
set cap_margin 20             ;# percent of the capacitance limits

# ROUTING
# Capacity held back from the global router, as a reserve for the detailed router and later metal changes.
set layer_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set reserve_overflow_limit 4  ;# tracks of that reserve that the first global route may take
set antenna_diode sg13g2_antennanp
set antenna_margin 10         ;# percent below the antenna ratios
set route_time_limit 5400     ;# seconds of detailed routing before the router stops with what is left
set routed_limit_margin 25    ;# percent of slew and load limits held on extracted wires, for the sign-off RC
set rc_rules $platform/rcx_patterns.rules

# FILL AND HAND-OFF
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${sram_master}_typ_1p20V_25C.lib]
