# RELEASE 2.1, THE 135 MHz GRADE TIMED WITH ITS FILL
# Release 2.0's sources and settings with the patches of eco/2.1, whose flow times every step on the sign-off's
# parasitics and repairs the routed layout on them. The copy's make runs the whole flow from synthesis, then places
# and ties the spares and draws the fill, as release 2.0 does.
GRADE21_DIR := $(BUILD)/grade21
GRADE21_SRC := $(GRADE21_DIR)/src
GRADE21_PATCHES := $(GRADE_PATCHES) eco/2.1/flow.patch eco/2.1/checks.patch
GRADE21_SIGNOFF_CONFIG := signoff/fretwork_21.toml

.PHONY: grade21-copy grade21-function

grade21-copy: $(GRADE21_DIR)/design.json

$(GRADE21_SRC)/patched: $(GRADE21_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(GRADE21_SRC),$(GRADE21_PATCHES))
	touch $@

$(GRADE21_DIR)/design.json: $(GRADE21_SRC)/patched
	$(call copy_design,$(GRADE21_SRC),$@)

grade21-function: $(GRADE21_DIR)/design.json
	signoff run $(GRADE21_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/grade21_function

# GRADE BUILD
GRADE21_LAYOUT := $(GRADE21_DIR)/build
GRADE21_BUILD := $(GRADE21_DIR)/spares
GRADE21_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS)
GRADE21_LAYOUT_MAKE = $(MAKE) -C $(GRADE21_SRC) BUILD=../build $(GRADE21_SETTINGS)
GRADE21_MAKE = $(MAKE) -C $(GRADE21_SRC) BUILD=../spares SYNTH_DIR=../build/synth \
  SPARE_START=$(abspath $(GRADE21_LAYOUT)/flow) $(GRADE21_SETTINGS)
GRADE21_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE21_VIEWS := views-2.1

.PHONY: grade21-synth grade21-place grade21-layout grade21 grade21-views grade21-checks grade21-views-commit \
  signoff-grade21 grade21-picture grade21-drc-extra grade21-density grade21-synth-goals test-grade21-synth-goals

grade21-synth: $(GRADE21_DIR)/design.json
	$(GRADE21_LAYOUT_MAKE) synth

grade21-place: $(GRADE21_DIR)/design.json
	$(GRADE21_LAYOUT_MAKE) place

grade21-layout: $(GRADE21_DIR)/design.json
	$(GRADE21_LAYOUT_MAKE) final

grade21: grade21-layout
	$(GRADE21_MAKE) final

grade21-views: grade21
	$(GRADE21_MAKE) views views-check test-views-check spare-map

grade21-checks: grade21
	$(GRADE21_MAKE) $(GRADE_CHECKS)

grade21-views-commit: grade21
	$(GRADE21_MAKE) views-commit spare-map
	rm -rf $(GRADE21_VIEWS)/constraints $(GRADE21_VIEWS)/power
	mkdir -p $(GRADE21_VIEWS)
	cp -r $(GRADE21_SRC)/views/. $(GRADE21_VIEWS)/
	cp $(GRADE21_BUILD)/views/spare_map.tsv $(GRADE21_VIEWS)/

