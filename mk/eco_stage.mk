# ECO STAGE
# In the patched copy, with ECO_START naming the flow folder of release 1.1, the layout is that release's routed
# database with the changed registers' cones taken from the copy's synthesis. The ECO's database stands in for the
# fill stage's, under the name that the views and power scripts read, and the chains are the start's.
ECO_REGISTERS := eco/registers.txt

$(FLOW_DIR)/eco_start.odb: $(ECO_START)/15_fill.odb
	mkdir -p $(FLOW_DIR)/reports
	cp $< $@
$(CHAIN_REPORT): $(ECO_START)/reports/chains.txt
	mkdir -p $(@D)
	cp $< $@
$(FLOW_DIR)/cone.tcl: $(NETLIST) $(ECO_REGISTERS) scripts/eco_cone.py
	mkdir -p $(@D)
	python3 scripts/eco_cone.py --netlist $(NETLIST) --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) \
	  --registers $(ECO_REGISTERS) --output $@
$(FLOW_DIR)/16_eco.odb: $(FLOW_DIR)/eco_start.odb $(FLOW_DIR)/cone.tcl $(CHAIN_REPORT) flow/stage_report.tcl
$(FLOW_DIR)/15_fill.odb: $(FLOW_DIR)/16_eco.odb
	cp $< $@
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_power.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/16_eco.odb
	test -f $@

# The floorplan and scan targets are held on the ECO's final layout, with the start's netlist for the
# utilization at the floorplan.
check-floorplan: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --config flow/config.tcl \
	  --netlist $(ECO_START)/../synth/fretwork.v
