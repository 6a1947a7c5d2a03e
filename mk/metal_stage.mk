# METAL STAGE
# In the second patched copy, with METAL_START naming the flow folder of release 1.3, the wiring table connects
# spares of that release's final database. Only the changed nets are routed, in a scratch session that holds every
# other wire, and the fill is cleared and drawn again around their wires alone. The stage's database stands in for
# the fill stage's, under the name that the views and power scripts read, and the chains are the start's.
METAL_WIRING := eco/1.4/wiring.tsv
export METAL_WIRING
SPARE_STAGE_REPORT := $(FLOW_DIR)/reports/18_metal.txt
SPARE_WIRING := $(METAL_WIRING)
SPARE_CHECK_OPTIONS := --used $(METAL_WIRING)
FILL_DRAW_OPTIONS = --fill-from $(METAL_START)/fill.gds --nets $(FLOW_DIR)/metal_nets.txt --def $(FLOW_DIR)/final.def \
  --def $(FLOW_DIR)/metal_start.def

$(FLOW_DIR)/metal_start.odb: $(METAL_START)/17_spares.odb
	mkdir -p $(FLOW_DIR)/reports
	cp $< $@
$(FLOW_DIR)/metal_start.def: $(METAL_START)/final.def
	mkdir -p $(FLOW_DIR)
	cp $< $@
$(FLOW_DIR)/spare_dont_touch.tcl: $(METAL_START)/spare_dont_touch.tcl
	mkdir -p $(FLOW_DIR)
	cp $< $@
$(CHAIN_REPORT): $(METAL_START)/reports/chains.txt
	mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/metal_edited.def: $(FLOW_DIR)/metal_start.odb $(METAL_WIRING) flow/18_metal_edit.tcl $(FLOW_COMMON)
	METAL_WIRING=$(METAL_WIRING) $(ROUTER) flow/18_metal_edit.tcl > $(FLOW_DIR)/18_metal_edit.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/18_metal_edit.log; exit 1; }
	grep -h "^metal:" $(FLOW_DIR)/18_metal_edit.log
$(FLOW_DIR)/metal_nets.txt: $(FLOW_DIR)/metal_edited.def
	test -f $@
$(FLOW_DIR)/metal_routed.def: $(FLOW_DIR)/metal_edited.def flow/18_metal_route.tcl $(FLOW_COMMON)
	start=$$(date +%s); $(ROUTER) flow/18_metal_route.tcl > $(FLOW_DIR)/18_metal_route.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/18_metal_route.log; exit 1; }; \
	echo "18_metal_route $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
	grep -h "^metal:" $(FLOW_DIR)/18_metal_route.log
$(FLOW_DIR)/metal_spliced.def: $(FLOW_DIR)/metal_routed.def scripts/spare_route.py
	python3 scripts/spare_route.py splice --placed $(FLOW_DIR)/metal_edited.def --routed $< --output $@
$(FLOW_DIR)/18_metal_load.odb: $(FLOW_DIR)/metal_spliced.def
$(FLOW_DIR)/18_metal.odb: $(FLOW_DIR)/18_metal_load.odb $(FLOW_DIR)/spare_dont_touch.tcl $(FLOW_DIR)/metal_start.def \
  $(FLOW_DIR)/metal_nets.txt $(CHAIN_REPORT) scripts/spare_route.py flow/stage_report.tcl
$(FLOW_DIR)/15_fill.odb: $(FLOW_DIR)/18_metal.odb
	cp $< $@
$(SPARE_STAGE_REPORT): $(FLOW_DIR)/18_metal.odb
	test -f $@
$(POWER_RUNS:%=$(POWER_DIR)/%.activity.txt): $(METAL_WIRING)
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_power.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/18_metal.odb
	test -f $@
$(FLOW_DIR)/fill.gds: $(METAL_START)/fill.gds $(FLOW_DIR)/metal_nets.txt $(FLOW_DIR)/metal_start.def

# SPARE MAP
# The used spares take a column of their own with the nets of the wiring table.
.PHONY: spare-map
spare-map: $(VIEWS)/spare_map.tsv
$(VIEWS)/spare_map.tsv: $(FLOW_DIR)/final.def $(METAL_WIRING) scripts/spare_map.py scripts/spare_route.py
	mkdir -p $(VIEWS)
	python3 scripts/spare_map.py --def $< --used $(METAL_WIRING) --output $@

# GDS COMPARISON WITH RELEASE 1.3.1
# The fix's masks are Metal1 to Metal4 and Via1 to Via3, drawn and fill, and each of the drawn ones must change.
GDS_START := $(METAL_START)/final_fill.gds
GDS_ECO := $(FLOW_DIR)/final_fill.gds
GDS_CHANGED_LAYERS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing \
  Metal4.drawing Metal1.filler Metal2.filler Metal3.filler Metal4.filler
GDS_REQUIRED_LAYERS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing \
  Metal4.drawing
gds-compare test-gds-compare: $(GDS_START) $(GDS_ECO)

# The floorplan and scan targets are held on the final layout, with the start's netlist for the utilization at
# the floorplan.
check-floorplan: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --config flow/config.tcl \
	  --netlist $(METAL_START)/../../build/synth/fretwork.v

# The comparison with the start must fail on the final DEF with one wire of a net that the fix does not touch moved
# to another layer.
.PHONY: test-metal-compare
test-metal-compare: $(BUILD)/metal_compare/rejected
$(BUILD)/metal_compare/rejected: $(FLOW_DIR)/final.def $(FLOW_DIR)/metal_start.def $(METAL_WIRING) scripts/spare_route.py
	mkdir -p $(@D)
	awk '/^NETS / { nets = 1 } nets && /^ *- / { held = ($$2 !~ /spare_g|check_error|snapshot|prdata/) } \
	  nets && held && !done && sub(/ NEW Metal3 /, " NEW Metal4 ") { done = 1 } { print }' $(FLOW_DIR)/final.def \
	  > $(@D)/final.def
	! cmp -s $(FLOW_DIR)/final.def $(@D)/final.def
	python3 scripts/spare_route.py compare --start $(FLOW_DIR)/metal_start.def --layout $(@D)/final.def \
	  --wiring $(METAL_WIRING) > $(@D)/compare.txt; test $$? -eq 1
	grep "^FAIL: 1 held nets changed" $(@D)/compare.txt
	rm $(@D)/final.def
	touch $@
