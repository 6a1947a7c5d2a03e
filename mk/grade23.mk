# RELEASE 2.3, THE 135 MHz GRADE WITH COMMIT.PENDING HELD THROUGH THE RELOAD
# Release 2.2's sources and settings with the patches of eco/2.3: the APB slave shows the automatic reload as
# pending from the first core reset until it completes, the bench reads COMMIT at every phase through a second core
# reset, and the spare-in-chain case names a chain link of the new layout. The copy's make runs the whole flow from
# synthesis, then places and ties the spares and draws the fill, as release 2.2 does.
GRADE23_DIR := $(BUILD)/grade23
GRADE23_SRC := $(GRADE23_DIR)/src
PENDING_PATCHES := eco/2.3/rtl.patch eco/2.3/bench.patch eco/2.3/checks.patch
GRADE23_PATCHES := $(GRADE22_PATCHES) $(PENDING_PATCHES)
GRADE23_SIGNOFF_CONFIG := signoff/fretwork_23.toml

.PHONY: grade23-copy grade23-function

grade23-copy: $(GRADE23_DIR)/design.json

$(GRADE23_SRC)/patched: $(GRADE23_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(GRADE23_SRC),$(GRADE23_PATCHES))
	touch $@

$(GRADE23_DIR)/design.json: $(GRADE23_SRC)/patched
	$(call copy_design,$(GRADE23_SRC),$@)

grade23-function: $(GRADE23_DIR)/design.json
	signoff run $(GRADE23_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/grade23_function

# GRADE BUILD
GRADE23_LAYOUT := $(GRADE23_DIR)/build
GRADE23_BUILD := $(GRADE23_DIR)/spares
# From the same random power-up state without a reset edge, the slave first shows STATUS flags that no burst set.
GRADE23_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS) \
  LOW_START_ERROR="ERROR register 010 reads 00005000, expected 00000000"
GRADE23_LAYOUT_MAKE = $(MAKE) -C $(GRADE23_SRC) BUILD=../build $(GRADE23_SETTINGS)
GRADE23_MAKE = $(MAKE) -C $(GRADE23_SRC) BUILD=../spares SYNTH_DIR=../build/synth \
  SPARE_START=$(abspath $(GRADE23_LAYOUT)/flow) $(GRADE23_SETTINGS)
GRADE23_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE23_VIEWS := views-2.3

.PHONY: grade23-synth grade23-place grade23-layout grade23 grade23-views grade23-checks grade23-views-commit \
  signoff-grade23 grade23-picture grade23-drc-extra grade23-density grade23-synth-goals test-grade23-synth-goals

grade23-synth: $(GRADE23_DIR)/design.json
	$(GRADE23_LAYOUT_MAKE) synth

grade23-place: $(GRADE23_DIR)/design.json
	$(GRADE23_LAYOUT_MAKE) place

grade23-layout: $(GRADE23_DIR)/design.json
	$(GRADE23_LAYOUT_MAKE) final

grade23: grade23-layout
	$(GRADE23_MAKE) final

grade23-views: grade23
	$(GRADE23_MAKE) views views-check test-views-check spare-map

grade23-checks: grade23
	$(GRADE23_MAKE) $(GRADE_CHECKS)

grade23-views-commit: grade23
	$(GRADE23_MAKE) views-commit spare-map
	rm -rf $(GRADE23_VIEWS)/constraints $(GRADE23_VIEWS)/power
	mkdir -p $(GRADE23_VIEWS)
	cp -r $(GRADE23_SRC)/views/. $(GRADE23_VIEWS)/
	cp $(GRADE23_BUILD)/views/spare_map.tsv $(GRADE23_VIEWS)/

