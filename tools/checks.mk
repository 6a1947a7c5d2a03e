SIMULATOR := poppy sim --seed 1 --threads $(THREADS) --build-threads $(THREADS)
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := -DFUNCTIONAL -nospecify $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHAIN_REPORT := $(FLOW_DIR)/reports/chains.txt

# SCAN FLUSH (poppy)
# The kit's cell models run from X without their specify blocks. Poppy warns once for every clock and reset tree
# buffer that shares its name with its net, so only the bench's own lines are shown.
$(CHECKS)/scan/passed: $(FLOW_DIR)/final.v scripts/scan_flush.tcl tests/scan/scan_flush_tb.sv
	mkdir -p $(@D)
	tclsh scripts/scan_flush.tcl $< $(CHAIN_REPORT) $(@D)/lengths.f > $(@D)/trace.txt || { cat $(@D)/trace.txt; exit 1; }
	cat $(@D)/trace.txt
	$(SIMULATOR) $(CELL_MODELS) $< tests/scan/scan_flush_tb.sv -f $(@D)/lengths.f --top scan_flush_tb \
	  > $(@D)/flush.log 2>&1 || { grep -v "warning:" $(@D)/flush.log | tail -20; exit 1; }
	grep -v "warning:" $(@D)/flush.log
	touch $@

# A netlist with chain 7 cut must fail the trace and the flush.
$(CHECKS)/scan_cut/rejected: $(FLOW_DIR)/final.v tests/cases/scan_cut.sed scripts/scan_flush.tcl \
  tests/scan/scan_flush_tb.sv
	mkdir -p $(@D)
	sed -f tests/cases/scan_cut.sed $< > $(@D)/final.v
	! cmp -s $< $(@D)/final.v
	tclsh scripts/scan_flush.tcl $(@D)/final.v $(CHAIN_REPORT) $(@D)/lengths.f > $(@D)/trace.txt; test $$? -eq 1
	grep "^FAIL: chain 7 is cut" $(@D)/trace.txt
	$(SIMULATOR) $(CELL_MODELS) $(@D)/final.v tests/scan/scan_flush_tb.sv -f $(@D)/lengths.f --top scan_flush_tb \
	  > $(@D)/flush.log 2>&1; test $$? -eq 1
	grep "^chain 7: .*FAILED" $(@D)/flush.log
	rm $(@D)/final.v
	touch $@

# A netlist with one chain 7 flop on clk must fail the flush, because the flop shortens its chain by one.
$(CHECKS)/clock_mix/rejected: $(FLOW_DIR)/final.v $(CHECKS)/scan/passed tests/cases/clock_mix.sed \
  tests/scan/scan_flush_tb.sv
	mkdir -p $(@D)
	sed -f tests/cases/clock_mix.sed $< > $(@D)/final.v
	! cmp -s $< $(@D)/final.v
	$(SIMULATOR) $(CELL_MODELS) $(@D)/final.v tests/scan/scan_flush_tb.sv -f $(CHECKS)/scan/lengths.f \
	  --top scan_flush_tb > $(@D)/flush.log 2>&1; test $$? -eq 1
	grep "^chain 7: .*FAILED" $(@D)/flush.log
	rm $(@D)/final.v
	touch $@

# A report with the first two flops of chain 2 swapped must fail the trace.
$(CHECKS)/chain_swap/rejected: $(FLOW_DIR)/final.v tests/cases/chain_swap.sed scripts/scan_flush.tcl
	mkdir -p $(@D)
	sed -f tests/cases/chain_swap.sed $(CHAIN_REPORT) > $(@D)/chains.txt
	tclsh scripts/scan_flush.tcl $< $(@D)/chains.txt $(@D)/lengths.f > $(@D)/trace.txt; test $$? -eq 1
	grep "^FAIL: chain 2, flop 0 " $(@D)/trace.txt
	touch $@

# A netlist with the spare flop of group 32 stitched in at the head of chain 7 must fail the trace. That flop is
# one that release 1.4 wires, so the case holds for used spares too.
$(CHECKS)/spare_in_chain/rejected: $(FLOW_DIR)/final.v tests/cases/spare_in_chain.sed scripts/scan_flush.tcl
	mkdir -p $(@D)
	sed -f tests/cases/spare_in_chain.sed $< > $(@D)/final.v
	! cmp -s $< $(@D)/final.v
	tclsh scripts/scan_flush.tcl $(@D)/final.v $(CHAIN_REPORT) $(@D)/lengths.f > $(@D)/trace.txt; test $$? -eq 1
	grep "^FAIL: chain 7 holds the spare flop spare_g32_sdfrbpq_1$$" $(@D)/trace.txt
	rm $(@D)/final.v
	touch $@

