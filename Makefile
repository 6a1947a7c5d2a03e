FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4
BUILD ?= build
RTL_LIST ?= rtl/files.f
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/fretwork.v
export PDK_ROOT PLATFORM_DIR THREADS FLOW_DIR NETLIST

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.svh rtl/*.v)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/config.tcl flow/open.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place ci-place equivalence report picture check-floorplan test-check-floorplan clean-flow
.DELETE_ON_ERROR:

include tools/tools.mk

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
$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/7_stitch.odb
$(FLOW_DIR)/9_detail.odb: $(FLOW_DIR)/8_repair.odb
$(FLOW_DIR)/reports/timing.rpt: $(FLOW_DIR)/9_detail.odb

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

# The checker must reject a layout with one SRAM turned.
test-check-floorplan:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/rotated_sram.def --config flow/config.tcl \
	  > $(BUILD)/rotated_sram.txt; test $$? -eq 1
	grep "oriented S, not R0" $(BUILD)/rotated_sram.txt

clean-flow:
	rm -rf $(FLOW_DIR) $(BUILD)/equivalence
