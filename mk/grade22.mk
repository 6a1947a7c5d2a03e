# RELEASE 2.2, THE 135 MHz GRADE WITH THE COMMIT HANDSHAKE REPAIRED
# Release 2.1's sources and settings with the patches of eco/2.2: the APB slave's handshake repairs, the bench's
# case for a second core reset during the reload, the crossings' hold timed in shift mode with both resets held
# there, the view check's reading of the new constraint lines, the spare-in-chain case on the new layout, and two
# flow comments. The copy's make runs the whole flow from synthesis, then places and ties the spares and draws the
# fill, as release 2.1 does.
GRADE22_DIR := $(BUILD)/grade22
GRADE22_SRC := $(GRADE22_DIR)/src
REPAIR_PATCHES := eco/2.2/rtl.patch eco/2.2/bench.patch eco/2.2/constraints.patch eco/2.2/flow.patch \
  eco/2.2/checks.patch
GRADE22_PATCHES := $(GRADE21_PATCHES) $(REPAIR_PATCHES)
GRADE22_SIGNOFF_CONFIG := signoff/fretwork_22.toml

.PHONY: grade22-copy grade22-function

grade22-copy: $(GRADE22_DIR)/design.json

$(GRADE22_SRC)/patched: $(GRADE22_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(GRADE22_SRC),$(GRADE22_PATCHES))
	touch $@

$(GRADE22_DIR)/design.json: $(GRADE22_SRC)/patched
	$(call copy_design,$(GRADE22_SRC),$@)

grade22-function: $(GRADE22_DIR)/design.json
	signoff run $(GRADE22_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/grade22_function

# GRADE BUILD
GRADE22_LAYOUT := $(GRADE22_DIR)/build
GRADE22_BUILD := $(GRADE22_DIR)/spares
# From the same random power-up state without a reset edge, the repaired slave first shows STATUS flags that no
# burst set.
GRADE22_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS) \
  LOW_START_ERROR="ERROR register 010 reads 00005000, expected 00000000"
GRADE22_LAYOUT_MAKE = $(MAKE) -C $(GRADE22_SRC) BUILD=../build $(GRADE22_SETTINGS)
GRADE22_MAKE = $(MAKE) -C $(GRADE22_SRC) BUILD=../spares SYNTH_DIR=../build/synth \
  SPARE_START=$(abspath $(GRADE22_LAYOUT)/flow) $(GRADE22_SETTINGS)
GRADE22_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE22_VIEWS := views-2.2

.PHONY: grade22-synth grade22-place grade22-layout grade22 grade22-views grade22-checks grade22-views-commit \
  signoff-grade22 grade22-picture grade22-drc-extra grade22-density grade22-synth-goals test-grade22-synth-goals

grade22-synth: $(GRADE22_DIR)/design.json
	$(GRADE22_LAYOUT_MAKE) synth

grade22-place: $(GRADE22_DIR)/design.json
	$(GRADE22_LAYOUT_MAKE) place

grade22-layout: $(GRADE22_DIR)/design.json
	$(GRADE22_LAYOUT_MAKE) final

grade22: grade22-layout
	$(GRADE22_MAKE) final

grade22-views: grade22
	$(GRADE22_MAKE) views views-check test-views-check spare-map

grade22-checks: grade22
	$(GRADE22_MAKE) $(GRADE_CHECKS)

grade22-views-commit: grade22
	$(GRADE22_MAKE) views-commit spare-map
	rm -rf $(GRADE22_VIEWS)/constraints $(GRADE22_VIEWS)/power
	mkdir -p $(GRADE22_VIEWS)
	cp -r $(GRADE22_SRC)/views/. $(GRADE22_VIEWS)/
	cp $(GRADE22_BUILD)/views/spare_map.tsv $(GRADE22_VIEWS)/

