# RELEASE 1.3
# Spare cells and fill on the routed database of release 1.2. A second build of the patched copy takes the copy's
# synthesis and starts from the ECO's final database, then builds the same views and own checks as release 1.2.
SPARE_BUILD := $(ECO_DIR)/spares
SPARE_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=../spares SYNTH_DIR=../build/synth SPARE_START=$(abspath $(ECO_BUILD)/flow) \
  THREADS=$(THREADS)
SPARE_CHECKS := $(ECO_CHECKS) spare-check test-spare-check test-spare-compare fill-space test-fill-space \
  fill-density test-fill-density fill-timing test-fill-timing test-fill-region
SPARE_SIGNOFF_CONFIG := signoff/fretwork_spares.toml
SPARE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SPARE_VIEWS := views-1.3

.PHONY: spares spare-views spare-checks spare-views-commit signoff-spares spare-picture spare-drc-extra

spares: eco
	$(SPARE_MAKE) final

spare-views: spares
	$(SPARE_MAKE) views views-check test-views-check spare-map

spare-checks: spares
	$(SPARE_MAKE) $(SPARE_CHECKS)

# The release's text views, as for release 1.2, and the spare map.
spare-views-commit: spares
	$(SPARE_MAKE) views-commit spare-map
	rm -rf $(SPARE_VIEWS)/constraints $(SPARE_VIEWS)/power
	mkdir -p $(SPARE_VIEWS)
	cp -r $(ECO_SRC)/views/. $(SPARE_VIEWS)/
	cp $(SPARE_BUILD)/views/spare_map.tsv $(SPARE_VIEWS)/

signoff-spares: spare-views spare-checks signoff/feed_points.toml
	signoff run $(SPARE_SIGNOFF_CONFIG) $(SPARE_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_spares

# README PICTURES OF RELEASE 1.3
# The routed layout, and the spare groups alone beside the SRAMs.
spare-picture: spares flow/picture.tcl
	PICTURE=final PICTURE_WIDTH=640 PICTURE_FILE=doc/layout.png FLOW_DIR=$(SPARE_BUILD)/flow QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(SPARE_BUILD)/flow/picture_doc.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/flow/picture_doc.log; exit 1; }
	PICTURE=final PICTURE_CELLS='spare_*' PICTURE_WIDTH=900 PICTURE_FILE=doc/spares.png FLOW_DIR=$(SPARE_BUILD)/flow \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(SPARE_BUILD)/flow/picture_spares.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/flow/picture_spares.log; exit 1; }

# The kit's extra DRC rules on the filled GDS of release 1.3, as for release 1.1, under a name of their own.
spare-drc-extra: spares
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-spares"$$/name = "fretwork-spares-extra"/' $(SPARE_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_spares_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_spares_extra.toml
	grep -q '^name = "fretwork-spares-extra"$$' $(BUILD)/fretwork_spares_extra.toml
	signoff run $(BUILD)/fretwork_spares_extra.toml --only drc --out $(BUILD)/signoff/spare_drc_extra
