# RELEASE 1.5, THE 115 MHz BLOCK WITH THE COMMIT HANDSHAKE REPAIRED
# Release 2.2's sources with the core clock back at 8.695 ns: eco/1.5 restores release 1.4's clock and bounds in
# the constraints and release 1.4's run list. It is release 2.2's layout with spares and fill of its own, in the same
# die and with the same pins and straps as release 1.4, so it drops in where release 1.4 sits.
BLOCK15_DIR := $(BUILD)/block15
BLOCK15_SRC := $(BLOCK15_DIR)/src
BLOCK15_PATCHES := $(GRADE22_PATCHES) eco/1.5/clock.patch
BLOCK15_SIGNOFF_CONFIG := signoff/fretwork_15.toml

.PHONY: block15-copy block15-function

block15-copy: $(BLOCK15_DIR)/design.json

$(BLOCK15_SRC)/patched: $(BLOCK15_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(BLOCK15_SRC),$(BLOCK15_PATCHES))
	touch $@

$(BLOCK15_DIR)/design.json: $(BLOCK15_SRC)/patched
	$(call copy_design,$(BLOCK15_SRC),$@)

block15-function: $(BLOCK15_DIR)/design.json
	signoff run $(BLOCK15_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/block15_function

# BLOCK BUILD
# The block shares release 2.2's synthesis and routed layout, which meet the faster clock, and places its own spares
# and draws its own fill on that layout with its own constraints. Its make must never remake release 2.2's netlist,
# which it finds through SYNTH_DIR, so that file is held.
BLOCK15_BUILD := $(BLOCK15_DIR)/spares
# The repaired slave's first error from the random power-up state, as for release 2.2.
BLOCK15_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS) \
  LOW_START_ERROR="ERROR register 010 reads 00005000, expected 00000000"
BLOCK15_MAKE = $(MAKE) -C $(BLOCK15_SRC) BUILD=../spares SYNTH_DIR=$(abspath $(GRADE22_LAYOUT)/synth) \
  -o $(abspath $(GRADE22_LAYOUT)/synth/fretwork.v) SPARE_START=$(abspath $(GRADE22_LAYOUT)/flow) $(BLOCK15_SETTINGS)
BLOCK15_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
BLOCK15_VIEWS := views-1.5

.PHONY: block15 block15-views block15-checks block15-views-commit signoff-block15 block15-picture block15-drc-extra \
  block15-density

block15: grade22-layout $(BLOCK15_DIR)/design.json
	$(BLOCK15_MAKE) final

block15-views: block15
	$(BLOCK15_MAKE) views views-check test-views-check spare-map

block15-checks: block15
	$(BLOCK15_MAKE) $(GRADE_CHECKS)

block15-views-commit: block15
	$(BLOCK15_MAKE) views-commit spare-map
	rm -rf $(BLOCK15_VIEWS)/constraints $(BLOCK15_VIEWS)/power
	mkdir -p $(BLOCK15_VIEWS)
	cp -r $(BLOCK15_SRC)/views/. $(BLOCK15_VIEWS)/
	cp $(BLOCK15_BUILD)/views/spare_map.tsv $(BLOCK15_VIEWS)/

