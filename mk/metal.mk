# RELEASE 1.4
# A metal-only ECO on the routed database of release 1.3. Its sources are a second patched copy, with the patches
# of release 1.2 and then those of eco/1.4 applied. The copy's synthesis is the netlist of reference, and the
# copy's make wires spares of release 1.3 into that release's final database.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/1.4/rtl.patch eco/1.4/model.patch eco/1.4/bench.patch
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
