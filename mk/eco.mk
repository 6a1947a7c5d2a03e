# ECO OF RELEASE 1.2
# The functional change is a set of patches in eco/, applied to a copy of the sources under the build folder. The
# copy builds its own synthesis and the ECO layout with this Makefile, starting from the routed database of release
# 1.1, which the main build makes. A patch that needs an offset or fuzz stops the copy.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := Makefile mk tools flow constraints scripts rtl tb tests eco design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

.PHONY: eco-copy

eco-copy: $(ECO_DIR)/design.json

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath .)/$$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	  cat $(ECO_DIR)/patch.log; \
	  ! grep -E "offset|fuzz|FAILED|reject" $(ECO_DIR)/patch.log || { echo "FAIL: $$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

# The sign-off's design file of the copy names its sources from the project's root.
$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
