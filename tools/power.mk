POWER_DIR := $(BUILD)/checks/power
POWER_RUNS := workload idle quarter
POWER_CHECK := python3 scripts/power_targets.py
POWER_BENCH := $(shell $(POWER_CHECK) bench-files)
POWER_SIMULATOR := poppy sim --threads $(THREADS) --build-threads $(THREADS)
POWER_MODELS := -DFUNCTIONAL -nospecify \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: power-targets test-power-targets
.PRECIOUS: $(POWER_DIR)/%.rtl.log $(POWER_DIR)/%.window $(POWER_DIR)/%.vcd

# POWER TARGETS (poppy, laypnr)
power-targets: $(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt)
	$(POWER_CHECK) check --dir $(POWER_DIR)

# The RTL run finds the window, which the netlist run then dumps. The check holds the two runs' windows equal.
# Poppy warns once for every tree buffer that shares its name with its net, so log tails leave warnings out. It
# exits 0 when the bench fails, so the bench's pass line is required too.
$(POWER_DIR)/%.rtl.log: $(RTL_LIST) $(RTL_SOURCES) $(POWER_BENCH) design.json
	mkdir -p $(@D)
	plusargs=$$($(POWER_CHECK) plusargs $*) && $(POWER_SIMULATOR) $(POWER_MODELS) -f $(RTL_LIST) $(POWER_BENCH) \
	  --top fretwork_tb $$plusargs > $@.part 2>&1 && grep -q "^BENCH PASS$$" $@.part \
	  || { grep -v "warning:" $@.part | tail -20; exit 1; }
	mv $@.part $@
$(POWER_DIR)/%.window: $(POWER_DIR)/%.rtl.log
	$(POWER_CHECK) window $< > $@

# Netlist run of one window: run, netlist, folder with the window.
POWER_DUMP = plusargs=$$($(POWER_CHECK) plusargs $(1)) && \
  $(POWER_SIMULATOR) $(POWER_MODELS) $(2) $(POWER_BENCH) scripts/activity_window.sv \
  --top fretwork_tb --top activity_window $$plusargs $$(cat $(3)/$(1).window) +activity_file=$(3)/$(1).vcd \
  > $(3)/$(1).sim.log 2>&1 || { grep -v "warning:" $(3)/$(1).sim.log | tail -20; exit 1; }

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.window $(FLOW_DIR)/final.v scripts/activity_window.sv $(POWER_BENCH)
	$(call POWER_DUMP,$*,$(FLOW_DIR)/final.v,$(@D))

# A metal fix's wiring table, in SPARE_WIRING, names the spare flops that may leave their tied clock.
$(POWER_DIR)/%.activity.txt: $(POWER_DIR)/%.vcd scripts/power_targets.tcl flow/config.tcl constraints/func.sdc \
  $(FLOW_DIR)/final.spef
	POWER_RUN=$* POWER_DIR=$(@D) SPARE_WIRING=$(SPARE_WIRING) $(ROUTER) scripts/power_targets.tcl \
	  > $(@D)/$*.router.log 2>&1 || { tail -20 $(@D)/$*.router.log; exit 1; }

# The check must fail when the pen-absent limit is 1% of full load, when the idle dump has lost its clock, on
# the idle run of a netlist whose write-back unit gate is held open, on the full-load run of one whose FSK
# decoder unit gate is held open, on a flop that is no spare with its clock pin on a tie cell, and on an unused
# spare flop with its clock pin on a leaf of the tree. The solver's unit gate hides the FSK gate with the pen
# absent.
# The spare case needs the spares of release 1.3 and later.
test-power-targets: $(POWER_DIR)/limit_1pct/rejected $(POWER_DIR)/no_clock/rejected $(POWER_DIR)/gate_open/rejected \
  $(POWER_DIR)/fsk_gate_open/rejected $(POWER_DIR)/tied_clock/rejected \
  $(if $(SPARE_START)$(METAL_START),$(POWER_DIR)/spare_clock/rejected)

$(POWER_DIR)/limit_1pct/rejected: $(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt)
	mkdir -p $(@D)
	$(POWER_CHECK) check --dir $(POWER_DIR) --idle-limit 1 --summary $(@D)/summary.txt > /dev/null; test $$? -eq 1
	grep "^FAIL  pen absent" $(@D)/summary.txt
	touch $@

