# Implementation flow for dda_chip, included by the top-level Makefile

include flow/settings.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

OPENROAD := openroad -exit -no_init -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs

# Runs a stage with its log, and shows the log's end if the stage fails
run_stage = $(1) > $(LOGS)/$(2).log 2>&1 || (tail -n 25 $(LOGS)/$(2).log; false)
SDC_FILES := constraints/func.sdc constraints/test.sdc constraints/shift.sdc constraints/capture.sdc
SRAM_LIBS := $(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
STAGE_SCRIPTS := flow/settings.mk flow/libraries.tcl flow/layer_rc.tcl $(SRAM_LIBS)

.PHONY: synth floorplan pdn place cts grt route eco final forwarded cts-checks early check-floorplan picture picture-routed flow-clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/final.odb

$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(SRAM_VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

$(BUILD_DIR)/synth.v: flow/synth.tcl flow/settings.mk design.json $(RTL_FILES) $(SRAM_LIBS)
	mkdir -p $(LOGS)
	$(call run_stage,yosys -c flow/synth.tcl,synth)

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_pdn.odb flow/place.tcl flow/spares.tcl flow/scan.tcl flow/id_cells.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/clock_checks.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)

$(BUILD_DIR)/5_grt.odb: $(BUILD_DIR)/4_cts.odb flow/grt.tcl flow/hold.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,$(OPENROAD) flow/grt.tcl,grt)

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_grt.odb flow/route.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)

$(BUILD_DIR)/6_route.slow.spef: $(BUILD_DIR)/6_route.odb flow/extract.tcl
	$(call run_stage,EXTRACT_DB=6_route $(OPENROAD) flow/extract.tcl,extract)

# Two ECO rounds, the second on the extraction of the first's routes
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/6_route.slow.spef flow/eco.tcl flow/hold.tcl flow/clock_checks.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,ECO_IN=6_route ECO_OUT=7_eco $(OPENROAD) flow/eco.tcl,eco)

$(BUILD_DIR)/7_eco.slow.spef: $(BUILD_DIR)/7_eco.odb flow/extract.tcl
	$(call run_stage,EXTRACT_DB=7_eco $(OPENROAD) flow/extract.tcl,extract_eco)

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/7_eco.slow.spef flow/eco.tcl flow/hold.tcl flow/clock_checks.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,ECO_IN=7_eco ECO_OUT=8_eco $(OPENROAD) flow/eco.tcl,eco2)

# Forwarded ports of the stages, one corner a session
FORWARDED_REPORTS := $(foreach stage,4_cts 5_grt 6_route 7_eco,$(BUILD_DIR)/reports/$(stage)_forwarded.txt)

forwarded: $(FORWARDED_REPORTS)

$(BUILD_DIR)/reports/%_forwarded.txt: $(BUILD_DIR)/%.odb flow/forwarded.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call run_stage,STAGE_DB=$* CORNER=slow $(OPENROAD) flow/forwarded.tcl,$*_forwarded_slow)
	$(call run_stage,STAGE_DB=$* CORNER=fast $(OPENROAD) flow/forwarded.tcl,$*_forwarded_fast)
	cat $(BUILD_DIR)/reports/$*_forwarded_slow.txt $(BUILD_DIR)/reports/$*_forwarded_fast.txt > $@

$(BUILD_DIR)/reports/6_route_forwarded.txt: $(BUILD_DIR)/6_route.slow.spef
$(BUILD_DIR)/reports/7_eco_forwarded.txt: $(BUILD_DIR)/7_eco.slow.spef

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/8_eco.odb flow/final.tcl
	$(call run_stage,$(OPENROAD) flow/final.tcl,final)

$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

# The clock-tree stage's checks on its database, as built and with each
# planted fault, which must fail
cts-checks: $(BUILD_DIR)/4_cts.odb
	tests/cts/run.sh $(BUILD_DIR)/4_cts.odb build/cts_checks

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/dda_chip.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -exit -no_init -python scripts/check_floorplan.py $(BUILD_DIR)/3_place.odb

# The pictures need the GUI, which runs without a display here
picture: $(BUILD_DIR)/3_place.odb
	PICTURE=runs/placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture-routed: $(BUILD_DIR)/final.odb
	PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1

flow-clean:
	rm -rf $(BUILD_DIR)

include flow/gds.mk
