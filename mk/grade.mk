# RELEASE 2.0, THE 135 MHz SPEED GRADE
# Release 1.4's function laid out again from its RTL with the core clock at 7.407 ns, in the same die and with the
# same pins. Its sources are a third patched copy: the patches of release 1.2, those of release 1.4, then the
# grade's own in eco/2.0: its constraints, its run list, which adds +period_ns=7.407 to each locked run, and its
# flow settings, which keep the releases before it as they were built. The copy's make runs the whole flow from synthesis, then places and ties spare groups and draws the
# fill on that routed layout, as release 1.3 did on release 1.2's.
GRADE_DIR := $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(METAL_PATCHES) eco/2.0/constraints.patch eco/2.0/design.patch eco/2.0/flow.patch \
  eco/2.0/checks.patch
GRADE_SIGNOFF_CONFIG := signoff/fretwork_135.toml

.PHONY: grade-copy grade-function

grade-copy: $(GRADE_DIR)/design.json

$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))
	touch $@

$(GRADE_DIR)/design.json: $(GRADE_SRC)/patched
	$(call copy_design,$(GRADE_SRC),$@)

grade-function: $(GRADE_DIR)/design.json
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/grade_function

# GRADE BUILD
# The layout build runs in the copy's build folder, with every pin where release 1.4's abstract has it, and its
# synthesis aims at 95% of the period. The spare build takes its synthesis and starts from its fill stage, with the
# layout's chains.
GRADE_LAYOUT := $(GRADE_DIR)/build
GRADE_BUILD := $(GRADE_DIR)/spares
GRADE_PIN_ABSTRACT := views-1.4/fretwork.lef
GRADE_SYNTH_AIM := 0.95
GRADE_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS)
GRADE_LAYOUT_MAKE = $(MAKE) -C $(GRADE_SRC) BUILD=../build $(GRADE_SETTINGS)
GRADE_MAKE = $(MAKE) -C $(GRADE_SRC) BUILD=../spares SYNTH_DIR=../build/synth \
  SPARE_START=$(abspath $(GRADE_LAYOUT)/flow) $(GRADE_SETTINGS)
GRADE_CHECKS := $(SPARE_CHECKS) channel-count
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_VIEWS := views-2.0

.PHONY: grade-synth grade-place grade-layout grade grade-views grade-checks grade-views-commit signoff-grade \
  grade-picture grade-drc-extra grade-density

grade-synth: $(GRADE_DIR)/design.json
	$(GRADE_LAYOUT_MAKE) synth

grade-place: $(GRADE_DIR)/design.json
	$(GRADE_LAYOUT_MAKE) place

grade-layout: $(GRADE_DIR)/design.json
	$(GRADE_LAYOUT_MAKE) final

grade: grade-layout
	$(GRADE_MAKE) final

grade-views: grade
	$(GRADE_MAKE) views views-check test-views-check spare-map

grade-checks: grade
	$(GRADE_MAKE) $(GRADE_CHECKS)

# The release's text views, as for release 1.3, with the spare map.
grade-views-commit: grade
	$(GRADE_MAKE) views-commit spare-map
	rm -rf $(GRADE_VIEWS)/constraints $(GRADE_VIEWS)/power
	mkdir -p $(GRADE_VIEWS)
	cp -r $(GRADE_SRC)/views/. $(GRADE_VIEWS)/
	cp $(GRADE_BUILD)/views/spare_map.tsv $(GRADE_VIEWS)/

