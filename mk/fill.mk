# FILL
# The fill is a layout of its own, drawn from the streamed GDS and merged flat into a copy of it. A fix that streams
# the database again merges the same fill, or one cleared and refilled around the fix (FILL_DRAW_OPTIONS). Its metal
# rectangles are listed for the timing with fill.
SRAM_MASTER := $(basename $(notdir $(SRAM_LEF)))
FILL_SCRIPT := python3 scripts/fill.py
FILL_RECTANGLES := $(FLOW_DIR)/fill_rectangles.txt
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: fill-space test-fill-space fill-density test-fill-density fill-timing test-fill-timing test-fill-region

$(FLOW_DIR)/fill.gds: $(FLOW_DIR)/final.gds scripts/fill.py
	mkdir -p $(FLOW_DIR)/reports
	start=$$(date +%s); $(FILL_SCRIPT) draw $< $@ --macro $(SRAM_MASTER) --threads $(THREADS) $(FILL_DRAW_OPTIONS) \
	  --rectangles $(FILL_RECTANGLES) > $(FLOW_DIR)/fill.log 2>&1 || { tail -20 $(FLOW_DIR)/fill.log; exit 1; }; \
	echo "fill $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
	grep "^fill:" $(FLOW_DIR)/fill.log
$(FILL_RECTANGLES): $(FLOW_DIR)/fill.gds
	test -f $@
$(FLOW_DIR)/final_fill.gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/fill.gds scripts/fill.py
	$(FILL_SCRIPT) merge $(FLOW_DIR)/final.gds $(FLOW_DIR)/fill.gds $@ > $(FLOW_DIR)/merge.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/merge.log; exit 1; }
	grep "^merge:" $(FLOW_DIR)/merge.log

# FILL SPACING
# Every fill shape against the others of its layer at the fill spacing of the kit's extra rules, whichever passes
# drew them, and against the design's shapes that the fill keeps out of. A touch or an overlap fails too.
FILL_SPACE := $(FLOW_DIR)/fill_space

fill-space: $(FILL_SPACE)/passed

$(FILL_SPACE)/passed: $(FLOW_DIR)/final.gds $(FLOW_DIR)/fill.gds scripts/fill.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(FILL_SCRIPT) check $(FLOW_DIR)/final.gds --fill $(FLOW_DIR)/fill.gds > $(@D)/check.txt 2>&1 \
	  || { cat $(@D)/check.txt; exit 1; }
	cat $(@D)/check.txt
	touch $@

# The check must reject the two Metal5 fill shapes of release 1.3 that stood 0.41 um apart corner to corner.
test-fill-space: $(BUILD)/fill_checks/fill_space_pair/rejected

$(BUILD)/fill_checks/fill_space_pair/rejected: tests/cases/fill_space_pair.txt $(FLOW_DIR)/final.gds scripts/fill.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(FILL_SCRIPT) check $(FLOW_DIR)/final.gds --rectangles $< > $(@D)/check.txt 2>&1; test $$? -eq 1
	cat $(@D)/check.txt
	grep "^check: Metal5 .* 2 under 0.42 um (M5Fil.b)" $(@D)/check.txt
	grep "^check: FAIL" $(@D)/check.txt
	touch $@

# DENSITY (the kit's deck)
# TopMetal2 is left to the chip, so its minimum (TM2.c) is the one rule that the block misses. Any other rule
# that the deck reports fails the target, and so does a log without the deck's verdict.
FILL_DENSITY := $(FLOW_DIR)/density
DENSITY_VERDICT = { grep -q "KLayout DRC Check" $(1) || { echo "FAIL: no verdict in $(1)"; exit 1; }; \
  grep "Density % =" $(1) | sed 's/^.*) : //'; grep -o "Violated rules are : {.*}" $(1); \
  rules=$$(grep -o "Violated rules are : {.*}" $(1) | grep -o "'[^']*'" | tr -d "'" | grep -vx "TM2.c" | tr '\n' ' '); \
  test -z "$$rules" || { echo "FAIL: density rules broken: $$rules"; exit 1; }; }

fill-density: $(FILL_DENSITY)/passed

$(FILL_DENSITY)/passed: $(FLOW_DIR)/final_fill.gds
	rm -rf $(FILL_DENSITY) && mkdir -p $(FILL_DENSITY)
	python3 $(KIT_DRC) --path=$< --topcell=fretwork --density_only --density_thr=$(THREADS) --mp=$(THREADS) \
	  --run_dir=$(FILL_DENSITY) > $(FILL_DENSITY)/density.log 2>&1 || true
	$(call DENSITY_VERDICT,$(FILL_DENSITY)/density.log)
	touch $@

# The verdict must reject the deck's log of the unfilled release 1.2 layout.
test-fill-density: $(BUILD)/fill_checks/density_unfilled/rejected

$(BUILD)/fill_checks/density_unfilled/rejected: tests/cases/density_unfilled.txt
	rm -rf $(@D) && mkdir -p $(@D)
	( $(call DENSITY_VERDICT,$<) ) > $(@D)/verdict.txt 2>&1; test $$? -ne 0
	grep "^FAIL: density rules broken: .*AFil.g" $(@D)/verdict.txt
	touch $@

