# SPARE STAGE
# In the patched copy, with SPARE_START naming the flow folder of release 1.2, the spare groups are placed beside
# that release's final layout, and only their tie nets are routed while every other wire is held. The stage's
# database stands in for the fill stage's, under the name that the views and power scripts read, and the chains
# are the start's. The start is the ECO's own checkpoint, because its copy under the fill stage's name is made only
# for that release's views.
$(FLOW_DIR)/spare_start.odb: $(SPARE_START)/16_eco.odb
	mkdir -p $(FLOW_DIR)/reports
	cp $< $@
$(FLOW_DIR)/spare_start.def: $(SPARE_START)/final.def
	mkdir -p $(FLOW_DIR)
	cp $< $@
$(CHAIN_REPORT): $(SPARE_START)/reports/chains.txt
	mkdir -p $(@D)
	cp $< $@

# Group centres from the start layout's registers, and each spare's sites near its centre.
$(FLOW_DIR)/spare_plan.tcl: $(FLOW_DIR)/spare_start.def scripts/spare_plan.py
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/spare_plan.py --def $< --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --output $@ \
	  > $(FLOW_DIR)/reports/spare_plan.txt || { cat $(FLOW_DIR)/reports/spare_plan.txt; exit 1; }
	cat $(FLOW_DIR)/reports/spare_plan.txt

# Placement, then the tie nets routed in a scratch session that holds every other net's wires, spliced into the
# placed DEF and read back for the checks and hand-off files.
$(FLOW_DIR)/17_spares_place.odb: $(FLOW_DIR)/spare_start.odb $(FLOW_DIR)/spare_plan.tcl
$(FLOW_DIR)/spares_placed.def $(FLOW_DIR)/spare_dont_touch.tcl: $(FLOW_DIR)/17_spares_place.odb
	test -f $@
$(FLOW_DIR)/spares_routed.def: $(FLOW_DIR)/spares_placed.def flow/17_spares_route.tcl $(FLOW_COMMON)
	start=$$(date +%s); $(ROUTER) flow/17_spares_route.tcl > $(FLOW_DIR)/17_spares_route.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/17_spares_route.log; exit 1; }; \
	echo "17_spares_route $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
	grep -h "^spares:" $(FLOW_DIR)/17_spares_route.log
$(FLOW_DIR)/spares_spliced.def: $(FLOW_DIR)/spares_routed.def scripts/spare_route.py
	python3 scripts/spare_route.py splice --placed $(FLOW_DIR)/spares_placed.def --routed $< --output $@
$(FLOW_DIR)/17_spares_load.odb: $(FLOW_DIR)/spares_spliced.def
$(FLOW_DIR)/17_spares.odb: $(FLOW_DIR)/17_spares_load.odb $(FLOW_DIR)/spare_dont_touch.tcl \
  $(FLOW_DIR)/spare_start.def $(CHAIN_REPORT) scripts/spare_route.py flow/stage_report.tcl
$(FLOW_DIR)/15_fill.odb: $(FLOW_DIR)/17_spares.odb
	cp $< $@
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_power.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/17_spares.odb
	test -f $@

# The comparison with the start must fail on the final DEF with one held wire moved to another layer.
.PHONY: test-spare-compare
test-spare-compare: $(BUILD)/spare_compare/rejected
$(BUILD)/spare_compare/rejected: $(FLOW_DIR)/final.def $(FLOW_DIR)/spare_start.def scripts/spare_route.py
	mkdir -p $(@D)
	awk '/^NETS / { nets = 1 } nets && !done && sub(/ NEW Metal3 /, " NEW Metal4 ") { done = 1 } { print }' \
	  $(FLOW_DIR)/final.def > $(@D)/final.def
	! cmp -s $(FLOW_DIR)/final.def $(@D)/final.def
	python3 scripts/spare_route.py compare --start $(FLOW_DIR)/spare_start.def --layout $(@D)/final.def \
	  > $(@D)/compare.txt; test $$? -eq 1
	grep "^FAIL: 1 held nets changed" $(@D)/compare.txt
	rm $(@D)/final.def
	touch $@

# SPARE MAP
.PHONY: spare-map
spare-map: $(VIEWS)/spare_map.tsv
$(VIEWS)/spare_map.tsv: $(FLOW_DIR)/final.def scripts/spare_map.py scripts/spare_route.py
	mkdir -p $(VIEWS)
	python3 scripts/spare_map.py --def $< --output $@

# The floorplan and scan targets are held on the final layout, with the start's netlist for the utilization at
# the floorplan.
check-floorplan: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --config flow/config.tcl \
	  --netlist $(SPARE_START)/../synth/fretwork.v