# The drop-in check of the sign-off compares the grade's final layout with release 1.4's, so that is built too.
signoff-grade: grade-views grade-checks grade-synth-goals test-grade-synth-goals metal signoff/feed_points.toml
	signoff run $(GRADE_SIGNOFF_CONFIG) $(GRADE_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_135

# RELEASE 1.4 AT THE GRADE'S CLOCK
# Release 1.4's routed layout, with its own extraction, timed under the grade's constraints: the paths that bind at
# 7.407 ns before any change.
RETIME_14 := $(GRADE_DIR)/retime-1.4
.PHONY: retime-1.4
retime-1.4: $(RETIME_14)/failing_paths.tsv
$(RETIME_14)/failing_paths.tsv: metal $(GRADE_SRC)/patched flow/retime.tcl
	mkdir -p $(@D)
	RETIME_FLOW=$(METAL_BUILD)/flow RETIME_SDC=$(GRADE_SRC)/constraints RETIME_OUT=$(@D) $(ROUTER) flow/retime.tcl \
	  > $(@D)/retime.log 2>&1 || { tail -30 $(@D)/retime.log; exit 1; }
	grep "^retime:" $(@D)/retime.log

# PICTURE OF RELEASE 2.0
grade-picture: grade flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-2.0.png FLOW_DIR=$(GRADE_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(GRADE_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/flow/picture_doc.log; exit 1; }

# The kit's extra DRC rules and the density rules on the filled GDS of release 2.0, each under a name of its own.
grade-drc-extra: grade
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-135"$$/name = "fretwork-135-extra"/' $(GRADE_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_135_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_135_extra.toml
	grep -q '^name = "fretwork-135-extra"$$' $(BUILD)/fretwork_135_extra.toml
	signoff run $(BUILD)/fretwork_135_extra.toml --only drc --out $(BUILD)/signoff/grade_drc_extra

grade-density: grade
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-135"$$/name = "fretwork-135-density"/' \
	  $(GRADE_SIGNOFF_CONFIG) > $(BUILD)/fretwork_135_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_135_density.toml
	grep -q '^name = "fretwork-135-density"$$' $(BUILD)/fretwork_135_density.toml
	signoff run $(BUILD)/fretwork_135_density.toml --only drc --out $(BUILD)/signoff/grade_density

# GOALS AT SYNTHESIS
# The grade's standard cells and their area at synthesis against its goals, since the sign-off has no figure for the
# area. A count whose total area is 10,000 um2 larger must fail.
GRADE_MAX_CELLS := 39200
GRADE_MAX_AREA := 623000
SYNTH_GOALS = python3 scripts/synth_goals.py --macro RM_IHPSG13_1P_512x64_c2_bm_bist --max-cells $(GRADE_MAX_CELLS) \
  --max-area $(GRADE_MAX_AREA)
.PHONY: grade-synth-goals test-grade-synth-goals
grade-synth-goals: grade-synth scripts/synth_goals.py
	$(SYNTH_GOALS) --counts $(GRADE_LAYOUT)/synth/cell_counts.txt

test-grade-synth-goals: grade-synth scripts/synth_goals.py
	mkdir -p $(GRADE_DIR)/synth_goals
	awk '!done && $$3 == "cells" && NF == 3 { $$2 = sprintf("%.6f", $$2 + 10000); done = 1 } { print }' \
	  $(GRADE_LAYOUT)/synth/cell_counts.txt > $(GRADE_DIR)/synth_goals/cell_counts.txt
	! cmp -s $(GRADE_LAYOUT)/synth/cell_counts.txt $(GRADE_DIR)/synth_goals/cell_counts.txt
	$(SYNTH_GOALS) --counts $(GRADE_DIR)/synth_goals/cell_counts.txt > $(GRADE_DIR)/synth_goals/goals.txt; test $$? -eq 1
	grep "^synthesis area: .*: FAIL$$" $(GRADE_DIR)/synth_goals/goals.txt

# PATH CLASSES OF RELEASE 2.0
# The grade's own routed layout under its constraints, with the worst slack of each class of release 1.4's misses.
RETIME_GRADE := $(GRADE_DIR)/retime-2.0
.PHONY: grade-retime
grade-retime: grade flow/retime.tcl
	mkdir -p $(RETIME_GRADE)
	RETIME_FLOW=$(GRADE_BUILD)/flow RETIME_CHECKPOINT=17_spares.odb RETIME_SDC=$(GRADE_SRC)/constraints \
	  RETIME_OUT=$(RETIME_GRADE) $(ROUTER) flow/retime.tcl > $(RETIME_GRADE)/retime.log 2>&1 \
	  || { tail -30 $(RETIME_GRADE)/retime.log; exit 1; }
	grep "^retime:" $(RETIME_GRADE)/retime.log
