include = ["signoff/fretwork.limits.toml", "signoff/feed_points.toml"]
name = "fretwork-16"
design = "build/block16/design.json"
patience = 4

# Release 1.6 is the 115 MHz block with COMMIT.PENDING held through the automatic reload: release 2.3's sources at
# release 1.4's clock, on release 2.3's routed layout with spares and fill of its own. Its netlist of reference is
# release 2.3's synthesis, and the GDS is the one with its own spares and fill.
[files]
synth = "build/grade23/build/synth/fretwork.v"
def = "build/block16/spares/flow/final.def"
gds = "build/block16/spares/flow/final_fill.gds"

# The constraints are release 2.3's at release 1.4's core clock, with every bound of one core clock period at
# 8.695 ns.
[[mode]]
name = "func"
sdc = ["build/block16/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/block16/src/constraints/shift.sdc"]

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
from = ["u_apb_regs.commit_request_q", "u_apb_regs.commit_ack_q", "u_apb_regs.status_request_q", "u_apb_regs.status_ack_q", "u_apb_regs.cfg_loaded"]
reason = "four-phase request and acknowledge levels of the commit and status handshakes, and the level that shows the APB side whether the core holds an active set"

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
reason = "the APB reset is released through a reset synchronizer on pclk, and through one on clk that clears only the first stage of the request synchronizer and the acknowledge, so the core's logic sees the withdrawn request at a clk edge"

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
# Release 1.6 replaces release 1.4 in its chip: the same die, and every port with the same pin shapes, layers,
# positions and order. Placement, routing and the clock tree are release 2.3's.
[frozen]
start = "build/metal/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
# The chip's TopMetal2 straps land on the block's TopMetal1 straps, so those and their vias stay where they are.
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.6 is laid out again and must fit where release 1.4 fits, with the same pins and straps"

# TARGETS OF RELEASE 1.6
# Release 2.3's, which its layout meets at the slower clock with room to spare.
[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "synth_cells"
max = 39200

[[goal]]
figure = "utilisation_pct"
max = 60.0

# HAND-OFF VIEWS
# The committed text views of release 1.6 against the ones that make signoff builds from its layout.
[[rebuilt]]
committed = "views-1.6/*.lib"
built = "build/block16/spares/views/*.lib"

[[rebuilt]]
committed = "views-1.6/*_arrival.txt"
built = "build/block16/spares/views/*_arrival.txt"

[[rebuilt]]
committed = "views-1.6/fretwork.lef"
built = "build/block16/spares/views/fretwork.lef"

[[rebuilt]]
committed = "views-1.6/netlists.sha256"
built = "build/block16/spares/views/netlists.sha256"

[[rebuilt]]
committed = "views-1.6/constraints/*.sdc"
built = "build/block16/spares/views/constraints/*.sdc"

[[rebuilt]]
committed = "views-1.6/power/*.power.txt"
built = "build/block16/spares/checks/power/*.power.txt"

[[rebuilt]]
committed = "views-1.6/power/summary.txt"
built = "build/block16/spares/checks/power/summary.txt"

[[rebuilt]]
committed = "views-1.6/spare_map.tsv"
built = "build/block16/spares/views/spare_map.tsv"