# The drop-in check compares the final layout with release 1.4's, so that is built too. The synthesis goals are
# release 2.2's, on the same netlist.
signoff-block15: block15-views block15-checks grade22-synth-goals block15-pins test-block15-pins metal \
  signoff/feed_points.toml
	signoff run $(BLOCK15_SIGNOFF_CONFIG) $(BLOCK15_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_15
	$(MAKE) block15-correlate test-block15-correlate

block15-picture: block15 flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-1.5.png FLOW_DIR=$(BLOCK15_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BLOCK15_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(BLOCK15_BUILD)/flow/picture_doc.log; exit 1; }

block15-drc-extra: block15
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-15"$$/name = "fretwork-15-extra"/' $(BLOCK15_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_15_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_15_extra.toml
	grep -q '^name = "fretwork-15-extra"$$' $(BUILD)/fretwork_15_extra.toml
	signoff run $(BUILD)/fretwork_15_extra.toml --only drc --out $(BUILD)/signoff/block15_drc_extra

block15-density: block15
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-15"$$/name = "fretwork-15-density"/' \
	  $(BLOCK15_SIGNOFF_CONFIG) > $(BUILD)/fretwork_15_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_15_density.toml
	grep -q '^name = "fretwork-15-density"$$' $(BUILD)/fretwork_15_density.toml
	signoff run $(BUILD)/fretwork_15_density.toml --only drc --out $(BUILD)/signoff/block15_density

# CORRELATION WITH THE SIGN-OFF
# As for release 2.2: the flow's last timing, class by class, beside the sign-off's.
BLOCK15_CORRELATION := $(BLOCK15_DIR)/correlation
BLOCK15_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_15/timing
BLOCK15_FLOW_ENDS := $(BLOCK15_BUILD)/flow/reports
BLOCK15_PAIRS = --pair slow $(1)/ends_slow.tsv $(BLOCK15_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
  --pair fast $(1)/ends_fast.tsv $(BLOCK15_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
  --pair shift_slow $(1)/ends_shift_slow.tsv $(BLOCK15_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
  --pair shift_fast $(1)/ends_shift_fast.tsv $(BLOCK15_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
.PHONY: block15-correlate test-block15-correlate
block15-correlate: scripts/correlate.py
	mkdir -p $(BLOCK15_CORRELATION)
	$(CORRELATE) $(call BLOCK15_PAIRS,$(BLOCK15_FLOW_ENDS)) --output $(BLOCK15_CORRELATION)/table.txt

# The slice paths read 50 ps better in the flow's tables must fail.
test-block15-correlate: scripts/correlate.py tests/cases/correlate_late_slices.awk
	rm -rf $(BLOCK15_CORRELATION)/late_slices && mkdir -p $(BLOCK15_CORRELATION)/late_slices
	for scene in slow fast shift_slow shift_fast; do \
	  awk -f tests/cases/correlate_late_slices.awk $(BLOCK15_FLOW_ENDS)/ends_$$scene.tsv \
	    > $(BLOCK15_CORRELATION)/late_slices/ends_$$scene.tsv; done
	! cmp -s $(BLOCK15_FLOW_ENDS)/ends_slow.tsv $(BLOCK15_CORRELATION)/late_slices/ends_slow.tsv
	$(CORRELATE) $(call BLOCK15_PAIRS,$(BLOCK15_CORRELATION)/late_slices) \
	  > $(BLOCK15_CORRELATION)/late_slices/table.txt 2>&1; test $$? -eq 1
	grep "FAIL: .* without a known cause: .*slow max slice rotation" $(BLOCK15_CORRELATION)/late_slices/table.txt

# PINS AGAINST RELEASES 1.4 AND 2.2
# An abstract with fe_valid's pin moved by 1 um must fail.
BLOCK15_PINS := $(BLOCK15_DIR)/pins
.PHONY: block15-pins test-block15-pins
block15-pins: scripts/pin_compare.py
	mkdir -p $(BLOCK15_PINS)
	python3 scripts/pin_compare.py views-1.4/fretwork.lef views-2.2/fretwork.lef $(BLOCK15_VIEWS)/fretwork.lef \
	  > $(BLOCK15_PINS)/compare.txt; status=$$?; cat $(BLOCK15_PINS)/compare.txt; exit $$status

test-block15-pins: scripts/pin_compare.py tests/cases/pin_moved.sed
	rm -rf $(BLOCK15_PINS)/moved && mkdir -p $(BLOCK15_PINS)/moved
	sed -f tests/cases/pin_moved.sed $(BLOCK15_VIEWS)/fretwork.lef > $(BLOCK15_PINS)/moved/fretwork.lef
	! cmp -s $(BLOCK15_VIEWS)/fretwork.lef $(BLOCK15_PINS)/moved/fretwork.lef
	python3 scripts/pin_compare.py views-1.4/fretwork.lef $(BLOCK15_PINS)/moved/fretwork.lef \
	  > $(BLOCK15_PINS)/moved/compare.txt; test $$? -eq 1
	grep "^FAIL  .*: pin fe_valid differs in layer or rectangle$$" $(BLOCK15_PINS)/moved/compare.txt

# HOLD OF THE CROSSINGS IN SHIFT MODE
# The worst shift-mode hold of each class of crossing path, on the flow's parasitics: on the layouts of releases 1.4
# and 2.1 under the repaired constraints of releases 1.5 and 2.2, and on the layouts of releases 1.5 and 2.2. Release
# 2.1's own constraints leave these paths untimed for hold in shift mode, so they must stop the script.
CROSSING_HOLD := $(GRADE22_DIR)/crossing-hold
CROSSING_HOLD_RUN = mkdir -p $(@D) && HOLD_FLOW=$(1) HOLD_CHECKPOINT=$(2) HOLD_SDC=$(3) HOLD_OUT=$(abspath $@) \
  $(ROUTER) flow/crossing_hold.tcl > $(@:.tsv=.log) 2>&1
.PHONY: crossing-hold test-crossing-hold
crossing-hold: $(addprefix $(CROSSING_HOLD)/release-,1.4.tsv 2.1.tsv 1.5.tsv 2.2.tsv)
	grep -h "^crossing hold:" $(^:.tsv=.log)

$(CROSSING_HOLD)/release-1.4.tsv: metal $(BLOCK15_DIR)/design.json flow/crossing_hold.tcl
	$(call CROSSING_HOLD_RUN,$(METAL_BUILD)/flow,18_metal.odb,$(BLOCK15_SRC)/constraints) \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

$(CROSSING_HOLD)/release-2.1.tsv: grade21 $(GRADE22_DIR)/design.json flow/crossing_hold.tcl
	$(call CROSSING_HOLD_RUN,$(GRADE21_BUILD)/flow,17_spares.odb,$(GRADE22_SRC)/constraints) \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

$(CROSSING_HOLD)/release-1.5.tsv: block15 flow/crossing_hold.tcl
	$(call CROSSING_HOLD_RUN,$(BLOCK15_BUILD)/flow,17_spares.odb,$(BLOCK15_SRC)/constraints) \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

$(CROSSING_HOLD)/release-2.2.tsv: grade22 flow/crossing_hold.tcl
	$(call CROSSING_HOLD_RUN,$(GRADE22_BUILD)/flow,17_spares.odb,$(GRADE22_SRC)/constraints) \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

test-crossing-hold: $(CROSSING_HOLD)/untimed/release-2.1.tsv
$(CROSSING_HOLD)/untimed/release-2.1.tsv: grade21 flow/crossing_hold.tcl
	$(call CROSSING_HOLD_RUN,$(GRADE21_BUILD)/flow,17_spares.odb,$(GRADE21_SRC)/constraints); test $$? -eq 1
	grep "crossing_hold: no timed path for shadow set into the active set in shift_fast" $(@:.tsv=.log)
	touch $@