# The drop-in check compares the final layout with release 1.4's, so that is built too.
signoff-grade22: grade22-views grade22-checks grade22-synth-goals test-grade22-synth-goals grade22-pins test-grade22-pins \
  metal signoff/feed_points.toml
	signoff run $(GRADE22_SIGNOFF_CONFIG) $(GRADE22_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_22
	$(MAKE) grade22-correlate test-grade22-correlate

grade22-picture: grade22 flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-2.2.png FLOW_DIR=$(GRADE22_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(GRADE22_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(GRADE22_BUILD)/flow/picture_doc.log; exit 1; }

grade22-drc-extra: grade22
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-22"$$/name = "fretwork-22-extra"/' $(GRADE22_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_22_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_22_extra.toml
	grep -q '^name = "fretwork-22-extra"$$' $(BUILD)/fretwork_22_extra.toml
	signoff run $(BUILD)/fretwork_22_extra.toml --only drc --out $(BUILD)/signoff/grade22_drc_extra

grade22-density: grade22
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-22"$$/name = "fretwork-22-density"/' \
	  $(GRADE22_SIGNOFF_CONFIG) > $(BUILD)/fretwork_22_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_22_density.toml
	grep -q '^name = "fretwork-22-density"$$' $(BUILD)/fretwork_22_density.toml
	signoff run $(BUILD)/fretwork_22_density.toml --only drc --out $(BUILD)/signoff/grade22_density

# GOALS AT SYNTHESIS
# Release 2.0's goals, since the synthesis settings are the same and the repair adds a few gates.
grade22-synth-goals: grade22-synth scripts/synth_goals.py
	$(SYNTH_GOALS) --counts $(GRADE22_LAYOUT)/synth/cell_counts.txt

test-grade22-synth-goals: grade22-synth scripts/synth_goals.py
	mkdir -p $(GRADE22_DIR)/synth_goals
	awk '!done && $$3 == "cells" && NF == 3 { $$2 = sprintf("%.6f", $$2 + 10000); done = 1 } { print }' \
	  $(GRADE22_LAYOUT)/synth/cell_counts.txt > $(GRADE22_DIR)/synth_goals/cell_counts.txt
	! cmp -s $(GRADE22_LAYOUT)/synth/cell_counts.txt $(GRADE22_DIR)/synth_goals/cell_counts.txt
	$(SYNTH_GOALS) --counts $(GRADE22_DIR)/synth_goals/cell_counts.txt > $(GRADE22_DIR)/synth_goals/goals.txt; test $$? -eq 1
	grep "^synthesis area: .*: FAIL$$" $(GRADE22_DIR)/synth_goals/goals.txt

# CORRELATION WITH THE SIGN-OFF
# As for release 2.1: the flow's last timing, class by class, beside the sign-off's.
GRADE22_CORRELATION := $(GRADE22_DIR)/correlation
GRADE22_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_22/timing
GRADE22_FLOW_ENDS := $(GRADE22_BUILD)/flow/reports
GRADE22_PAIRS = --pair slow $(1)/ends_slow.tsv $(GRADE22_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
  --pair fast $(1)/ends_fast.tsv $(GRADE22_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
  --pair shift_slow $(1)/ends_shift_slow.tsv $(GRADE22_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
  --pair shift_fast $(1)/ends_shift_fast.tsv $(GRADE22_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
.PHONY: grade22-correlate test-grade22-correlate
grade22-correlate: scripts/correlate.py
	mkdir -p $(GRADE22_CORRELATION)
	$(CORRELATE) $(call GRADE22_PAIRS,$(GRADE22_FLOW_ENDS)) --output $(GRADE22_CORRELATION)/table.txt

# The slice paths read 50 ps better in the flow's tables must fail.
test-grade22-correlate: scripts/correlate.py tests/cases/correlate_late_slices.awk
	rm -rf $(GRADE22_CORRELATION)/late_slices && mkdir -p $(GRADE22_CORRELATION)/late_slices
	for scene in slow fast shift_slow shift_fast; do \
	  awk -f tests/cases/correlate_late_slices.awk $(GRADE22_FLOW_ENDS)/ends_$$scene.tsv \
	    > $(GRADE22_CORRELATION)/late_slices/ends_$$scene.tsv; done
	! cmp -s $(GRADE22_FLOW_ENDS)/ends_slow.tsv $(GRADE22_CORRELATION)/late_slices/ends_slow.tsv
	$(CORRELATE) $(call GRADE22_PAIRS,$(GRADE22_CORRELATION)/late_slices) \
	  > $(GRADE22_CORRELATION)/late_slices/table.txt 2>&1; test $$? -eq 1
	grep "FAIL: .* without a known cause: .*slow max slice rotation" $(GRADE22_CORRELATION)/late_slices/table.txt

# PINS AGAINST RELEASES 1.4 AND 2.1
# An abstract with fe_valid's pin moved by 1 um must fail.
GRADE22_PINS := $(GRADE22_DIR)/pins
.PHONY: grade22-pins test-grade22-pins
grade22-pins: scripts/pin_compare.py
	mkdir -p $(GRADE22_PINS)
	python3 scripts/pin_compare.py views-1.4/fretwork.lef views-2.1/fretwork.lef $(GRADE22_VIEWS)/fretwork.lef \
	  > $(GRADE22_PINS)/compare.txt; status=$$?; cat $(GRADE22_PINS)/compare.txt; exit $$status

test-grade22-pins: scripts/pin_compare.py tests/cases/pin_moved.sed
	rm -rf $(GRADE22_PINS)/moved && mkdir -p $(GRADE22_PINS)/moved
	sed -f tests/cases/pin_moved.sed $(GRADE22_VIEWS)/fretwork.lef > $(GRADE22_PINS)/moved/fretwork.lef
	! cmp -s $(GRADE22_VIEWS)/fretwork.lef $(GRADE22_PINS)/moved/fretwork.lef
	python3 scripts/pin_compare.py views-1.4/fretwork.lef $(GRADE22_PINS)/moved/fretwork.lef \
	  > $(GRADE22_PINS)/moved/compare.txt; test $$? -eq 1
	grep "^FAIL  .*: pin fe_valid differs in layer or rectangle$$" $(GRADE22_PINS)/moved/compare.txt
