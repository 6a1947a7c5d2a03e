FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4
BUILD ?= build
RTL_LIST ?= rtl/files.f
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/fretwork.v
VIEWS := $(BUILD)/views
export PDK_ROOT PLATFORM_DIR THREADS FLOW_DIR NETLIST

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.svh rtl/*.v)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/config.tcl flow/open.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place clock route final views ci-place equivalence report picture check-floorplan \
  test-check-floorplan channel-count clean-flow
.DELETE_ON_ERROR:

include tools/tools.mk
include mk/checks.mk
include tools/checks.mk

# STAGES
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/reports/timing.rpt picture check-floorplan
report: $(FLOW_DIR)/reports/timing.rpt
picture: $(FLOW_DIR)/reports/placed.png

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST)
$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_macros.odb
$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/3_pins.odb
$(FLOW_DIR)/5_grid.odb: $(FLOW_DIR)/4_scan_swap.odb
$(FLOW_DIR)/6_global.odb: $(FLOW_DIR)/5_grid.odb
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_global.odb
$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/7_stitch.odb flow/buffer_tree.tcl
$(FLOW_DIR)/9_detail.odb: $(FLOW_DIR)/8_repair.odb
$(FLOW_DIR)/reports/timing.rpt: $(FLOW_DIR)/9_detail.odb

clock: $(FLOW_DIR)/12_clock_repair.odb
route: $(FLOW_DIR)/14_detail_route.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.png

$(FLOW_DIR)/11_clock_tree.odb: $(FLOW_DIR)/9_detail.odb flow/stage_report.tcl
$(FLOW_DIR)/12_clock_repair.odb: $(FLOW_DIR)/11_clock_tree.odb flow/stage_report.tcl
$(FLOW_DIR)/13_global_route.odb: $(FLOW_DIR)/12_clock_repair.odb flow/stage_report.tcl
$(FLOW_DIR)/14_detail_route.odb: $(FLOW_DIR)/13_global_route.odb flow/stage_report.tcl
$(FLOW_DIR)/15_fill.odb: $(FLOW_DIR)/14_detail_route.odb flow/stage_report.tcl
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_power.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/15_fill.odb
	test -f $@
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream.py
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final.def flow/picture.tcl

# HAND-OFF VIEWS
# Timing models at each corner, the abstract, the netlists with and without supplies, the parasitics, the GDS
# and the constraints. The models are written from the constraints without the input drivers.
VIEW_FILES := $(addprefix $(VIEWS)/,fretwork_slow.lib fretwork_typ.lib fretwork_fast.lib fretwork.lef fretwork.gds \
  fretwork.def fretwork.v fretwork_power.v fretwork.spef)
views: $(VIEW_FILES) $(VIEWS)/constraints/func.sdc

$(VIEWS)/constraints/func.sdc $(VIEWS)/constraints_for_models/func.sdc: $(CONSTRAINTS)
	mkdir -p $(VIEWS)/constraints $(VIEWS)/constraints_for_models
	cp constraints/*.sdc $(VIEWS)/constraints/
	cp constraints/*.sdc $(VIEWS)/constraints_for_models/
	sed -i '/set_driving_cell/d' $(VIEWS)/constraints_for_models/environment.sdc
$(VIEWS)/fretwork_slow.lib $(VIEWS)/fretwork_typ.lib $(VIEWS)/fretwork_fast.lib: $(FLOW_DIR)/15_fill.odb \
  $(FLOW_DIR)/final.spef $(VIEWS)/constraints_for_models/func.sdc flow/views.tcl flow/config.tcl
$(VIEWS)/fretwork.lef: $(VIEWS)/fretwork_typ.lib
	test -f $@
$(VIEWS)/fretwork.gds: $(FLOW_DIR)/final.gds
	cp $< $@
$(VIEWS)/fretwork.def: $(FLOW_DIR)/final.def
	cp $< $@
$(VIEWS)/fretwork.v: $(FLOW_DIR)/final.v
	cp $< $@
$(VIEWS)/fretwork_power.v: $(FLOW_DIR)/final_power.v
	cp $< $@
$(VIEWS)/fretwork.spef: $(FLOW_DIR)/final.spef
	cp $< $@

# CI
# Synthesis to the stitched global placement, the placement checks, the floorplan and scan targets on the
# placed DEF, then the equivalence proof of the placed netlist.
ci-place: $(FLOW_DIR)/ci/checked equivalence
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/ci/placed.def --config flow/config.tcl --netlist $(NETLIST)
$(FLOW_DIR)/ci/checked: $(FLOW_DIR)/7_stitch.odb
equivalence: $(BUILD)/equivalence/passed
$(BUILD)/equivalence/passed: $(FLOW_DIR)/ci/checked

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/9_detail.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --config flow/config.tcl --netlist $(NETLIST)

# The checker must reject a layout with one SRAM turned, and the placed layout with a row in the central corridor.
test-check-floorplan: $(BUILD)/corridor_row/rejected
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/rotated_sram.def --config flow/config.tcl \
	  > $(BUILD)/rotated_sram.txt; test $$? -eq 1
	grep "oriented S, not R0" $(BUILD)/rotated_sram.txt

$(BUILD)/corridor_row/rejected: $(FLOW_DIR)/ci/checked tests/cases/corridor_row.sed scripts/check_floorplan.py
	mkdir -p $(@D)
	sed -f tests/cases/corridor_row.sed $(FLOW_DIR)/ci/placed.def > $(@D)/placed.def
	! cmp -s $(FLOW_DIR)/ci/placed.def $(@D)/placed.def
	python3 scripts/check_floorplan.py --def $(@D)/placed.def --config flow/config.tcl > $(@D)/check.txt; \
	  test $$? -eq 1
	grep "^FAIL: 1 placement rows run in the central corridor" $(@D)/check.txt
	rm $(@D)/placed.def
	touch $@

# CHANNEL COUNT
# Routed nets across the middle of each SRAM row, beside the tracks that each passage offers there.
channel-count: $(FLOW_DIR)/reports/channels.txt
$(FLOW_DIR)/reports/channels.txt: $(FLOW_DIR)/final.def scripts/channel_count.py
	python3 scripts/channel_count.py $< --sram-lef $(SRAM_LEF) > $@
	cat $@

clean-flow:
	rm -rf $(FLOW_DIR) $(BUILD)/equivalence

# VERIFICATION AND SIGN-OFF
# Each sign-off run gets its own folder, because a run empties the folder it writes.
SIGNOFF_CONFIG := signoff/fretwork.toml

.PHONY: ci bench signoff-function signoff-early signoff doc-picture

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: $(FLOW_DIR)/ci/checked
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/ci/placed.def --out $(BUILD)/signoff/early

# The landing check: the bench and its mutants, the flow to the stitched global placement with its
# checks and the equivalence proof, the floorplan and scan targets, and the early constraint check.
ci: signoff-function ci-place test-check-floorplan signoff-early

# README PICTURE
# The committed picture of the routed block is made here from the final DEF.
doc-picture: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_doc.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_doc.log; exit 1; }

# FEED POINTS
# Where the chip's TopMetal2 straps are taken to cross the block's TopMetal1 straps, for the drop check.
signoff/feed_points.toml: $(FLOW_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def $@

# FULL SIGN-OFF
# The sign-off command on the routed layout, then the project's own checks of what it does not measure.
signoff: final signoff/feed_points.toml scan-flush reset-check power-targets check-floorplan
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/fretwork
