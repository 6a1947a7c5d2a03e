# ECO OF RELEASE 1.2
# The functional change is a set of patches in eco/, applied to a copy of the sources under the build folder. The
# copy builds its own synthesis and the ECO layout with this Makefile, starting from the routed database of release
# 1.1, which the main build makes. A patch that needs an offset or fuzz stops the copy. Of the sign-off folder only
# the limits are copied, since the feed points are made from the layout.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := Makefile mk tools flow constraints scripts rtl tb tests eco signoff/fretwork.limits.toml design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

.PHONY: eco-copy

eco-copy: $(ECO_DIR)/design.json

# A copy of the sources with a list of patches applied in turn, and its sign-off design file, which names the
# sources from the project's root.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r --parents $(ECO_COPIED) $(1)/
	for patch in $(2); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(1) -i $(abspath .)/$$patch > $(1)/../patch.log 2>&1 \
	    || { cat $(1)/../patch.log; exit 1; }; \
	  cat $(1)/../patch.log; \
	  ! grep -E "offset|fuzz|FAILED|reject" $(1)/../patch.log || { echo "FAIL: $$patch does not apply cleanly"; exit 1; }; \
	done
endef

define copy_design
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(2)
endef

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	$(call copy_design,$(ECO_SRC),$@)

# ECO BUILD
# The copy's own make runs the ECO stage on the final database of this build, then the same views and own checks
# as release 1.1 on the ECO'd layout. The floorplan checker's bad inputs need the copy's own placement, which the ECO
# never makes, so they stay with release 1.1.
ECO_BUILD := $(ECO_DIR)/build
ECO_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=../build ECO_START=$(abspath $(FLOW_DIR)) THREADS=$(THREADS)
ECO_CHECKS := bench-random scan-flush reset-check power-targets check-floorplan test-bench-random test-scan-flush \
  test-reset-check test-power-targets test-crossings
ECO_SIGNOFF_CONFIG := signoff/fretwork_eco.toml
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_VIEWS := views-1.2

.PHONY: eco eco-views eco-checks eco-views-commit eco-function signoff-eco eco-picture

eco: $(ECO_DIR)/design.json $(FLOW_DIR)/15_fill.odb $(FLOW_DIR)/final.def
	$(ECO_MAKE) final

eco-views: eco
	$(ECO_MAKE) views views-check test-views-check

eco-checks: eco
	$(ECO_MAKE) $(ECO_CHECKS)

# The release's text views of the ECO'd layout, as for release 1.1.
eco-views-commit: eco
	$(ECO_MAKE) views-commit
	rm -rf $(ECO_VIEWS)/constraints $(ECO_VIEWS)/power
	mkdir -p $(ECO_VIEWS)
	cp -r $(ECO_SRC)/views/. $(ECO_VIEWS)/

eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

signoff-eco: eco-views eco-checks signoff/feed_points.toml
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_eco

# README PICTURE OF RELEASE 1.2
eco-picture: eco flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout.png FLOW_DIR=$(ECO_BUILD)/flow QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/flow/picture_doc.log; exit 1; }

# EXTRA DRC RULES OF RELEASE 1.2
# As for release 1.1, on the ECO'd GDS.
.PHONY: eco-drc-extra
eco-drc-extra: eco
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(ECO_SIGNOFF_CONFIG) > $(BUILD)/fretwork_eco_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_eco_extra.toml
	signoff run $(BUILD)/fretwork_eco_extra.toml --only drc --out $(BUILD)/signoff/eco_drc_extra
