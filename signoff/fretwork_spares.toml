include = ["signoff/fretwork.limits.toml", "signoff/feed_points.toml"]
name = "fretwork-spares"
design = "build/eco/design.json"
patience = 4

# Release 1.3 adds spare cells and fill to the routed database of release 1.2. Its netlist of reference stays
# the synthesis of the patched sources, and the GDS is the one with the fill drawn in.
[files]
synth = "build/eco/build/synth/fretwork.v"
def = "build/eco/spares/flow/final.def"
gds = "build/eco/spares/flow/final_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAM views limit A_DOUT to 0.064 pF; the flow platform's copy of the same view has a limit that
# no wire meets, so the kit's views are named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# SCAN ENABLE
# scan_en switches between shift and capture in shift mode, with the scan ports' budget against each clock.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_request_q", "u_apb_regs.commit_ack_q", "u_apb_regs.status_request_q", "u_apb_regs.status_ack_q"]
reason = "four-phase request and acknowledge levels of the commit and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tip_tune_q", "u_apb_regs.ring_tune_q", "u_apb_regs.window_q", "u_apb_regs.shift_q", "u_apb_regs.enable_q"]
to = ["u_apb_regs.cfg_tip_tune", "u_apb_regs.cfg_ring_tune", "u_apb_regs.cfg_window", "u_apb_regs.cfg_shift", "u_apb_regs.cfg_enable"]
reason = "the shadow set is copied only on the synchronized commit request and cannot change while the request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_q"]
to = ["u_apb_regs.prdata_q"]
reason = "the snapshot is read only after the synchronized status acknowledge and holds still until the next request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1_q", "u_reset_sync_core.stage2_q", "u_apb_regs.u_reset_sync_core.stage1_q", "u_apb_regs.u_reset_sync_core.stage2_q"]
modes = ["func"]
reason = "the core reset is released through a reset synchronizer on clk, and seen by the APB side through its own on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync_apb.stage1_q", "u_apb_regs.u_reset_sync_apb.stage2_q", "u_apb_regs.u_reset_sync_handshake.stage1_q", "u_apb_regs.u_reset_sync_handshake.stage2_q"]
modes = ["func"]
reason = "the APB reset is released through a reset synchronizer on pclk, and through one on clk for the core half of the commit handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in scan the tester drives the resets straight from the ports"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fe_data[59]", "fe_data[60]", "fe_data[61]", "fe_data[62]", "fe_data[63]"]
reason = "reserved bits of the front-end beat, which the block ignores"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are whole words, so the byte offset is ignored"

# POWER
# The workload's window starts after configuration and ends after the last report.
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# DRC
# The kit's extra rules run on one core and take over an hour at this size; the release leaves them
# out above 10,000 cells too.
[decks]
extra_rules = false


# FROZEN LAYOUT
# The spares start from the routed layout of release 1.2, which the same build makes from the committed sources.
[frozen]
start = "build/eco/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree counts every cell with a clock pin as a sink, so the spare flops and clock gates show as added
# sinks, although their clock pins are tied low and off the tree.
except = ["spare_*"]
reason = "release 1.3 adds spare cells and their tie cells beside the release 1.2 layout and moves nothing"

# TARGETS OF RELEASE 1.3
# Set from the plan: 48 groups of 16 spare cells, each group with five tie cells, and only the tie nets routed.
# The wiring of every other net is held, so no neighbour is rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 1008
max = 1008

[[goal]]
figure = "nets_rerouted"
max = 240

# HAND-OFF VIEWS
# The committed text views of release 1.3 against the ones that make signoff builds from the layout with spares.

[[rebuilt]]
committed = "views-1.3/*.lib"
built = "build/eco/spares/views/*.lib"

[[rebuilt]]
committed = "views-1.3/*_arrival.txt"
built = "build/eco/spares/views/*_arrival.txt"

[[rebuilt]]
committed = "views-1.3/fretwork.lef"
built = "build/eco/spares/views/fretwork.lef"

[[rebuilt]]
committed = "views-1.3/netlists.sha256"
built = "build/eco/spares/views/netlists.sha256"

[[rebuilt]]
committed = "views-1.3/constraints/*.sdc"
built = "build/eco/spares/views/constraints/*.sdc"

[[rebuilt]]
committed = "views-1.3/power/*.power.txt"
built = "build/eco/spares/checks/power/*.power.txt"

[[rebuilt]]
committed = "views-1.3/power/summary.txt"
built = "build/eco/spares/checks/power/summary.txt"

[[rebuilt]]
committed = "views-1.3/spare_map.tsv"
built = "build/eco/spares/views/spare_map.tsv"
