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
