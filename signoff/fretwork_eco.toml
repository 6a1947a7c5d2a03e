include = ["signoff/fretwork.limits.toml", "signoff/feed_points.toml"]
name = "fretwork-eco"
design = "build/eco/design.json"
patience = 4

# Release 1.2 is an ECO on the routed database of release 1.1. Its netlist of reference is the synthesis of the
# patched sources, and the layout is the ECO stage's.
[files]
synth = "build/eco/build/synth/fretwork.v"
def = "build/eco/build/flow/final.def"
gds = "build/eco/build/flow/final.gds"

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
# The ECO starts from the routed layout of release 1.1, which the same build makes from the committed sources.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The old check_ok cone of release 1.1, 26 gates, which the ECO sweeps once the two registers take the new one.
# The three repeaters on its inputs stay, since they also drive other registers.
except = [
  "_35093_",
  "_35094_",
  "_35095_",
  "_35096_",
  "_35097_",
  "_35098_",
  "_35099_",
  "_35100_",
  "_35101_",
  "_35102_",
  "_35103_",
  "_35104_",
  "_35105_",
  "_35106_",
  "_35107_",
  "_35108_",
  "_35109_",
  "_35110_",
  "_35111_",
  "_35112_",
  "_35113_",
  "_35114_",
  "_35115_",
  "_35116_",
  "_35117_",
  "_35118_"
]
reason = "release 1.2 changes only the check_ok cone into the report queue, as an ECO on the signed-off layout"

# ECO TARGETS
# Set from the plan of the change. The resynthesized cone of the two check_ok registers has 25 gates, which replace
# the old cone of about the same size; the margin is for hold or slew buffers and antenna diodes on the touched
# nets. No start cell may move or change size, since every unchanged cell is locked through legalization and held
# through the repairs. The nets rerouted count the cone's new nets (25) and the old cone's removed ones (26), the
# register outputs and their repeated copies that feed either cone (19), and up to 30 neighbours that the
# detailed router moves to make room beside the report queue, where the cone is placed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 100

# HAND-OFF VIEWS
# The committed text views of release 1.2 against the ones that make signoff builds from the ECO'd layout.
[[rebuilt]]
committed = "views-1.2/*.lib"
built = "build/eco/build/views/*.lib"

[[rebuilt]]
committed = "views-1.2/*_arrival.txt"
built = "build/eco/build/views/*_arrival.txt"

[[rebuilt]]
committed = "views-1.2/fretwork.lef"
built = "build/eco/build/views/fretwork.lef"

[[rebuilt]]
committed = "views-1.2/netlists.sha256"
built = "build/eco/build/views/netlists.sha256"

[[rebuilt]]
committed = "views-1.2/constraints/*.sdc"
built = "build/eco/build/views/constraints/*.sdc"

[[rebuilt]]
committed = "views-1.2/power/*.power.txt"
built = "build/eco/build/checks/power/*.power.txt"

[[rebuilt]]
committed = "views-1.2/power/summary.txt"
built = "build/eco/build/checks/power/summary.txt"