# The drop-in check compares the final layout with release 1.4's, so that is built too.
signoff-grade23: grade23-views grade23-checks grade23-synth-goals test-grade23-synth-goals grade23-pins test-grade23-pins \
  metal signoff/feed_points.toml
	signoff run $(GRADE23_SIGNOFF_CONFIG) $(GRADE23_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_23
	$(MAKE) grade23-correlate test-grade23-correlate

grade23-picture: grade23 flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-2.3.png FLOW_DIR=$(GRADE23_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(GRADE23_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(GRADE23_BUILD)/flow/picture_doc.log; exit 1; }

grade23-drc-extra: grade23
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-23"$$/name = "fretwork-23-extra"/' $(GRADE23_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_23_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_23_extra.toml
	grep -q '^name = "fretwork-23-extra"$$' $(BUILD)/fretwork_23_extra.toml
	signoff run $(BUILD)/fretwork_23_extra.toml --only drc --out $(BUILD)/signoff/grade23_drc_extra

grade23-density: grade23
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-23"$$/name = "fretwork-23-density"/' \
	  $(GRADE23_SIGNOFF_CONFIG) > $(BUILD)/fretwork_23_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_23_density.toml
	grep -q '^name = "fretwork-23-density"$$' $(BUILD)/fretwork_23_density.toml
	signoff run $(BUILD)/fretwork_23_density.toml --only drc --out $(BUILD)/signoff/grade23_density

# GOALS AT SYNTHESIS
# Release 2.0's goals, since the synthesis settings are the same and the repairs add a few gates.
grade23-synth-goals: grade23-synth scripts/synth_goals.py
	$(SYNTH_GOALS) --counts $(GRADE23_LAYOUT)/synth/cell_counts.txt

test-grade23-synth-goals: grade23-synth scripts/synth_goals.py
	mkdir -p $(GRADE23_DIR)/synth_goals
	awk '!done && $$3 == "cells" && NF == 3 { $$2 = sprintf("%.6f", $$2 + 10000); done = 1 } { print }' \
	  $(GRADE23_LAYOUT)/synth/cell_counts.txt > $(GRADE23_DIR)/synth_goals/cell_counts.txt
	! cmp -s $(GRADE23_LAYOUT)/synth/cell_counts.txt $(GRADE23_DIR)/synth_goals/cell_counts.txt
	$(SYNTH_GOALS) --counts $(GRADE23_DIR)/synth_goals/cell_counts.txt > $(GRADE23_DIR)/synth_goals/goals.txt; test $$? -eq 1
	grep "^synthesis area: .*: FAIL$$" $(GRADE23_DIR)/synth_goals/goals.txt

# CORRELATION WITH THE SIGN-OFF
# As for release 2.2: the flow's last timing, class by class, beside the sign-off's.
GRADE23_CORRELATION := $(GRADE23_DIR)/correlation
GRADE23_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_23/timing
GRADE23_FLOW_ENDS := $(GRADE23_BUILD)/flow/reports
GRADE23_PAIRS = --pair slow $(1)/ends_slow.tsv $(GRADE23_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
  --pair fast $(1)/ends_fast.tsv $(GRADE23_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
  --pair shift_slow $(1)/ends_shift_slow.tsv $(GRADE23_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
  --pair shift_fast $(1)/ends_shift_fast.tsv $(GRADE23_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
.PHONY: grade23-correlate test-grade23-correlate
grade23-correlate: scripts/correlate.py
	mkdir -p $(GRADE23_CORRELATION)
	$(CORRELATE) $(call GRADE23_PAIRS,$(GRADE23_FLOW_ENDS)) --output $(GRADE23_CORRELATION)/table.txt

# The slice paths read 50 ps better in the flow's tables must fail.
test-grade23-correlate: scripts/correlate.py tests/cases/correlate_late_slices.awk
	rm -rf $(GRADE23_CORRELATION)/late_slices && mkdir -p $(GRADE23_CORRELATION)/late_slices
	for scene in slow fast shift_slow shift_fast; do \
	  awk -f tests/cases/correlate_late_slices.awk $(GRADE23_FLOW_ENDS)/ends_$$scene.tsv \
	    > $(GRADE23_CORRELATION)/late_slices/ends_$$scene.tsv; done
	! cmp -s $(GRADE23_FLOW_ENDS)/ends_slow.tsv $(GRADE23_CORRELATION)/late_slices/ends_slow.tsv
	$(CORRELATE) $(call GRADE23_PAIRS,$(GRADE23_CORRELATION)/late_slices) \
	  > $(GRADE23_CORRELATION)/late_slices/table.txt 2>&1; test $$? -eq 1
	grep "FAIL: .* without a known cause: .*slow max slice rotation" $(GRADE23_CORRELATION)/late_slices/table.txt

# PINS AGAINST RELEASES 1.4 AND 2.2
# An abstract with fe_valid's pin moved by 1 um must fail.
GRADE23_PINS := $(GRADE23_DIR)/pins
.PHONY: grade23-pins test-grade23-pins
grade23-pins: scripts/pin_compare.py
	mkdir -p $(GRADE23_PINS)
	python3 scripts/pin_compare.py views-1.4/fretwork.lef views-2.2/fretwork.lef $(GRADE23_VIEWS)/fretwork.lef \
	  > $(GRADE23_PINS)/compare.txt; status=$$?; cat $(GRADE23_PINS)/compare.txt; exit $$status

test-grade23-pins: scripts/pin_compare.py tests/cases/pin_moved.sed
	rm -rf $(GRADE23_PINS)/moved && mkdir -p $(GRADE23_PINS)/moved
	sed -f tests/cases/pin_moved.sed $(GRADE23_VIEWS)/fretwork.lef > $(GRADE23_PINS)/moved/fretwork.lef
	! cmp -s $(GRADE23_VIEWS)/fretwork.lef $(GRADE23_PINS)/moved/fretwork.lef
	python3 scripts/pin_compare.py views-1.4/fretwork.lef $(GRADE23_PINS)/moved/fretwork.lef \
	  > $(GRADE23_PINS)/moved/compare.txt; test $$? -eq 1
	grep "^FAIL  .*: pin fe_valid differs in layer or rectangle$$" $(GRADE23_PINS)/moved/compare.txt