# TIMING WITH FILL
FILL_TIMING := $(FLOW_DIR)/fill_timing
FILL_TIMING_RUN = FILL_RECTANGLES=$(abspath $(FILL_RECTANGLES)) $(ROUTER) flow/fill_timing.tcl

fill-timing: $(FILL_TIMING)/timing.txt

$(FILL_TIMING)/timing.txt: $(FLOW_DIR)/15_fill.odb $(FILL_RECTANGLES) flow/fill_timing.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	start=$$(date +%s); FILL_TIMING=$(abspath $(@D)) $(FILL_TIMING_RUN) > $(@D)/fill_timing.log 2>&1 \
	  || { tail -30 $(@D)/fill_timing.log; exit 1; }; \
	echo "fill_timing $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
	grep "^fill_timing:" $(@D)/fill_timing.log
	cat $@

# The timing with fill must fail where the constraints ask for more than the layout gives: a clock period cut
# by 4 ns.
test-fill-timing: $(BUILD)/fill_checks/fill_timing_fast_clock/rejected

$(BUILD)/fill_checks/fill_timing_fast_clock/rejected: tests/cases/fill_timing_fast_clock.sed $(FLOW_DIR)/15_fill.odb \
  $(FILL_RECTANGLES) flow/fill_timing.tcl $(FLOW_COMMON)
	rm -rf $(@D) && mkdir -p $(@D)/constraints
	cp $(CONSTRAINTS) $(@D)/constraints/
	sed -i -f $< $(@D)/constraints/func.sdc
	! cmp -s constraints/func.sdc $(@D)/constraints/func.sdc
	FILL_TIMING=$(abspath $(@D)) FILL_TIMING_SDC=$(@D)/constraints $(FILL_TIMING_RUN) > $(@D)/fill_timing.log 2>&1; \
	  test $$? -ne 0
	grep "fill_timing: FAIL, slack below zero with fill at .*slow setup" $(@D)/fill_timing.log
	touch $@

# REGION MODE, ONCE ON THE DESIGN
# A 100 um square across the SRAM block's south-west corner, the lane rows and the die margin is cleared and
# refilled, and so is the metal fill around the nets of tests/cases/fill_nets.txt. The fill outside the square
# must be the same shapes as the first fill's, and inside it must cover the same share of each layer within 2%.
# The kit's fill rules then run on a clip around the square. The comparison must reject the unfilled GDS.
FILL_REGION := $(FLOW_DIR)/fill_region
FILL_SQUARE := 240 560 340 660

test-fill-region: $(FILL_REGION)/passed

$(FILL_REGION)/passed: $(FLOW_DIR)/final.gds $(FLOW_DIR)/fill.gds $(FLOW_DIR)/final_fill.gds $(FLOW_DIR)/final.def \
  tests/cases/fill_nets.txt scripts/fill.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(FILL_SCRIPT) draw $(FLOW_DIR)/final.gds $(@D)/fill_square.gds --macro $(SRAM_MASTER) --threads $(THREADS) \
	  --fill-from $(FLOW_DIR)/fill.gds --region $(FILL_SQUARE) > $(@D)/square.log 2>&1 \
	  || { tail -20 $(@D)/square.log; exit 1; }
	grep "^fill:" $(@D)/square.log
	$(FILL_SCRIPT) merge $(FLOW_DIR)/final.gds $(@D)/fill_square.gds $(@D)/final_square.gds > $(@D)/merge.log 2>&1 \
	  || { tail -20 $(@D)/merge.log; exit 1; }
	$(FILL_SCRIPT) compare $(@D)/final_square.gds $(FLOW_DIR)/final_fill.gds --region $(FILL_SQUARE) \
	  --clip $(@D)/clip.gds > $(@D)/compare.txt 2>&1 || { cat $(@D)/compare.txt; exit 1; }
	cat $(@D)/compare.txt
	python3 $(KIT_DRC) --path=$(@D)/clip.gds --topcell=fretwork_clip --table=activfiller --table=metalnfiller \
	  --table=topmetal1filler --mp=$(THREADS) --run_dir=$(@D)/drc > $(@D)/drc.log 2>&1 \
	  || { grep -E "Violated|ERROR" $(@D)/drc.log; exit 1; }
	grep "KLayout DRC Check Passed" $(@D)/drc.log
	$(FILL_SCRIPT) draw $(FLOW_DIR)/final.gds $(@D)/fill_nets.gds --macro $(SRAM_MASTER) --threads $(THREADS) \
	  --fill-from $(FLOW_DIR)/fill.gds --nets tests/cases/fill_nets.txt --def $(FLOW_DIR)/final.def \
	  > $(@D)/nets.log 2>&1 || { tail -20 $(@D)/nets.log; exit 1; }
	grep "^fill:" $(@D)/nets.log
	$(FILL_SCRIPT) compare $(@D)/fill_nets.gds $(FLOW_DIR)/fill.gds > $(@D)/compare_nets.txt 2>&1 \
	  || { cat $(@D)/compare_nets.txt; exit 1; }
	cat $(@D)/compare_nets.txt
	$(FILL_SCRIPT) compare $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_fill.gds --region $(FILL_SQUARE) \
	  > $(@D)/compare_unfilled.txt 2>&1; test $$? -eq 1
	grep "^compare: FAIL" $(@D)/compare_unfilled.txt
	touch $@
