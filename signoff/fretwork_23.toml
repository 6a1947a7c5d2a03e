include = ["signoff/fretwork_135.limits.toml", "signoff/feed_points.toml"]
name = "fretwork-23"
design = "build/grade23/design.json"
patience = 4

# Release 2.3 is release 2.2 with COMMIT.PENDING held through the automatic reload, laid out again with the same
# flow. Its netlist of reference is the synthesis of its patched copy, and the GDS is the one with its own spares
# and fill.
[files]
synth = "build/grade23/build/synth/fretwork.v"
def = "build/grade23/spares/flow/final.def"
gds = "build/grade23/spares/flow/final_fill.gds"

# The constraints are release 2.2's, with the crossings' hold timed in shift mode, where the tester holds both resets
# high.
[[mode]]
name = "func"
sdc = ["build/grade23/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade23/src/constraints/shift.sdc"]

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
# The workload's window starts after configuration and ends after the last report. The grade's runs carry
# +period_ns=7.407, so the workload goes by that name.
[power]
mode = "func"
workload = "test=workload,period_ns=7.407"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# DRC
# The kit's extra rules run on one core and take over an hour at this size; the release leaves them
# out above 10,000 cells too.
[decks]
extra_rules = false


# FROZEN LAYOUT
# Release 2.3 replaces release 2.2 in a chip that was planned for release 1.4: the same die, and every port with the
# same pin shapes, layers, positions and order. Placement, routing and the clock tree are new.
[frozen]
start = "build/metal/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
# The chip's TopMetal2 straps land on the block's TopMetal1 straps, so those and their vias stay where they are.
layers = ["TopVia1", "TopMetal1"]
reason = "release 2.3 is laid out again at 135 MHz and must fit where release 1.4 fits, with the same pins and straps"

# TARGETS OF RELEASE 2.3
# Release 2.1's, which were set from release 2.0's layout on the sign-off's parasitics: the fill, which the sign-off
# does not see, cost 0.152 ns of setup at the worst end of release 2.0 as grounded metal on the sign-off's slow
# corner, and the setup goal keeps that and 0.05 ns for its change from one layout to the next.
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
# The committed text views of release 2.3 against the ones that make signoff builds from its layout.
[[rebuilt]]
committed = "views-2.3/*.lib"
built = "build/grade23/spares/views/*.lib"

[[rebuilt]]
committed = "views-2.3/*_arrival.txt"
built = "build/grade23/spares/views/*_arrival.txt"

[[rebuilt]]
committed = "views-2.3/fretwork.lef"
built = "build/grade23/spares/views/fretwork.lef"

[[rebuilt]]
committed = "views-2.3/netlists.sha256"
built = "build/grade23/spares/views/netlists.sha256"

[[rebuilt]]
committed = "views-2.3/constraints/*.sdc"
built = "build/grade23/spares/views/constraints/*.sdc"

[[rebuilt]]
committed = "views-2.3/power/*.power.txt"
built = "build/grade23/spares/checks/power/*.power.txt"

[[rebuilt]]
committed = "views-2.3/power/summary.txt"
built = "build/grade23/spares/checks/power/summary.txt"

[[rebuilt]]
committed = "views-2.3/spare_map.tsv"
built = "build/grade23/spares/views/spare_map.tsv"
