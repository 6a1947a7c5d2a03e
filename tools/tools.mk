SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
ROUTER := laypnr -exit
SRAM_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# SYNTHESIS (gatesyn)
# A constraint that fails or finds nothing is only a warning (SDC-002) to gatesyn, so every run keeps a run record,
# which turns such a warning into a non-zero exit at the end of the run.
# The reference for the equivalence proof leaves out scan_out, which the scan stitch rewires.
$(NETLIST): $(RTL_LIST) $(RTL_SOURCES) constraints/func.sdc $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) constraints/func.sdc \
	  $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { grep -v "^Note:" $(SYNTH_DIR)/synth.log | tail -20; exit 1; }
	gatesyn ref --top fretwork --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference.findings -o $(SYNTH_DIR)/reference.v -f $(SYNTH_DIR)/sources.f \
	  > $(SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(SYNTH_DIR)/reference.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES (laypnr)
$(FLOW_DIR)/%.odb: flow/%.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/reports
	start=$$(date +%s); $(ROUTER) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt
	grep -h "^stage:" $(FLOW_DIR)/$*.log || true

# The routing estimate is the global router's overflow, first and last, from its log.
$(FLOW_DIR)/reports/timing.rpt: flow/10_report.tcl $(FLOW_COMMON)
	$(ROUTER) flow/10_report.tcl > $(FLOW_DIR)/10_report.log 2>&1 || { tail -30 $(FLOW_DIR)/10_report.log; exit 1; }
	grep "GRT-9038" $(FLOW_DIR)/10_report.log | sed -n '1p;$$p' > $(FLOW_DIR)/reports/overflow.txt
	cat $(FLOW_DIR)/reports/overflow.txt

$(FLOW_DIR)/ci/checked: flow/ci_checks.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/ci
	$(ROUTER) flow/ci_checks.tcl > $(FLOW_DIR)/ci/checks.log 2>&1 || { tail -30 $(FLOW_DIR)/ci/checks.log; exit 1; }
	grep "^check:" $(FLOW_DIR)/ci/checks.log
	touch $@

# TIMING MODELS AND ABSTRACT (laypnr, one mode and corner a session)
# laypnr stamps its name and build on the first line of each view. The stamp is replaced by the make target, so
# that the committed views do not depend on the tool's build.
VIEW_STAMP := sed -i '1s|^/\* generated-by: .* \*/$$|/* Timing model written by make views from the routed layout */|'
$(VIEWS)/fretwork_shift_%.lib:
	mkdir -p $(VIEWS)
	VIEW_MODE=shift VIEW_CORNER=$* VIEWS=$(VIEWS) MODEL_CONSTRAINTS=$(MODEL_CONSTRAINTS) $(ROUTER) flow/views.tcl \
	  > $(VIEWS)/shift_$*.log 2>&1 || { tail -30 $(VIEWS)/shift_$*.log; exit 1; }
	grep "^view:" $(VIEWS)/shift_$*.log
	$(VIEW_STAMP) $@
$(VIEWS)/fretwork_%.lib:
	mkdir -p $(VIEWS)
	VIEW_MODE=func VIEW_CORNER=$* VIEWS=$(VIEWS) MODEL_CONSTRAINTS=$(MODEL_CONSTRAINTS) $(ROUTER) flow/views.tcl \
	  > $(VIEWS)/$*.log 2>&1 || { tail -30 $(VIEWS)/$*.log; exit 1; }
	grep "^view:" $(VIEWS)/$*.log
	$(VIEW_STAMP) $@

# HAND-OFF CONSTRAINTS (laypnr, both modes in one session)
$(VIEW_CONSTRAINTS) &:
	rm -rf $(VIEWS)/constraints
	mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(ROUTER) flow/views_sdc.tcl > $(VIEWS)/sdc.log 2>&1 || { tail -30 $(VIEWS)/sdc.log; exit 1; }
	grep "^sdc:" $(VIEWS)/sdc.log
	ls $(VIEW_CONSTRAINTS) > /dev/null

# PICTURES (OpenROAD, which reads DEF but not the router's database)
$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/9_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
$(FLOW_DIR)/reports/final.png:
	PICTURE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_final.log; exit 1; }

