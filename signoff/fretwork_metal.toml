include = ["signoff/fretwork.limits.toml", "signoff/feed_points.toml"]
name = "fretwork-metal"
design = "build/metal/design.json"
patience = 4

# Release 1.4 is a metal-only fix on the routed database of release 1.3. Its netlist of reference is the synthesis
# of the second patched copy, and the GDS is the one with the fill refilled around the changed wires.
[files]
synth = "build/metal/build/synth/fretwork.v"
def = "build/metal/build/flow/final.def"
gds = "build/metal/build/flow/final_fill.gds"

# The constraints of release 1.4 are the patched copy's, whose crossing bounds also find a register by its output
# net, so that the spare flop of snapshot bit 15 keeps the snapshot's bound.
[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/shift.sdc"]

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

# The spare flop that holds snapshot bit 15 drives the net u_apb_regs/snapshot_q[15], so it goes by that name.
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
# The fix starts from the routed layout of release 1.3, which the same build makes from the committed sources. Its
# masks are Metal1 to Metal4 and Via1 to Via3, so every layer from Via4 up keeps its wires and vias.
[frozen]
start = "build/eco/spares/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The two spare flops that the fix wires in become sinks of the core clock's tree, one on the report queue's gated
# clock and one on the snapshot's.
except = ["spare_g46_sdfrbpq_1", "spare_g32_sdfrbpq_1"]
reason = "release 1.4 wires spare cells of release 1.3 by metal alone and moves, adds or removes no cell"

# TARGETS OF RELEASE 1.4
# Set from the plan: 31 nets change, which are 10 new nets, 11 nets that gain or lose a pin and 10 tie nets that
# lose the used pins. The wiring of every other net is held.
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
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31

# HAND-OFF VIEWS
# The committed text views of release 1.4 against the ones that make signoff builds from the fixed layout.
[[rebuilt]]
committed = "views-1.4/*.lib"
built = "build/metal/build/views/*.lib"

[[rebuilt]]
committed = "views-1.4/*_arrival.txt"
built = "build/metal/build/views/*_arrival.txt"

[[rebuilt]]
committed = "views-1.4/fretwork.lef"
built = "build/metal/build/views/fretwork.lef"

[[rebuilt]]
committed = "views-1.4/netlists.sha256"
built = "build/metal/build/views/netlists.sha256"

[[rebuilt]]
committed = "views-1.4/constraints/*.sdc"
built = "build/metal/build/views/constraints/*.sdc"

[[rebuilt]]
committed = "views-1.4/power/*.power.txt"
built = "build/metal/build/checks/power/*.power.txt"

[[rebuilt]]
committed = "views-1.4/power/summary.txt"
built = "build/metal/build/checks/power/summary.txt"

[[rebuilt]]
committed = "views-1.4/spare_map.tsv"
built = "build/metal/build/views/spare_map.tsv"