signoff-grade21: grade21-views grade21-checks grade21-synth-goals test-grade21-synth-goals grade21-pins test-grade21-pins metal \
  signoff/feed_points.toml
	signoff run $(GRADE21_SIGNOFF_CONFIG) $(GRADE21_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_21
	$(MAKE) grade21-correlate test-grade21-correlate

grade21-picture: grade21 flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-2.1.png FLOW_DIR=$(GRADE21_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(GRADE21_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(GRADE21_BUILD)/flow/picture_doc.log; exit 1; }

grade21-drc-extra: grade21
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-21"$$/name = "fretwork-21-extra"/' $(GRADE21_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_21_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_21_extra.toml
	grep -q '^name = "fretwork-21-extra"$$' $(BUILD)/fretwork_21_extra.toml
	signoff run $(BUILD)/fretwork_21_extra.toml --only drc --out $(BUILD)/signoff/grade21_drc_extra

grade21-density: grade21
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-21"$$/name = "fretwork-21-density"/' \
	  $(GRADE21_SIGNOFF_CONFIG) > $(BUILD)/fretwork_21_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_21_density.toml
	grep -q '^name = "fretwork-21-density"$$' $(BUILD)/fretwork_21_density.toml
	signoff run $(BUILD)/fretwork_21_density.toml --only drc --out $(BUILD)/signoff/grade21_density

# GOALS AT SYNTHESIS
# Release 2.0's goals, since the RTL and the synthesis settings are the same.
grade21-synth-goals: grade21-synth scripts/synth_goals.py
	$(SYNTH_GOALS) --counts $(GRADE21_LAYOUT)/synth/cell_counts.txt

test-grade21-synth-goals: grade21-synth scripts/synth_goals.py
	mkdir -p $(GRADE21_DIR)/synth_goals
	awk '!done && $$3 == "cells" && NF == 3 { $$2 = sprintf("%.6f", $$2 + 10000); done = 1 } { print }' \
	  $(GRADE21_LAYOUT)/synth/cell_counts.txt > $(GRADE21_DIR)/synth_goals/cell_counts.txt
	! cmp -s $(GRADE21_LAYOUT)/synth/cell_counts.txt $(GRADE21_DIR)/synth_goals/cell_counts.txt
	$(SYNTH_GOALS) --counts $(GRADE21_DIR)/synth_goals/cell_counts.txt > $(GRADE21_DIR)/synth_goals/goals.txt; test $$? -eq 1
	grep "^synthesis area: .*: FAIL$$" $(GRADE21_DIR)/synth_goals/goals.txt

# CORRELATION WITH THE SIGN-OFF
# The flow's last timing of release 2.1, every end of each scene, beside the sign-off's own, class by class. A
# class more than 30 ps apart is listed with the table; the run record names its cause.
GRADE21_CORRELATION := $(GRADE21_DIR)/correlation
GRADE21_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_21/timing
GRADE21_FLOW_ENDS := $(GRADE21_BUILD)/flow/reports
# The router's timer takes the output budgets' reference register at its early clock arrival, where the sign-off
# takes the late one, so the flow reads the output ports 0.07 to 0.19 ns worse.
CORRELATE = python3 scripts/correlate.py table --known "output ports"
CORRELATE_PAIRS = --pair slow $(1)/ends_slow.tsv $(GRADE21_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
  --pair fast $(1)/ends_fast.tsv $(GRADE21_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
  --pair shift_slow $(1)/ends_shift_slow.tsv $(GRADE21_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
  --pair shift_fast $(1)/ends_shift_fast.tsv $(GRADE21_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
.PHONY: grade21-correlate test-grade21-correlate
grade21-correlate: scripts/correlate.py
	mkdir -p $(GRADE21_CORRELATION)
	$(CORRELATE) $(call CORRELATE_PAIRS,$(GRADE21_FLOW_ENDS)) --output $(GRADE21_CORRELATION)/table.txt

# The slice paths read 50 ps better in the flow's tables must fail.
test-grade21-correlate: scripts/correlate.py tests/cases/correlate_late_slices.awk
	rm -rf $(GRADE21_CORRELATION)/late_slices && mkdir -p $(GRADE21_CORRELATION)/late_slices
	for scene in slow fast shift_slow shift_fast; do \
	  awk -f tests/cases/correlate_late_slices.awk $(GRADE21_FLOW_ENDS)/ends_$$scene.tsv \
	    > $(GRADE21_CORRELATION)/late_slices/ends_$$scene.tsv; done
	! cmp -s $(GRADE21_FLOW_ENDS)/ends_slow.tsv $(GRADE21_CORRELATION)/late_slices/ends_slow.tsv
	$(CORRELATE) $(call CORRELATE_PAIRS,$(GRADE21_CORRELATION)/late_slices) \
	  > $(GRADE21_CORRELATION)/late_slices/table.txt 2>&1; test $$? -eq 1
	grep "FAIL: .* without a known cause: slow max slice rotation" $(GRADE21_CORRELATION)/late_slices/table.txt

# RELEASE 2.0 ON THE SIGN-OFF'S PARASITICS
# The measurements of release 2.1's plan, on release 2.0's final layout: each mode at each corner, timed from the
# flow's own SPEF, from the router's extraction with the cuts at the LEF's resistance, with the corner's factor on
# that, from the sign-off's extraction, and from that with the fill as grounded metal; and the placement estimate
# with the platform's values and with the calibrated ones. The sign-off's own tables are those of make signoff-grade.
CORRELATE_20 := $(GRADE_DIR)/correlate-2.0
GRADE_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_135/timing
CORRELATE_20_RUNS := flow cuts cuts_factor signoff fill
CORRELATE_20_ESTIMATES := placement calibrated groute groute_calibrated
CORRELATE_20_TABLES := $(foreach run,$(CORRELATE_20_RUNS),$(foreach scene,func_slow func_fast shift_slow shift_fast, \
  $(CORRELATE_20)/$(run)_$(scene).tsv)) $(foreach run,$(CORRELATE_20_ESTIMATES),$(CORRELATE_20)/$(run)_func_slow.tsv \
  $(CORRELATE_20)/$(run)_func_fast.tsv)
CORRELATE_20_FACTOR = $(if $(filter %_fast,$*),0.88,1.12)
CORRELATE_20_ESTIMATE = $(if $(filter %_fast,$*),0.763,0.970)
CORRELATE_20_ROUTE_ESTIMATE = $(if $(filter %_fast,$*),0.863,1.098)
CORRELATE_20_ENDS = ENDS_DB=$(abspath $(GRADE_BUILD)/flow/17_spares.odb) ENDS_SDC=$(abspath $(GRADE_SRC)/constraints) \
  ENDS_MODE=$(firstword $(subst _, ,$*)) ENDS_CORNER=$(lastword $(subst _, ,$*)) ENDS_OUT=$(abspath $@) \
  FLOW_DIR=$(abspath $(CORRELATE_20)) NETLIST=none
.PHONY: correlate-2.0
correlate-2.0: $(CORRELATE_20_TABLES) scripts/correlate.py
	$(CORRELATE) --output $(CORRELATE_20)/sign-off.txt \
	  --pair slow $(CORRELATE_20)/signoff_func_slow.tsv $(GRADE_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
	  --pair fast $(CORRELATE_20)/signoff_func_fast.tsv $(GRADE_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
	  --pair shift_slow $(CORRELATE_20)/signoff_shift_slow.tsv $(GRADE_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
	  --pair shift_fast $(CORRELATE_20)/signoff_shift_fast.tsv $(GRADE_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
	python3 scripts/correlate.py steps --output $(CORRELATE_20)/steps.txt --runs $(CORRELATE_20_RUNS) \
	  $(CORRELATE_20_ESTIMATES) --folder $(CORRELATE_20)

CORRELATE_20_DEPS := $(GRADE_BUILD)/flow/17_spares.odb flow/timing_ends.tcl flow/parasitics.tcl flow/extract.tcl \
  flow/config.tcl
$(CORRELATE_20)/flow_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=$(abspath $(GRADE_BUILD)/flow/final.spef) ENDS_CAP_FACTOR=1.0 \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/cuts_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=router ENDS_CAP_FACTOR=1.0 \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/cuts_factor_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=router ENDS_CAP_FACTOR=$(CORRELATE_20_FACTOR) \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/signoff_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=signoff ENDS_CAP_FACTOR=$(CORRELATE_20_FACTOR) \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/fill_%.tsv: $(CORRELATE_20_DEPS) $(GRADE_BUILD)/flow/fill_rectangles.txt
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=signoff ENDS_CAP_FACTOR=$(CORRELATE_20_FACTOR) \
	  ENDS_FILL=$(abspath $(GRADE_BUILD)/flow/fill_rectangles.txt) \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/placement_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=placement ENDS_CAP_FACTOR=platform \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/calibrated_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=placement ENDS_CAP_FACTOR=$(CORRELATE_20_ESTIMATE) ENDS_RES_FACTOR=0.899 \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/groute_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=global_routing ENDS_CAP_FACTOR=platform \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(CORRELATE_20)/groute_calibrated_%.tsv: $(CORRELATE_20_DEPS)
	mkdir -p $(@D)
	$(CORRELATE_20_ENDS) ENDS_PARASITICS=global_routing ENDS_CAP_FACTOR=$(CORRELATE_20_ROUTE_ESTIMATE) \
	  ENDS_RES_FACTOR=0.683 \
	  $(ROUTER) flow/timing_ends.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# PINS AGAINST RELEASES 1.4 AND 2.0
# Release 2.1's abstract must have release 1.4's and release 2.0's pins: the same names in the same order, on the
# same layers with the same rectangles. An abstract with fe_valid's pin moved by 1 um must fail.
GRADE21_PINS := $(GRADE21_DIR)/pins
.PHONY: grade21-pins test-grade21-pins
grade21-pins: scripts/pin_compare.py
	mkdir -p $(GRADE21_PINS)
	python3 scripts/pin_compare.py views-1.4/fretwork.lef views-2.0/fretwork.lef $(GRADE21_VIEWS)/fretwork.lef \
	  > $(GRADE21_PINS)/compare.txt; status=$$?; cat $(GRADE21_PINS)/compare.txt; exit $$status

test-grade21-pins: scripts/pin_compare.py tests/cases/pin_moved.sed
	rm -rf $(GRADE21_PINS)/moved && mkdir -p $(GRADE21_PINS)/moved
	sed -f tests/cases/pin_moved.sed $(GRADE21_VIEWS)/fretwork.lef > $(GRADE21_PINS)/moved/fretwork.lef
	! cmp -s $(GRADE21_VIEWS)/fretwork.lef $(GRADE21_PINS)/moved/fretwork.lef
	python3 scripts/pin_compare.py views-1.4/fretwork.lef $(GRADE21_PINS)/moved/fretwork.lef \
	  > $(GRADE21_PINS)/moved/compare.txt; test $$? -eq 1
	grep "^FAIL  .*: pin fe_valid differs in layer or rectangle$$" $(GRADE21_PINS)/moved/compare.txt
