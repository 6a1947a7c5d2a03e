# RELEASE 1.6, THE 115 MHz BLOCK WITH COMMIT.PENDING HELD THROUGH THE RELOAD
# Release 2.3's sources with the core clock back at 8.695 ns: eco/1.5 restores release 1.4's clock and bounds in
# the constraints and release 1.4's run list. It is release 2.3's layout with spares and fill of its own, in the same
# die and with the same pins and straps as release 1.4, so it drops in where release 1.4 sits.
BLOCK16_DIR := $(BUILD)/block16
BLOCK16_SRC := $(BLOCK16_DIR)/src
BLOCK16_PATCHES := $(GRADE23_PATCHES) eco/1.5/clock.patch
BLOCK16_SIGNOFF_CONFIG := signoff/fretwork_16.toml

.PHONY: block16-copy block16-function

block16-copy: $(BLOCK16_DIR)/design.json

$(BLOCK16_SRC)/patched: $(BLOCK16_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(BLOCK16_SRC),$(BLOCK16_PATCHES))
	touch $@

$(BLOCK16_DIR)/design.json: $(BLOCK16_SRC)/patched
	$(call copy_design,$(BLOCK16_SRC),$@)

block16-function: $(BLOCK16_DIR)/design.json
	signoff run $(BLOCK16_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/block16_function

# BLOCK BUILD
# The block shares release 2.3's synthesis and routed layout, which meet the faster clock, and places its own spares
# and draws its own fill on that layout with its own constraints. Its make must never remake release 2.3's netlist,
# which it finds through SYNTH_DIR, so that file is held.
BLOCK16_BUILD := $(BLOCK16_DIR)/spares
# The slave's first error from the random power-up state, as for release 2.3.
BLOCK16_SETTINGS = PIN_ABSTRACT=$(abspath $(GRADE_PIN_ABSTRACT)) SYNTH_AIM=$(GRADE_SYNTH_AIM) THREADS=$(THREADS) \
  LOW_START_ERROR="ERROR register 010 reads 00005000, expected 00000000"
BLOCK16_MAKE = $(MAKE) -C $(BLOCK16_SRC) BUILD=../spares SYNTH_DIR=$(abspath $(GRADE23_LAYOUT)/synth) \
  -o $(abspath $(GRADE23_LAYOUT)/synth/fretwork.v) SPARE_START=$(abspath $(GRADE23_LAYOUT)/flow) $(BLOCK16_SETTINGS)
BLOCK16_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
BLOCK16_VIEWS := views-1.6

.PHONY: block16 block16-views block16-checks block16-views-commit signoff-block16 block16-picture block16-drc-extra \
  block16-density

block16: grade23-layout $(BLOCK16_DIR)/design.json
	$(BLOCK16_MAKE) final

block16-views: block16
	$(BLOCK16_MAKE) views views-check test-views-check spare-map

block16-checks: block16
	$(BLOCK16_MAKE) $(GRADE_CHECKS)

block16-views-commit: block16
	$(BLOCK16_MAKE) views-commit spare-map
	rm -rf $(BLOCK16_VIEWS)/constraints $(BLOCK16_VIEWS)/power
	mkdir -p $(BLOCK16_VIEWS)
	cp -r $(BLOCK16_SRC)/views/. $(BLOCK16_VIEWS)/
	cp $(BLOCK16_BUILD)/views/spare_map.tsv $(BLOCK16_VIEWS)/

# The drop-in check compares the final layout with release 1.4's, so that is built too. The synthesis goals are
# release 2.3's, on the same netlist.
signoff-block16: block16-views block16-checks grade23-synth-goals block16-pins test-block16-pins metal \
  signoff/feed_points.toml
	signoff run $(BLOCK16_SIGNOFF_CONFIG) $(BLOCK16_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_16
	$(MAKE) block16-correlate test-block16-correlate

block16-picture: block16 flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout-1.6.png FLOW_DIR=$(BLOCK16_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BLOCK16_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(BLOCK16_BUILD)/flow/picture_doc.log; exit 1; }

block16-drc-extra: block16
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-16"$$/name = "fretwork-16-extra"/' $(BLOCK16_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_16_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_16_extra.toml
	grep -q '^name = "fretwork-16-extra"$$' $(BUILD)/fretwork_16_extra.toml
	signoff run $(BUILD)/fretwork_16_extra.toml --only drc --out $(BUILD)/signoff/block16_drc_extra

block16-density: block16
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-16"$$/name = "fretwork-16-density"/' \
	  $(BLOCK16_SIGNOFF_CONFIG) > $(BUILD)/fretwork_16_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_16_density.toml
	grep -q '^name = "fretwork-16-density"$$' $(BUILD)/fretwork_16_density.toml
	signoff run $(BUILD)/fretwork_16_density.toml --only drc --out $(BUILD)/signoff/block16_density

# CORRELATION WITH THE SIGN-OFF
# As for release 2.3: the flow's last timing, class by class, beside the sign-off's.
BLOCK16_CORRELATION := $(BLOCK16_DIR)/correlation
BLOCK16_SIGNOFF_TIMING := $(BUILD)/signoff/fretwork_16/timing
BLOCK16_FLOW_ENDS := $(BLOCK16_BUILD)/flow/reports
BLOCK16_PAIRS = --pair slow $(1)/ends_slow.tsv $(BLOCK16_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
  --pair fast $(1)/ends_fast.tsv $(BLOCK16_SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
  --pair shift_slow $(1)/ends_shift_slow.tsv $(BLOCK16_SIGNOFF_TIMING)/shift/slow_1p08V_125C/sta.tsv \
  --pair shift_fast $(1)/ends_shift_fast.tsv $(BLOCK16_SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv
.PHONY: block16-correlate test-block16-correlate
block16-correlate: scripts/correlate.py
	mkdir -p $(BLOCK16_CORRELATION)
	$(CORRELATE) $(call BLOCK16_PAIRS,$(BLOCK16_FLOW_ENDS)) --output $(BLOCK16_CORRELATION)/table.txt

# The slice paths read 50 ps better in the flow's tables must fail.
test-block16-correlate: scripts/correlate.py tests/cases/correlate_late_slices.awk
	rm -rf $(BLOCK16_CORRELATION)/late_slices && mkdir -p $(BLOCK16_CORRELATION)/late_slices
	for scene in slow fast shift_slow shift_fast; do \
	  awk -f tests/cases/correlate_late_slices.awk $(BLOCK16_FLOW_ENDS)/ends_$$scene.tsv \
	    > $(BLOCK16_CORRELATION)/late_slices/ends_$$scene.tsv; done
	! cmp -s $(BLOCK16_FLOW_ENDS)/ends_slow.tsv $(BLOCK16_CORRELATION)/late_slices/ends_slow.tsv
	$(CORRELATE) $(call BLOCK16_PAIRS,$(BLOCK16_CORRELATION)/late_slices) \
	  > $(BLOCK16_CORRELATION)/late_slices/table.txt 2>&1; test $$? -eq 1
	grep "FAIL: .* without a known cause: .*slow max slice rotation" $(BLOCK16_CORRELATION)/late_slices/table.txt

# PINS AGAINST RELEASES 1.4 AND 2.3
# An abstract with fe_valid's pin moved by 1 um must fail.
BLOCK16_PINS := $(BLOCK16_DIR)/pins
.PHONY: block16-pins test-block16-pins
block16-pins: scripts/pin_compare.py
	mkdir -p $(BLOCK16_PINS)
	python3 scripts/pin_compare.py views-1.4/fretwork.lef views-2.3/fretwork.lef $(BLOCK16_VIEWS)/fretwork.lef \
	  > $(BLOCK16_PINS)/compare.txt; status=$$?; cat $(BLOCK16_PINS)/compare.txt; exit $$status

test-block16-pins: scripts/pin_compare.py tests/cases/pin_moved.sed
	rm -rf $(BLOCK16_PINS)/moved && mkdir -p $(BLOCK16_PINS)/moved
	sed -f tests/cases/pin_moved.sed $(BLOCK16_VIEWS)/fretwork.lef > $(BLOCK16_PINS)/moved/fretwork.lef
	! cmp -s $(BLOCK16_VIEWS)/fretwork.lef $(BLOCK16_PINS)/moved/fretwork.lef
	python3 scripts/pin_compare.py views-1.4/fretwork.lef $(BLOCK16_PINS)/moved/fretwork.lef \
	  > $(BLOCK16_PINS)/moved/compare.txt; test $$? -eq 1
	grep "^FAIL  .*: pin fe_valid differs in layer or rectangle$$" $(BLOCK16_PINS)/moved/compare.txt