# RESET CHECK (poppy)
# The RTL needs the kit's models too, for its clock gate cell and the SRAM.
$(CHECKS)/reset/rtl.passed: $(RTL_LIST) $(RTL_SOURCES) tests/reset/reset_x_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR) $(CELL_MODELS) -f $(RTL_LIST) tests/reset/reset_x_tb.sv --top reset_x_tb \
	  > $(@D)/rtl.log 2>&1 || { grep -v "warning:" $(@D)/rtl.log | tail -20; exit 1; }
	grep -v "warning:" $(@D)/rtl.log
	touch $@

$(CHECKS)/reset/final.passed: $(FLOW_DIR)/final.v tests/reset/reset_x_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR) $(CELL_MODELS) $< tests/reset/reset_x_tb.sv --top reset_x_tb \
	  > $(@D)/final.log 2>&1 || { grep -v "warning:" $(@D)/final.log | tail -20; exit 1; }
	grep -v "warning:" $(@D)/final.log
	touch $@

# RTL without the APB reset of pready must fail.
$(CHECKS)/pready_reset/rejected: $(RTL_LIST) $(RTL_SOURCES) tests/cases/pready_reset.sed tests/reset/reset_x_tb.sv
	mkdir -p $(@D)
	sed -f tests/cases/pready_reset.sed rtl/apb_regs.sv > $(@D)/apb_regs.sv
	! cmp -s rtl/apb_regs.sv $(@D)/apb_regs.sv
	sed 's|^rtl/apb_regs.sv$$|$(@D)/apb_regs.sv|' $(RTL_LIST) > $(@D)/files.f
	$(SIMULATOR) $(CELL_MODELS) -f $(@D)/files.f tests/reset/reset_x_tb.sv --top reset_x_tb \
	  > $(@D)/rtl.log 2>&1; test $$? -eq 1
	grep "pready x in APB reset" $(@D)/rtl.log
	touch $@

# RANDOM START (poppy)
# Every bench run starts the block from one fixed random two-state power-up state, which the resets must
# clear. Poppy exits 0 on a bench failure, because the bench reports it with $display, so each run must also
# print the bench's pass line.
.PHONY: bench-random test-bench-random

BENCH_RANDOM := $(CHECKS)/bench_random
BENCH_SOURCES := $(shell python3 scripts/power_targets.py bench-files)
BENCH_RUNS := $(shell python3 -c 'import json, re; \
  print(*(re.search(r"\+test=(\w+)", entry)[1] for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PLUSARGS = python3 -c 'import json; \
  [entry] = [entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if "+test=$*" in entry.split()]; \
  print(entry)'
RANDOM_START := --two-state=random:1 --two-state-module fretwork

# A run that design.json names twice, or without +test=, would be skipped, so the names are counted.
bench-random: $(BENCH_RUNS:%=$(BENCH_RANDOM)/%.passed)
	python3 -c 'import json, sys; count = len(json.load(open("design.json"))["bench"]["plusargs"]); \
	  sys.exit(count != $(words $(sort $(BENCH_RUNS))) and f"FAIL: {count} bench runs, $(words $(sort $(BENCH_RUNS))) distinct names")'

$(BENCH_RANDOM)/%.passed: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_SOURCES) design.json
	mkdir -p $(@D)
	plusargs=$$($(BENCH_PLUSARGS)) && $(SIMULATOR) $(CELL_MODELS) -f $(RTL_LIST) $(BENCH_SOURCES) --top fretwork_tb \
	  $(RANDOM_START) $$plusargs > $(@D)/$*.log 2>&1 && grep -q "^BENCH PASS$$" $(@D)/$*.log \
	  || { grep -v "warning:" $(@D)/$*.log | tail -20; exit 1; }
	grep "bursts closed" $(@D)/$*.log
	touch $@

# The bench with both resets low from the start must fail the registers run from the same power-up state. The
# first error that the unreset state shows depends on the netlist's flops, so a release may name its own.
LOW_START_ERROR ?= ERROR fe_ready high while no set has been committed
test-bench-random: $(CHECKS)/bench_random_low_start/registers.rejected

