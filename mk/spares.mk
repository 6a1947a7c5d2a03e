# RELEASE 1.3
# Spare cells and fill on the routed database of release 1.2. A second build of the patched copy takes the copy's
# synthesis and starts from the ECO's final database.
SPARE_BUILD := $(ECO_DIR)/spares
SPARE_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=../spares SYNTH_DIR=../build/synth SPARE_START=$(abspath $(ECO_BUILD)/flow) \
  THREADS=$(THREADS)

.PHONY: spares

spares: eco
	$(SPARE_MAKE) final