$(POWER_DIR)/no_clock/rejected: $(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt) tests/cases/power_no_clock.sed
	rm -rf $(@D) && mkdir -p $(@D)
	ln -s $(abspath $(POWER_DIR))/workload.* $(abspath $(POWER_DIR))/quarter.* $(@D)/
	cp $(POWER_DIR)/idle.rtl.log $(POWER_DIR)/idle.sim.log $(POWER_DIR)/idle.window $(@D)/
	sed -f tests/cases/power_no_clock.sed $(POWER_DIR)/idle.vcd > $(@D)/idle.vcd
	! cmp -s $(POWER_DIR)/idle.vcd $(@D)/idle.vcd
	POWER_RUN=idle POWER_DIR=$(@D) SPARE_WIRING=$(SPARE_WIRING) $(ROUTER) scripts/power_targets.tcl \
	  > $(@D)/idle.router.log 2>&1 || { tail -20 $(@D)/idle.router.log; exit 1; }
	$(POWER_CHECK) check --dir $(@D) > $(@D)/check.txt; test $$? -eq 1
	grep "^FAIL  idle: the clock clk is missing" $(@D)/check.txt
	touch $@

# Each netlist copy is made by its rule in tests/cases and simulated again in one run's window, beside the other
# runs' files. The check must name the gate.
GATE_OPEN := $(POWER_DIR)/gate_open/rejected $(POWER_DIR)/fsk_gate_open/rejected
$(POWER_DIR)/gate_open/rejected: GATE_RUN := idle
$(POWER_DIR)/gate_open/rejected: GATE_FAIL := idle: clock gate u_writeback/u_gate_unit/u_cell (a unit gate on \
  clk) changes
$(POWER_DIR)/fsk_gate_open/rejected: GATE_RUN := workload
$(POWER_DIR)/fsk_gate_open/rejected: GATE_FAIL := workload: clock gate u_solver/u_fsk/u_unit_gate/u_cell (below a unit \
  gate on clk) passes all

$(GATE_OPEN): $(POWER_DIR)/%/rejected: $(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt) tests/cases/power_%.sed
	rm -rf $(@D) && mkdir -p $(@D)
	sed -f tests/cases/power_$*.sed $(FLOW_DIR)/final.v > $(@D)/final.v
	! cmp -s $(FLOW_DIR)/final.v $(@D)/final.v
	ln -s $(foreach run,$(filter-out $(GATE_RUN),$(POWER_RUNS)),$(abspath $(POWER_DIR))/$(run).*) $(@D)/
	cp $(POWER_DIR)/$(GATE_RUN).rtl.log $(POWER_DIR)/$(GATE_RUN).window $(@D)/
	$(call POWER_DUMP,$(GATE_RUN),$(@D)/final.v,$(@D))
	POWER_RUN=$(GATE_RUN) POWER_DIR=$(@D) POWER_NETLIST=$(@D)/final.v SPARE_WIRING=$(SPARE_WIRING) \
	  $(ROUTER) scripts/power_targets.tcl > $(@D)/$(GATE_RUN).router.log 2>&1 \
	  || { tail -20 $(@D)/$(GATE_RUN).router.log; exit 1; }
	$(POWER_CHECK) check --dir $(@D) > $(@D)/check.txt; test $$? -eq 1
	grep "^FAIL  $(GATE_FAIL)" $(@D)/check.txt
	rm $(@D)/final.v $(@D)/$(GATE_RUN).vcd
	touch $@

# Only the clock trace is judged, so the idle run's window and dump of the unchanged netlist serve.
CLOCK_TRACE_CASES := $(POWER_DIR)/tied_clock/rejected $(POWER_DIR)/spare_clock/rejected
$(POWER_DIR)/tied_clock/rejected: TRACE_FAIL := block_last[1]$$_DFF_PP0_ is no spare cell, but its clock pin is tied \
  by net net7436
$(POWER_DIR)/spare_clock/rejected: TRACE_FAIL := spare_g00_sdfrbpq_1 is a spare that the wiring table does not use, \
  but its clock comes from clk

$(CLOCK_TRACE_CASES): $(POWER_DIR)/%/rejected: $(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt) tests/cases/power_%.sed
	rm -rf $(@D) && mkdir -p $(@D)
	sed -f tests/cases/power_$*.sed $(FLOW_DIR)/final.v > $(@D)/final.v
	! cmp -s $(FLOW_DIR)/final.v $(@D)/final.v
	ln -s $(abspath $(POWER_DIR))/idle.window $(abspath $(POWER_DIR))/idle.vcd $(@D)/
	POWER_RUN=idle POWER_DIR=$(@D) POWER_NETLIST=$(@D)/final.v SPARE_WIRING=$(SPARE_WIRING) $(ROUTER) \
	  scripts/power_targets.tcl > $(@D)/idle.router.log 2>&1; test $$? -ne 0
	grep -F '$(TRACE_FAIL)' $(@D)/idle.router.log
	rm $(@D)/final.v
	touch $@
