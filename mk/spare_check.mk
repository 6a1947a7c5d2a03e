# SPARE CHECK
# Groups, ties, open outputs, spare flops and clock gates off the tree and the chains, and the distance from every
# flop to its nearest group, read from the final layout. The dont_touch count is the spare stage's, taken on the
# final database, since the DEF does not carry the attribute.
# A metal fix that wires spares gives its own stage report and, in SPARE_WIRING, its wiring table, whose spares
# are then held to the table and the rest as before.
SPARE_CHECK_DIR := $(CHECKS)/spares
SPARE_STAGE_REPORT ?= $(FLOW_DIR)/reports/17_spares.txt
SPARE_WIRING ?=
SPARE_CHECK_OPTIONS ?=
SPARE_CHECK := python3 scripts/check_spares.py
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Arguments: the layout, the stage report and further options. The report goes beside the target.
SPARE_RUN = $(SPARE_CHECK) check --lef $(SPARE_LEF) --def $(1) --stage-report $(2) $(SPARE_CHECK_OPTIONS) $(3) \
  > $(@D)/report.txt
SPARE_CASES := floating_input output_on_net missing_cell tie_overload flop_on_clock
SPARE_USED_CASES := $(if $(SPARE_WIRING),used_pin_tied used_pin_moved)
SPARE_LIMITS := distance_limit reach_limit

.PHONY: spare-check test-spare-check

spare-check: $(SPARE_CHECK_DIR)/passed

$(SPARE_CHECK_DIR)/passed: $(FLOW_DIR)/final.def $(SPARE_STAGE_REPORT) $(SPARE_WIRING) scripts/check_spares.py
	mkdir -p $(@D)
	$(call SPARE_RUN,$<,$(SPARE_STAGE_REPORT)); status=$$?; cat $(@D)/report.txt; test $$status -eq 0
	touch $@

test-spare-check: $(SPARE_CHECK_DIR)/passed $(SPARE_CASES:%=$(SPARE_CHECK_DIR)/%/rejected) \
  $(SPARE_USED_CASES:%=$(SPARE_CHECK_DIR)/%/rejected) $(SPARE_LIMITS:%=$(SPARE_CHECK_DIR)/%/rejected) \
  $(SPARE_CHECK_DIR)/dont_touch/rejected

# Each bad layout is the final one with one change, made at run time, and must fail on the lines named and on no
# other. A spare flop's clock moved onto the tree leaves its tie too.
FAILED_LINES = test "$$(grep "^FAIL" $(@D)/report.txt | cut -d: -f1 | sed 's/^FAIL  //' | paste -sd,)" = "$(SPARE_FAIL)"
$(SPARE_CHECK_DIR)/floating_input/rejected: SPARE_FAIL := spare inputs
$(SPARE_CHECK_DIR)/output_on_net/rejected: SPARE_FAIL := spare outputs
$(SPARE_CHECK_DIR)/missing_cell/rejected: SPARE_FAIL := groups
$(SPARE_CHECK_DIR)/tie_overload/rejected: SPARE_FAIL := tie nets
$(SPARE_CHECK_DIR)/flop_on_clock/rejected: SPARE_FAIL := spare inputs,spare flops and clock gates
$(SPARE_CHECK_DIR)/used_pin_tied/rejected: SPARE_FAIL := used spares
$(SPARE_CHECK_DIR)/used_pin_moved/rejected: SPARE_FAIL := used spares

# The used spares' cases take their pins from the wiring table: a used input put back on a tie net of its group,
# and one moved to another net of the table.
$(SPARE_USED_CASES:%=$(SPARE_CHECK_DIR)/%/rejected): SPARE_CASE_OPTIONS = --used $(SPARE_WIRING) --lef $(SPARE_LEF)

$(SPARE_CASES:%=$(SPARE_CHECK_DIR)/%/rejected) $(SPARE_USED_CASES:%=$(SPARE_CHECK_DIR)/%/rejected): \
  $(SPARE_CHECK_DIR)/%/rejected: $(FLOW_DIR)/final.def $(SPARE_STAGE_REPORT) $(SPARE_WIRING) scripts/check_spares.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_CHECK) bad-input $* --def $< --output $(@D)/final.def $(SPARE_CASE_OPTIONS)
	$(call SPARE_RUN,$(@D)/final.def,$(SPARE_STAGE_REPORT)); test $$? -eq 1
	grep "^FAIL" $(@D)/report.txt
	$(FAILED_LINES)
	rm $(@D)/final.def
	touch $@

# The good layout must fail at a flop distance and at a reach to a group's farthest cell that no layout meets.
$(SPARE_CHECK_DIR)/distance_limit/rejected: SPARE_LIMIT := --distance-limit 10
$(SPARE_CHECK_DIR)/distance_limit/rejected: SPARE_FAIL := flop distance
$(SPARE_CHECK_DIR)/reach_limit/rejected: SPARE_LIMIT := --reach-limit 10
$(SPARE_CHECK_DIR)/reach_limit/rejected: SPARE_FAIL := group spread

$(SPARE_LIMITS:%=$(SPARE_CHECK_DIR)/%/rejected): $(FLOW_DIR)/final.def $(SPARE_STAGE_REPORT) $(SPARE_WIRING) \
  scripts/check_spares.py
	mkdir -p $(@D)
	$(call SPARE_RUN,$<,$(SPARE_STAGE_REPORT),$(SPARE_LIMIT)); test $$? -eq 1
	grep "^FAIL" $(@D)/report.txt
	$(FAILED_LINES)
	touch $@

# One spare short of dont_touch in the stage's count.
$(SPARE_CHECK_DIR)/dont_touch/rejected: SPARE_FAIL := dont_touch
$(SPARE_CHECK_DIR)/dont_touch/rejected: $(FLOW_DIR)/final.def $(SPARE_STAGE_REPORT) $(SPARE_WIRING) \
  scripts/check_spares.py
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/^spare_dont_touch 1008$$/spare_dont_touch 1007/' $(SPARE_STAGE_REPORT) > $(@D)/$(notdir $(SPARE_STAGE_REPORT))
	! cmp -s $(SPARE_STAGE_REPORT) $(@D)/$(notdir $(SPARE_STAGE_REPORT))
	$(call SPARE_RUN,$<,$(@D)/$(notdir $(SPARE_STAGE_REPORT))); test $$? -eq 1
	grep "^FAIL" $(@D)/report.txt
	$(FAILED_LINES)
	touch $@
