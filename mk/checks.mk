CHECKS := $(BUILD)/checks

.PHONY: scan-flush reset-check test-scan-flush test-reset-check

# SCAN AND RESET CHECKS
# The flush runs on the routed netlist, the reset check on the RTL and on the routed netlist.
scan-flush: $(CHECKS)/scan/passed
reset-check: $(CHECKS)/reset/rtl.passed $(CHECKS)/reset/final.passed

# Each check must reject a bad input made at run time from a rule in tests/cases.
# The spare case needs the spares of release 1.3 and later.
test-scan-flush: $(CHECKS)/scan_cut/rejected $(CHECKS)/clock_mix/rejected $(CHECKS)/chain_swap/rejected \
  $(if $(SPARE_START)$(METAL_START),$(CHECKS)/spare_in_chain/rejected)
test-reset-check: $(CHECKS)/pready_reset/rejected
