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
# Releases 1.3 and 1.4 draw their fill into a copy of the streamed GDS.
FINAL_GDS := $(FLOW_DIR)/$(if $(SPARE_START)$(METAL_START),final_fill.gds,final.gds)
export PDK_ROOT PLATFORM_DIR THREADS FLOW_DIR NETLIST

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.svh rtl/*.v)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/config.tcl flow/open.tcl $(CONSTRAINTS)
VIEW_CONSTRAINTS := $(addprefix $(VIEWS)/constraints/,$(notdir $(CONSTRAINTS)))
MODEL_CONSTRAINTS := $(BUILD)/model_constraints

.PHONY: synth floorplan place clock route final views ci-place equivalence report picture check-floorplan \
  test-check-floorplan channel-count clean-flow
.DELETE_ON_ERROR:

include tools/tools.mk
include mk/checks.mk
include tools/checks.mk
include mk/eco.mk
include mk/spares.mk
include mk/density.mk
include mk/metal.mk
include mk/grade.mk
include mk/grade21.mk
include mk/grade22.mk mk/grade23.mk
include mk/block15.mk mk/block16.mk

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
$(FLOW_DIR)/6_global.odb: $(FLOW_DIR)/5_grid.odb flow/guides.tcl
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_global.odb
$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/7_stitch.odb flow/buffer_tree.tcl
$(FLOW_DIR)/9_detail.odb: $(FLOW_DIR)/8_repair.odb
$(FLOW_DIR)/reports/timing.rpt: $(FLOW_DIR)/9_detail.odb

clock: $(FLOW_DIR)/12_clock_repair.odb
route: $(FLOW_DIR)/14_detail_route.odb
final: $(FINAL_GDS) $(FLOW_DIR)/reports/final.png

$(FLOW_DIR)/11_clock_tree.odb: $(FLOW_DIR)/9_detail.odb flow/stage_report.tcl
$(FLOW_DIR)/12_clock_repair.odb: $(FLOW_DIR)/11_clock_tree.odb flow/stage_report.tcl
$(FLOW_DIR)/13_global_route.odb: $(FLOW_DIR)/12_clock_repair.odb flow/stage_report.tcl
$(FLOW_DIR)/14_detail_route.odb: $(FLOW_DIR)/13_global_route.odb flow/stage_report.tcl
ifneq ($(ECO_START),)
include mk/eco_stage.mk
else ifneq ($(SPARE_START),)
include mk/spare_stage.mk mk/fill.mk mk/spare_check.mk
else ifneq ($(METAL_START),)
include mk/metal_stage.mk mk/fill.mk mk/spare_check.mk mk/gds_compare.mk
else
$(FLOW_DIR)/15_fill.odb: $(FLOW_DIR)/14_detail_route.odb flow/stage_report.tcl
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_power.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/15_fill.odb
	test -f $@
endif
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream.py
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final.def flow/picture.tcl

# HAND-OFF VIEWS
# Timing models of both modes at their corners, the mean clock arrival beside each, the abstract, the netlists with
# and without supplies, the parasitics, the GDS and the constraints of both modes. The models are written from a
# build copy of the constraints without the input drivers.
VIEW_MODELS := $(addprefix $(VIEWS)/,fretwork_slow.lib fretwork_typ.lib fretwork_fast.lib fretwork_shift_slow.lib \
  fretwork_shift_fast.lib)
VIEW_ARRIVALS := $(VIEW_MODELS:.lib=_arrival.txt)
VIEW_FILES := $(VIEW_MODELS) $(VIEW_ARRIVALS) $(addprefix $(VIEWS)/,fretwork.lef fretwork.gds fretwork.def fretwork.v \
  fretwork_power.v fretwork.spef)
views: $(VIEW_FILES) $(VIEW_CONSTRAINTS) $(VIEWS)/netlists.sha256

# The hand-off constraints are written in a router session that loads both modes, with every port option that the
# sign-off SDC procedures return at ideal clocks written out, so that they load where those are not installed.
$(VIEW_CONSTRAINTS): $(CONSTRAINTS) $(FLOW_DIR)/15_fill.odb flow/views_sdc.tcl flow/config.tcl

# The models' copy loses every set_driving_cell line, because the slow library's buffer would otherwise be counted
# into every arc of every corner's model.
$(MODEL_CONSTRAINTS)/func.sdc $(MODEL_CONSTRAINTS)/shift.sdc &: $(CONSTRAINTS)
	rm -rf $(MODEL_CONSTRAINTS)
	mkdir -p $(MODEL_CONSTRAINTS)
	cp $(CONSTRAINTS) $(MODEL_CONSTRAINTS)/
	sed -i '/set_driving_cell/d' $(MODEL_CONSTRAINTS)/*.sdc
$(VIEW_MODELS): $(FLOW_DIR)/15_fill.odb $(FLOW_DIR)/final.spef $(MODEL_CONSTRAINTS)/func.sdc \
  $(MODEL_CONSTRAINTS)/shift.sdc flow/views.tcl flow/config.tcl
$(VIEW_ARRIVALS): %_arrival.txt: %.lib
	test -f $@
$(VIEWS)/fretwork.lef: $(VIEWS)/fretwork_typ.lib
	sed -i '1s|^# generated-by: .*$$|# Abstract written by make views from the routed layout|' $@
$(VIEWS)/fretwork.gds: $(FINAL_GDS)
	cp $< $@
$(VIEWS)/fretwork.def: $(FLOW_DIR)/final.def
	cp $< $@
$(VIEWS)/fretwork.v: $(FLOW_DIR)/final.v
	cp $< $@
$(VIEWS)/fretwork_power.v: $(FLOW_DIR)/final_power.v
	cp $< $@
$(VIEWS)/fretwork.spef: $(FLOW_DIR)/final.spef
	cp $< $@
$(VIEWS)/netlists.sha256: $(VIEWS)/fretwork.v $(VIEWS)/fretwork_power.v
	cd $(VIEWS) && sha256sum fretwork.v fretwork_power.v > netlists.sha256

# COMMITTED VIEWS
# The release's text views are kept in views/, and the sign-off compares each with the one built from the layout
# in the same run. The netlists are kept out of the repository, so only their checksums are there.
.PHONY: views-commit
views-commit: views power-targets
	rm -rf views/constraints views/power
	mkdir -p views/constraints views/power
	cp $(VIEW_MODELS) $(VIEW_ARRIVALS) $(VIEWS)/fretwork.lef $(VIEWS)/netlists.sha256 views/
	cp $(VIEW_CONSTRAINTS) views/constraints/
	cp $(POWER_DIR)/summary.txt $(POWER_RUNS:%=$(POWER_DIR)/%.power.txt) views/power/

# READ-BACK OF THE VIEWS
# Each view is read once by an open tool that a chip team would use for it: the abstract and the slow model of each
# mode in OpenROAD at a one-instance top, with the mode's constraints loaded from the views alone, the models' port
# arcs against the port budgets (setup at the slow corner, hold at the fast one), the GDS in KLayout against the
# abstract's outline, and both netlists' ports against the abstract's pins.
VIEWS_CHECK := $(VIEWS)_check
LINK_CHECK = CHECK_DIR=$(@D) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef CELL_LIBERTY=$(SLOW_CELL_LIB) openroad -no_init -exit scripts/views_link.tcl
BUDGET_CHECK = python3 scripts/views_budgets.py --constraints $(VIEWS)/constraints
FUNC_MODELS = --slow $(VIEWS)/fretwork_slow.lib --typical $(VIEWS)/fretwork_typ.lib --fast $(VIEWS)/fretwork_fast.lib \
  --slow-arrival $(VIEWS)/fretwork_slow_arrival.txt --fast-arrival $(VIEWS)/fretwork_fast_arrival.txt
SHIFT_MODELS = --mode shift --slow $(VIEWS)/fretwork_shift_slow.lib --fast $(VIEWS)/fretwork_shift_fast.lib \
  --slow-arrival $(VIEWS)/fretwork_shift_slow_arrival.txt --fast-arrival $(VIEWS)/fretwork_shift_fast_arrival.txt
READ_BACK := $(addprefix $(VIEWS_CHECK)/,link.passed shift/link.passed budgets.passed shift/budgets.passed gds.passed \
  ports.passed)

.PHONY: views-check test-views-check
views-check: $(READ_BACK)
	grep -h "^view:" $(VIEWS)/slow.log $(VIEWS)/typ.log $(VIEWS)/fast.log $(VIEWS)/shift_slow.log $(VIEWS)/shift_fast.log

$(VIEWS_CHECK)/link.passed: VIEW_MODE := func
$(VIEWS_CHECK)/link.passed: MODEL := $(VIEWS)/fretwork_slow.lib
$(VIEWS_CHECK)/shift/link.passed: VIEW_MODE := shift
$(VIEWS_CHECK)/shift/link.passed: MODEL := $(VIEWS)/fretwork_shift_slow.lib
$(VIEWS_CHECK)/link.passed $(VIEWS_CHECK)/shift/link.passed: $(VIEWS)/fretwork.lef $(VIEWS)/fretwork_slow.lib \
  $(VIEWS)/fretwork_shift_slow.lib $(VIEW_CONSTRAINTS) scripts/views_link.tcl
	mkdir -p $(@D)
	VIEW_MODE=$(VIEW_MODE) VIEW_SDC=$(VIEWS)/constraints VIEW_LEF=$(VIEWS)/fretwork.lef VIEW_LIBERTY=$(MODEL) $(LINK_CHECK) \
	  > $(@D)/link.log 2>&1 \
	  || { grep -E "^(link|FAIL|Error|\[ERROR)" $(@D)/link.log; exit 1; }
	grep "^link:" $(@D)/link.log
	touch $@
$(VIEWS_CHECK)/budgets.passed: $(VIEW_MODELS) $(VIEW_ARRIVALS) $(VIEW_CONSTRAINTS) scripts/views_budgets.py
	mkdir -p $(@D)
	$(BUDGET_CHECK) $(FUNC_MODELS)
	touch $@
$(VIEWS_CHECK)/shift/budgets.passed: $(VIEW_MODELS) $(VIEW_ARRIVALS) $(VIEW_CONSTRAINTS) scripts/views_budgets.py
	mkdir -p $(@D)
	$(BUDGET_CHECK) $(SHIFT_MODELS)
	touch $@
$(VIEWS_CHECK)/gds.passed: $(VIEWS)/fretwork.gds $(VIEWS)/fretwork.lef scripts/views_gds.py
	mkdir -p $(@D)
	python3 scripts/views_gds.py --gds $(VIEWS)/fretwork.gds --lef $(VIEWS)/fretwork.lef
	touch $@
$(VIEWS_CHECK)/ports.passed: $(VIEWS)/fretwork.lef $(VIEWS)/fretwork.v $(VIEWS)/fretwork_power.v scripts/views_ports.py
	mkdir -p $(@D)
	python3 scripts/views_ports.py --lef $(VIEWS)/fretwork.lef --netlist $(VIEWS)/fretwork.v \
	  --power-netlist $(VIEWS)/fretwork_power.v
	touch $@

# Each part must reject a bad view made at run time from a rule in tests/cases, and a reader that meets a line it
# does not know must stop.
test-views-check: $(addprefix $(VIEWS_CHECK)/,model_pin/rejected setup_enlarged/rejected hold_enlarged/rejected \
  scan_setup_enlarged/rejected scan_enable_enlarged/rejected slow_as_fast/rejected unknown_constraint/rejected outside_source/rejected \
  lef_size/rejected port_renamed/rejected)

# A model that lost the pin rep_ready must fail the link.
$(VIEWS_CHECK)/model_pin/rejected: $(VIEWS)/fretwork_slow.lib tests/cases/model_pin.sed scripts/views_link.tcl
	mkdir -p $(@D)
	sed -f tests/cases/model_pin.sed $< > $(@D)/fretwork_slow.lib
	! cmp -s $< $(@D)/fretwork_slow.lib
	VIEW_MODE=func VIEW_SDC=$(VIEWS)/constraints VIEW_LEF=$(VIEWS)/fretwork.lef VIEW_LIBERTY=$(@D)/fretwork_slow.lib \
	  $(LINK_CHECK) > $(@D)/link.log 2>&1; test $$? -eq 1
	grep "^link: LEF pin rep_ready has no pin in the model" $(@D)/link.log
	touch $@

# A setup arc at fe_valid 5 ns longer must break the front-end budget.
$(VIEWS_CHECK)/setup_enlarged/rejected: $(VIEWS)/fretwork_slow.lib tests/cases/setup_enlarged.sed scripts/views_budgets.py
	mkdir -p $(@D)
	sed -f tests/cases/setup_enlarged.sed $< > $(@D)/fretwork_slow.lib
	! cmp -s $< $(@D)/fretwork_slow.lib
	$(BUDGET_CHECK) $(FUNC_MODELS) --slow $(@D)/fretwork_slow.lib > $(@D)/budgets.txt; test $$? -eq 1
	grep "^setup: fe_valid fe_data\[\*\] .*: FAIL" $(@D)/budgets.txt
	touch $@

# A hold arc at fe_valid 1 ns longer at the fast corner must break the front end's minimum budget.
$(VIEWS_CHECK)/hold_enlarged/rejected: $(VIEWS)/fretwork_fast.lib tests/cases/hold_enlarged.sed scripts/views_budgets.py
	mkdir -p $(@D)
	sed -f tests/cases/hold_enlarged.sed $< > $(@D)/fretwork_fast.lib
	! cmp -s $< $(@D)/fretwork_fast.lib
	$(BUDGET_CHECK) $(FUNC_MODELS) --fast $(@D)/fretwork_fast.lib > $(@D)/budgets.txt; test $$? -eq 1
	grep "^hold:  fe_valid fe_data\[\*\] .*: FAIL" $(@D)/budgets.txt
	touch $@

# A setup arc at scan_in[0] 40 ns longer in the slow shift model must break the scan input budget.
$(VIEWS_CHECK)/scan_setup_enlarged/rejected: $(VIEWS)/fretwork_shift_slow.lib tests/cases/scan_setup_enlarged.sed \
  scripts/views_budgets.py
	mkdir -p $(@D)
	sed -f tests/cases/scan_setup_enlarged.sed $< > $(@D)/fretwork_shift_slow.lib
	! cmp -s $< $(@D)/fretwork_shift_slow.lib
	$(BUDGET_CHECK) $(SHIFT_MODELS) --slow $(@D)/fretwork_shift_slow.lib > $(@D)/budgets.txt; test $$? -eq 1
	grep "^setup: scan_in\[0\] and 6 more .*: FAIL" $(@D)/budgets.txt
	touch $@

# A setup arc at scan_en 45 ns long in the slow shift model must break the scan enable budget.
$(VIEWS_CHECK)/scan_enable_enlarged/rejected: $(VIEWS)/fretwork_shift_slow.lib tests/cases/scan_enable_enlarged.sed \
  scripts/views_budgets.py
	mkdir -p $(@D)
	sed -f tests/cases/scan_enable_enlarged.sed $< > $(@D)/fretwork_shift_slow.lib
	! cmp -s $< $(@D)/fretwork_shift_slow.lib
	$(BUDGET_CHECK) $(SHIFT_MODELS) --slow $(@D)/fretwork_shift_slow.lib > $(@D)/budgets.txt; test $$? -eq 1
	grep "^setup: scan_en .*: FAIL" $(@D)/budgets.txt
	touch $@

# The slow model renamed as the fast one must fail the comparison of corners.
$(VIEWS_CHECK)/slow_as_fast/rejected: $(VIEWS)/fretwork_slow.lib tests/cases/slow_as_fast.sed scripts/views_budgets.py
	mkdir -p $(@D)
	sed -f tests/cases/slow_as_fast.sed $< > $(@D)/fretwork_fast.lib
	! cmp -s $< $(@D)/fretwork_fast.lib
	$(BUDGET_CHECK) $(FUNC_MODELS) --fast $(@D)/fretwork_fast.lib > $(@D)/budgets.txt; test $$? -eq 1
	grep "^corners: .*: FAIL" $(@D)/budgets.txt
	touch $@

# A port file with a command that the reader does not know must stop the budget check.
$(VIEWS_CHECK)/unknown_constraint/rejected: $(VIEW_CONSTRAINTS) tests/cases/unknown_constraint.sed scripts/views_budgets.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(VIEWS)/constraints $(@D)/constraints
	sed -i -f tests/cases/unknown_constraint.sed $(@D)/constraints/core_ports.sdc
	! cmp -s $(VIEWS)/constraints/core_ports.sdc $(@D)/constraints/core_ports.sdc
	python3 scripts/views_budgets.py --constraints $(@D)/constraints $(FUNC_MODELS) > $(@D)/budgets.txt; test $$? -eq 1
	grep "^FAIL: .*core_ports.sdc:[0-9]*: line not understood" $(@D)/budgets.txt
	touch $@

# A port file that sources a file outside the views must fail the link, before and while it is loaded.
$(VIEWS_CHECK)/outside_source/rejected: $(VIEW_CONSTRAINTS) $(VIEWS)/fretwork_slow.lib tests/cases/outside_source.sed \
  scripts/views_link.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(VIEWS)/constraints $(@D)/constraints
	sed -i -f tests/cases/outside_source.sed $(@D)/constraints/core_ports.sdc
	! cmp -s $(VIEWS)/constraints/core_ports.sdc $(@D)/constraints/core_ports.sdc
	VIEW_MODE=func VIEW_SDC=$(@D)/constraints VIEW_LEF=$(VIEWS)/fretwork.lef VIEW_LIBERTY=$(VIEWS)/fretwork_slow.lib \
	  $(LINK_CHECK) > $(@D)/link.log 2>&1; test $$? -eq 1
	grep "^link: core_ports.sdc:1 names a file outside the views" $(@D)/link.log
	grep "^link: func.sdc does not load with the views alone: sources .*, outside the views" $(@D)/link.log
	touch $@

# An abstract 10,000 um wider than the layout must fail the GDS check.
$(VIEWS_CHECK)/lef_size/rejected: $(VIEWS)/fretwork.lef $(VIEWS)/fretwork.gds tests/cases/lef_size.sed scripts/views_gds.py
	mkdir -p $(@D)
	sed -f tests/cases/lef_size.sed $< > $(@D)/fretwork.lef
	! cmp -s $< $(@D)/fretwork.lef
	python3 scripts/views_gds.py --gds $(VIEWS)/fretwork.gds --lef $(@D)/fretwork.lef > $(@D)/gds.txt; test $$? -eq 1
	grep "^gds: the layout's north-east corner .* is not the LEF's SIZE" $(@D)/gds.txt
	touch $@

# A netlist with rep_ready renamed must fail the port check.
$(VIEWS_CHECK)/port_renamed/rejected: $(VIEWS)/fretwork.v $(VIEWS)/fretwork.lef tests/cases/port_renamed.sed \
  scripts/views_ports.py
	mkdir -p $(@D)
	sed -f tests/cases/port_renamed.sed $< > $(@D)/fretwork.v
	! cmp -s $< $(@D)/fretwork.v
	python3 scripts/views_ports.py --lef $(VIEWS)/fretwork.lef --netlist $(@D)/fretwork.v \
	  --power-netlist $(VIEWS)/fretwork_power.v > $(@D)/ports.txt; test $$? -eq 1
	grep "^ports: rep_ready is a pin of the LEF and no port of fretwork.v" $(@D)/ports.txt
	rm $(@D)/fretwork.v
	touch $@

# CI
# Synthesis to the stitched global placement, the placement checks, the floorplan and scan targets on the
# placed DEF, then the equivalence proof of the placed netlist.
ci-place: $(FLOW_DIR)/ci/checked equivalence
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/ci/placed.def --config flow/config.tcl --netlist $(NETLIST)
$(FLOW_DIR)/ci/checked: $(FLOW_DIR)/7_stitch.odb
equivalence: $(BUILD)/equivalence/passed
$(BUILD)/equivalence/passed: $(FLOW_DIR)/ci/checked

# FLOORPLAN AND SCAN TARGETS
ifeq ($(ECO_START)$(SPARE_START)$(METAL_START),)
check-floorplan: $(FLOW_DIR)/9_detail.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --config flow/config.tcl --netlist $(NETLIST)
endif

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

.PHONY: ci bench signoff-function signoff-early signoff drc-extra doc-picture

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: $(FLOW_DIR)/ci/checked
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/ci/placed.def --out $(BUILD)/signoff/early

# The landing check: the bench and its mutants, the bench from a random power-up state, the flow to the stitched
# global placement with its checks and the equivalence proof, the floorplan and scan targets, the crossing bounds'
# bad input and the early constraint check, then the function checks of releases 2.3 and 1.6, whose copies hold
# every patch from release 1.2 on, with each grade's run list. The function checks of releases 1.4, 2.0, 2.1, 2.2
# and 1.5 (make metal-function, grade-function, grade21-function, grade22-function and block15-function) run
# outside the landing check.
ci: signoff-function bench-random test-bench-random ci-place test-check-floorplan test-crossings signoff-early \
  grade23-function block16-function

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

# EXTRA DRC RULES
# The sign-off leaves out the kit's extra DRC rules above 10,000 cells, a release too, so they run here on the
# same GDS with the sign-off's configuration and only that setting turned on. They take over half an hour.
drc-extra: $(FLOW_DIR)/final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a name = "fretwork"' $(SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_extra.toml
	signoff run $(BUILD)/fretwork_extra.toml --only drc --out $(BUILD)/signoff/drc_extra

# FULL SIGN-OFF
# The project's own checks of what the sign-off command does not measure, each with its bad input, then the
# command on the routed layout, which compares the committed views with the ones built here.
# SIGNOFF_FLAGS takes --record after a change that moves the figures, and --release for the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10
OWN_CHECKS := bench-random scan-flush reset-check power-targets check-floorplan
OWN_CHECK_TESTS := test-bench-random test-scan-flush test-reset-check test-power-targets test-check-floorplan \
  test-crossings
# make signoff signs off the newest releases, 2.3 and 1.6, side by side, and builds what their drop-in checks compare
# with (release 1.4's layout, from release 1.1's on). make signoff-all runs every release's sign-off on one build:
# release 1.1 first, then 1.2, 1.3, 1.4, 2.0 and 2.1 side by side, once their layouts are built, since their views,
# checks and reports then lie in separate folders, then 2.2 and 1.5, and then 2.3 and 1.6. ECO_SIGNOFF_FLAGS,
# SPARE_SIGNOFF_FLAGS, METAL_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS, GRADE21_SIGNOFF_FLAGS, GRADE22_SIGNOFF_FLAGS,
# BLOCK15_SIGNOFF_FLAGS, GRADE23_SIGNOFF_FLAGS and BLOCK16_SIGNOFF_FLAGS set the runs apart.
.PHONY: signoff signoff-all signoff-base signoff-repaired signoff-newest
SIGNOFF_SIDE_JOBS ?= 3
signoff: signoff-newest

signoff-newest:
	$(MAKE) metal grade23 block16
	$(MAKE) signoff-grade23 SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & grade23=$$!; \
	  $(MAKE) signoff-block16 SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS); block16=$$?; \
	  wait $$grade23 && test $$block16 -eq 0

signoff-repaired:
	$(MAKE) metal grade22 block15
	$(MAKE) signoff-grade22 SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & grade22=$$!; \
	  $(MAKE) signoff-block15 SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS); block15=$$?; \
	  wait $$grade22 && test $$block15 -eq 0

signoff-all:
	$(MAKE) signoff-base
	$(MAKE) metal grade grade21
	$(MAKE) signoff-eco SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & eco=$$!; \
	  $(MAKE) signoff-spares SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & spares=$$!; \
	  $(MAKE) signoff-metal SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & metal=$$!; \
	  $(MAKE) signoff-grade SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & grade=$$!; \
	  $(MAKE) signoff-grade21 SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS); grade21=$$?; \
	  wait $$eco && wait $$spares && wait $$metal && wait $$grade && test $$grade21 -eq 0
	$(MAKE) signoff-repaired
	$(MAKE) signoff-newest

signoff-base: final views signoff/feed_points.toml $(OWN_CHECKS) $(OWN_CHECK_TESTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork
