# RELEASE 1.4
# A metal-only ECO on the routed database of release 1.3. Its sources are a second patched copy, with the patches
# of release 1.2 and then those of eco/1.4 applied. The copy's synthesis is the netlist of reference, and the
# copy's make wires spares of release 1.3 into that release's final database.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/1.4/rtl.patch eco/1.4/model.patch eco/1.4/bench.patch eco/1.4/constraints.patch
METAL_SIGNOFF_CONFIG := signoff/fretwork_metal.toml

.PHONY: metal-copy metal-function

metal-copy: $(METAL_DIR)/design.json

$(METAL_SRC)/patched: $(METAL_PATCHES) $(ECO_COPIED_FILES)
	$(call patched_copy,$(METAL_SRC),$(METAL_PATCHES))
	touch $@

$(METAL_DIR)/design.json: $(METAL_SRC)/patched
	$(call copy_design,$(METAL_SRC),$@)

metal-function: $(METAL_DIR)/design.json
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/metal_function

# METAL BUILD
# The copy's own make wires the spares into the final database of release 1.3, then builds the same views and own
# checks as release 1.3 on the fixed layout.
METAL_BUILD := $(METAL_DIR)/build
METAL_MAKE = $(MAKE) -C $(METAL_SRC) BUILD=../build METAL_START=$(abspath $(SPARE_BUILD)/flow) THREADS=$(THREADS)
METAL_CHECKS := $(ECO_CHECKS) spare-check test-spare-check test-metal-compare fill-density test-fill-density \
  fill-space test-fill-space fill-timing test-fill-timing gds-compare test-gds-compare
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
METAL_VIEWS := views-1.4

.PHONY: metal metal-views metal-checks metal-views-commit signoff-metal metal-picture metal-drc-extra metal-density

metal: spares $(METAL_DIR)/design.json
	$(METAL_MAKE) final

metal-views: metal
	$(METAL_MAKE) views views-check test-views-check spare-map

metal-checks: metal
	$(METAL_MAKE) $(METAL_CHECKS)

# The release's text views, as for release 1.3, with the spare map marking the used spares.
metal-views-commit: metal
	$(METAL_MAKE) views-commit spare-map
	rm -rf $(METAL_VIEWS)/constraints $(METAL_VIEWS)/power
	mkdir -p $(METAL_VIEWS)
	cp -r $(METAL_SRC)/views/. $(METAL_VIEWS)/
	cp $(METAL_BUILD)/views/spare_map.tsv $(METAL_VIEWS)/

signoff-metal: metal-views metal-checks signoff/feed_points.toml
	signoff run $(METAL_SIGNOFF_CONFIG) $(METAL_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fretwork_metal

# PICTURES OF RELEASE 1.4
# The fix's wires and the cells on them over the die, and the west end at the APB slave, where six of the ten
# spares sit.
METAL_PICTURE = PICTURE=final PICTURE_NETS=$(abspath $(METAL_BUILD)/flow/metal_nets.txt) \
  FLOW_DIR=$(METAL_BUILD)/flow QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

metal-picture: metal flow/picture.tcl
	PICTURE_WIDTH=900 PICTURE_FILE=doc/metal.png $(METAL_PICTURE) > $(METAL_BUILD)/flow/picture_metal.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/flow/picture_metal.log; exit 1; }
	PICTURE_WIDTH=700 PICTURE_AREA="120 1040 300 1350" PICTURE_FILE=doc/metal_west.png $(METAL_PICTURE) \
	  > $(METAL_BUILD)/flow/picture_metal_west.log 2>&1 || { tail -20 $(METAL_BUILD)/flow/picture_metal_west.log; exit 1; }

# The kit's extra DRC rules and the density rules on the filled GDS of release 1.4, each under a name of its own.
metal-drc-extra: metal
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "fretwork-metal"$$/name = "fretwork-metal-extra"/' $(METAL_SIGNOFF_CONFIG) \
	  > $(BUILD)/fretwork_metal_extra.toml
	grep -q "^extra_rules = true$$" $(BUILD)/fretwork_metal_extra.toml
	grep -q '^name = "fretwork-metal-extra"$$' $(BUILD)/fretwork_metal_extra.toml
	signoff run $(BUILD)/fretwork_metal_extra.toml --only drc --out $(BUILD)/signoff/metal_drc_extra

metal-density: metal
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-metal"$$/name = "fretwork-metal-density"/' \
	  $(METAL_SIGNOFF_CONFIG) > $(BUILD)/fretwork_metal_density.toml
	grep -q '^density = true$$' $(BUILD)/fretwork_metal_density.toml
	grep -q '^name = "fretwork-metal-density"$$' $(BUILD)/fretwork_metal_density.toml
	signoff run $(BUILD)/fretwork_metal_density.toml --only drc --out $(BUILD)/signoff/metal_density