$(CHECKS)/bench_random_low_start/%.rejected: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_SOURCES) design.json \
  tests/cases/bench_low_start.sed
	mkdir -p $(@D)
	sed -f tests/cases/bench_low_start.sed tb/fretwork_tb.sv > $(@D)/fretwork_tb.sv
	! cmp -s tb/fretwork_tb.sv $(@D)/fretwork_tb.sv
	plusargs=$$($(BENCH_PLUSARGS)) && $(SIMULATOR) $(CELL_MODELS) -f $(RTL_LIST) \
	  $(patsubst tb/fretwork_tb.sv,$(@D)/fretwork_tb.sv,$(BENCH_SOURCES)) --top fretwork_tb \
	  $(RANDOM_START) $$plusargs > $(@D)/$*.log 2>&1 && grep -q "^BENCH PASS$$" $(@D)/$*.log; test $$? -eq 1
	grep "^BENCH FAIL$$" $(@D)/$*.log
	grep -m1 "$(LOW_START_ERROR)" $(@D)/$*.log
	touch $@

# CROSSING BOUNDS (laypnr)
# The session that opens the floorplan must stop on a copy of the synthesized netlist whose request synchronizers
# have their first flops renamed, naming the bound that then finds nothing.
.PHONY: test-crossings

test-crossings: $(CHECKS)/crossing_renamed/rejected

$(CHECKS)/crossing_renamed/rejected: $(NETLIST) $(FLOW_COMMON) tests/cases/crossing_renamed.sed
	mkdir -p $(@D)
	sed -f tests/cases/crossing_renamed.sed $(NETLIST) > $(@D)/fretwork.v
	! cmp -s $(NETLIST) $(@D)/fretwork.v
	NETLIST=$(@D)/fretwork.v $(ROUTER) flow/open.tcl > $(@D)/open.log 2>&1; test $$? -eq 1
	grep "crossing bound 'handshakes from pclk to clk' finds no pins" $(@D)/open.log
	rm $(@D)/fretwork.v
	touch $@

# RELOAD CASE BEFORE THE REPAIR (poppy)
# Release 2.2's bench on release 2.1's RTL, from release 2.2's copy so that the bench finds its data, must fail its
# reset run at the pairs of core resets that wipe the reloaded set.
RELOAD_BEFORE := $(BUILD)/grade22/reload-before
.PHONY: test-reload-case
test-reload-case: $(RELOAD_BEFORE)/reset.rejected

$(RELOAD_BEFORE)/reset.rejected: $(BUILD)/grade21/design.json $(BUILD)/grade22/design.json
	mkdir -p $(@D)
	sed 's|^|$(abspath $(BUILD)/grade21/src)/|' $(BUILD)/grade21/src/rtl/files.f > $(@D)/files.f
	cd $(BUILD)/grade22/src && $(SIMULATOR) $(CELL_MODELS) -f $(abspath $(@D))/files.f \
	  tb/fretwork_model_pkg.sv tb/fretwork_pen_pkg.sv tb/fretwork_tb.sv --top fretwork_tb +test=reset +seed=4 \
	  +period_ns=7.407 > $(abspath $(@D))/reset.log 2>&1; true
	grep "^BENCH FAIL$$" $(@D)/reset.log
	grep -m2 "reset pairs missed, clean set, first reset of" $(@D)/reset.log
	touch $@

# PENDING CASE BEFORE THE MEND (poppy)
# Release 2.3's bench on release 2.2's RTL must fail its reset run at both clocks, where a read in the first pclk
# cycle that sees the core running again finds PENDING 0 before the reload.
PENDING_BEFORE := $(BUILD)/grade23/pending-before
.PHONY: test-pending-case
test-pending-case: $(PENDING_BEFORE)/reset_135.rejected $(PENDING_BEFORE)/reset_115.rejected

$(PENDING_BEFORE)/reset_135.rejected: PENDING_PERIOD := +period_ns=7.407
$(PENDING_BEFORE)/reset_115.rejected: PENDING_PERIOD :=
$(PENDING_BEFORE)/reset_%.rejected: $(BUILD)/grade22/design.json $(BUILD)/grade23/design.json
	mkdir -p $(@D)
	sed 's|^|$(abspath $(BUILD)/grade22/src)/|' $(BUILD)/grade22/src/rtl/files.f > $(@D)/files.f
	cd $(BUILD)/grade23/src && $(SIMULATOR) $(CELL_MODELS) -f $(abspath $(@D))/files.f \
	  tb/fretwork_model_pkg.sv tb/fretwork_pen_pkg.sv tb/fretwork_tb.sv --top fretwork_tb +test=reset +seed=4 \
	  $(PENDING_PERIOD) > $(abspath $(@D))/reset_$*.log 2>&1; true
	grep "^BENCH FAIL$$" $(@D)/reset_$*.log
	grep -m2 "PENDING read 0 before the reload completed" $(@D)/reset_$*.log
	touch $@
