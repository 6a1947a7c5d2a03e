# GDS COMPARISON
# A metal-only ECO may change only the masks on its list. The start's and the ECO's GDS are compared flat from the
# top cell by an XOR on every layer and datatype, and a difference on any layer off the list fails, as does a
# layer of GDS_REQUIRED_LAYERS that did not change.
PYTHON_EXE ?= python3
GDS_START ?= $(BUILD)/eco/spares/flow/final_fill.gds
GDS_ECO ?=
GDS_CHANGED_LAYERS ?= Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing \
  Metal4.drawing Via4.drawing Metal5.drawing Metal1.filler Metal2.filler Metal3.filler Metal4.filler Metal5.filler
GDS_REQUIRED_LAYERS ?=
GDS_COMPARE_DIR ?= $(BUILD)/gds_compare
GDS_COMPARE = $(PYTHON_EXE) scripts/gds_compare.py --threads $(THREADS)
GDS_NEEDS_ECO = test -n "$(GDS_ECO)" || { echo "FAIL GDS_ECO names no GDS"; exit 1; }

.PHONY: gds-compare test-gds-compare

gds-compare:
	$(GDS_NEEDS_ECO)
	mkdir -p $(GDS_COMPARE_DIR)
	start=$$(date +%s); $(GDS_COMPARE) $(GDS_START) $(GDS_ECO) --changed $(GDS_CHANGED_LAYERS) \
	  --require-change $(GDS_REQUIRED_LAYERS) --report $(GDS_COMPARE_DIR)/gds_compare.txt \
	  > $(GDS_COMPARE_DIR)/gds_compare.log 2>&1; status=$$?; \
	cat $(GDS_COMPARE_DIR)/gds_compare.log; \
	echo "gds_compare $$(( $$(date +%s) - start )) s" >> $(GDS_COMPARE_DIR)/run_times.txt; \
	exit $$status

# BAD INPUTS
# Copies of the ECO's GDS with one shape moved by 0.2 um, on a base layer and on a metal layer that the ECO must
# keep. Each must fail with its own line and with no other.
GDS_TEST_DIR := $(GDS_COMPARE_DIR)/test
GDS_TEST_BASE_LAYER ?= Activ.drawing
GDS_TEST_KEPT_LAYER ?= TopMetal1.drawing

# $(1) case, $(2) layer, $(3) the line that must reject it
define gds_bad_input
	$(PYTHON_EXE) scripts/gds_shift.py $(GDS_ECO) $(GDS_TEST_DIR)/$(1).gds --layer $(2) --dx 0.2 \
	  > $(GDS_TEST_DIR)/$(1)_shift.log 2>&1 || { cat $(GDS_TEST_DIR)/$(1)_shift.log; exit 1; }
	cat $(GDS_TEST_DIR)/$(1)_shift.log
	$(GDS_COMPARE) $(GDS_START) $(GDS_TEST_DIR)/$(1).gds --changed $(GDS_CHANGED_LAYERS) \
	  > $(GDS_TEST_DIR)/$(1).log 2>&1; test $$? -eq 1 || { echo "FAIL the moved $(2) shape passed"; exit 1; }
	grep "^$(3) " $(GDS_TEST_DIR)/$(1).log
	test $$(grep -c "^FAIL" $(GDS_TEST_DIR)/$(1).log) -eq 1 || { grep "^FAIL" $(GDS_TEST_DIR)/$(1).log; exit 1; }
	rm $(GDS_TEST_DIR)/$(1).gds
endef

test-gds-compare:
	$(GDS_NEEDS_ECO)
	case " $(GDS_CHANGED_LAYERS) " in *" $(GDS_TEST_KEPT_LAYER) "* | *" $(basename $(GDS_TEST_KEPT_LAYER)) "*) \
	  echo "FAIL $(GDS_TEST_KEPT_LAYER) is on the changed list"; exit 1;; esac
	rm -rf $(GDS_TEST_DIR) && mkdir -p $(GDS_TEST_DIR)
	$(call gds_bad_input,base,$(GDS_TEST_BASE_LAYER),FAIL base layer $(GDS_TEST_BASE_LAYER) [0-9/]* differs)
	$(call gds_bad_input,metal,$(GDS_TEST_KEPT_LAYER),FAIL metal layer $(GDS_TEST_KEPT_LAYER) [0-9/]* differs)