# GDS (KLayout), with the kit's cell and SRAM layouts in place of their LEF views
$(FLOW_DIR)/final.gds:
	klayout -zz -r flow/stream.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd top=fretwork \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" \
	  -rd layouts="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(FLOW_DIR)/stream.log 2>&1 || { tail -20 $(FLOW_DIR)/stream.log; exit 1; }
	tail -1 $(FLOW_DIR)/stream.log

# EQUIVALENCE (eqcheck)
# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with its inputs one below.
$(BUILD)/equivalence/passed: tools/eqcheck/job.yaml $(NETLIST)
	mkdir -p $(BUILD)/equivalence
	set -e; work=$$(realpath $(BUILD)/equivalence); rm -rf $$work/in $$work/passed; mkdir -p $$work/in; \
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $$work/in/; \
	cp $(FLOW_DIR)/ci/fretwork_noscan.v $$work/in/netlist.v; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	sed -e 's|@CELL_LIB@|$(SLOW_CELL_LIB)|' -e 's|@SRAM_LIB@|$(SLOW_SRAM_LIB)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $$work/job.yaml; \
	cd $$work && status=0 && eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	tail -3 eqcheck.log; test $$status -eq 0
	touch $@

include tools/power.mk

# UNIT COUNT (gatesyn)
# synth.tcl runs twice in folders of its own: once with every module kept, which counts each unit, and once
# flat, which repeats the flow's netlist for comparison.
UNIT_DIR := $(BUILD)/unit_count
UNIT_COUNT := python3 scripts/unit_count.py --liberty $(SLOW_CELL_LIB)

.PHONY: unit-count test-unit-count

unit-count: $(UNIT_DIR)/units.txt
	cat $<

$(UNIT_DIR)/%/instances.tsv: $(RTL_LIST) $(RTL_SOURCES) constraints/func.sdc $(CONSTRAINTS) tools/synth.tcl \
  tools/unit_count.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/unit_count.tcl $(RTL_LIST) $(@D) constraints/func.sdc $(THREADS) $* \
	  > $(@D)/synth.log 2>&1 || { grep -v "^Note:" $(@D)/synth.log | tail -20; exit 1; }
	grep "FLOW-040" $(@D)/synth.log

$(UNIT_DIR)/units.txt: $(UNIT_DIR)/kept/instances.tsv $(UNIT_DIR)/flat/instances.tsv scripts/unit_count.py
	$(UNIT_COUNT) --kept $(UNIT_DIR)/kept --flat $(UNIT_DIR)/flat > $@

# The count must fail on a flat count report that lacks the top's section, and on one with a cut line.
test-unit-count: $(UNIT_DIR)/unit_counts_other_top/rejected $(UNIT_DIR)/unit_counts_cut_line/rejected

$(UNIT_DIR)/unit_counts_other_top/rejected: MESSAGE := no section for fretwork
$(UNIT_DIR)/unit_counts_cut_line/rejected: MESSAGE := unparsed line
$(UNIT_DIR)/%/rejected: tests/cases/%.txt $(UNIT_DIR)/kept/instances.tsv $(UNIT_DIR)/flat/instances.tsv \
  scripts/unit_count.py
	rm -rf $(@D) && mkdir -p $(@D)/flat
	ln -s $(abspath $(UNIT_DIR))/flat/instances.tsv $(@D)/flat/instances.tsv
	cp $< $(@D)/flat/cell_counts.txt
	$(UNIT_COUNT) --kept $(UNIT_DIR)/kept --flat $(@D)/flat > $(@D)/count.txt 2>&1; test $$? -eq 1
	grep "^FAIL: .*$(MESSAGE)" $(@D)/count.txt
	touch $@
