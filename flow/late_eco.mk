# Late ECO of dda_chip on the signed-off database, included by the top-level Makefile

ECO_RTL_PATCH := eco/saturate_rtl.patch
ECO_MODEL_PATCH := eco/saturate_model.patch
ECO_RTL := build/eco/rtl
ECO_SRC := build/eco/src
ECO_DIR := $(BUILD_DIR)/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL_FILES := $(addprefix build/eco/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/dda_chip_eco.toml
ECO_SIGNOFF_OUT := build/signoff/late_eco
ECO_OWN_OUT := build/signoff/late_eco_own

# The ECO's layout runs beside the base sign-off, on a thread count of
# its own, fixed so that its routes repeat
ECO_THREADS := 6

eco_stage = $(1) > $(ECO_LOGS)/$(2).log 2>&1 || (tail -n 25 $(ECO_LOGS)/$(2).log; false)

# The rounds, the final step and the stream-out are the base flow's
# scripts run on the ECO's own folder
eco_openroad = BUILD_DIR=$(ECO_DIR) openroad -exit -no_init -threads $(ECO_THREADS)

.PHONY: late-eco late-eco-source late-eco-synth late-eco-gds late-eco-own-checks late-eco-signoff late-eco-mutants late-eco-picture late-eco-clean

late-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v build/eco/design.json
late-eco-source: build/eco/design.json
late-eco-synth: $(ECO_DIR)/synth.v
late-eco-gds: $(ECO_DIR)/final.gds

# Patched copies of the sources
# The RTL has a copy of its own, so that a change to the model, cases or
# bench does not resynthesize the ECO. The bench runs from the project's
# root, so the copy's design.json and bench name their files from there,
# and sign-off reads the patched RTL, model and cases.
$(ECO_RTL)/.patched: $(ECO_RTL_PATCH) $(RTL_FILES)
	rm -rf $(ECO_RTL)
	mkdir -p build/eco
	cp -a rtl $(ECO_RTL)
	cd build/eco && patch -p1 --forward --batch < $(CURDIR)/$(ECO_RTL_PATCH)
	touch $@

build/eco/design.json: $(ECO_RTL)/.patched $(ECO_MODEL_PATCH) flow/late_eco.mk design.json $(shell git ls-files model tests tb)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a model tests tb design.json $(ECO_SRC)
	ln -s ../rtl $(ECO_SRC)/rtl
	cd $(ECO_SRC) && patch -p1 --forward --batch < $(CURDIR)/$(ECO_MODEL_PATCH)
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	    moved = lambda path: root + "/" + path; \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = [moved(path) for path in bench["files"]]; \
	    bench["data"] = [moved(path) for path in bench["data"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2); \
	    bench_path = root + "/tb/dda_chip_tb.sv"; text = open(bench_path).read(); \
	    assert text.count("\"tests/cases/\"") == 1, "no single case folder in the bench"; \
	    open(bench_path, "w").write(text.replace("\"tests/cases/\"", "\"" + moved("tests/cases/") + "\""))' \
	    $(ECO_SRC) $@

# The base flow's synthesis of the patched RTL, with its numbered names
# kept apart from the base netlist's
$(ECO_DIR)/synth/synth.v: $(ECO_RTL)/.patched flow/synth.tcl flow/settings.mk $(SRAM_LIBS)
	mkdir -p $(ECO_LOGS) $(ECO_DIR)/synth
	$(call eco_stage,BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl,synth)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/synth.v scripts/eco_names.py
	$(call eco_stage,python3 scripts/eco_names.py $(BUILD_DIR)/synth.v $< $@.partial,names)
	mv $@.partial $@

# New cells, placed and connected, with every base cell locked
$(ECO_DIR)/6_patch.odb: $(BUILD_DIR)/final.odb flow/late_eco.tcl flow/late_eco_region.tcl $(STAGE_SCRIPTS)
	mkdir -p $(ECO_LOGS)
	$(call eco_stage,BASE_DB=$(BUILD_DIR)/final.odb BASE_CHAINS=$(BUILD_DIR)/scan_chains.tsv \
	    $(eco_openroad) flow/late_eco.tcl,late_eco)

# Hold is repaired only on paths through the ECO's own cells, beside them,
# so that no base cell changes and the new cells stay in the stack channels.
ECO_CELLS := late_eco_*

# Two rounds, each on the extraction of the routes before it
$(ECO_DIR)/6_patch.slow.spef: $(ECO_DIR)/6_patch.odb flow/extract.tcl
	$(call eco_stage,EXTRACT_DB=6_patch $(eco_openroad) flow/extract.tcl,extract)

$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/6_patch.slow.spef flow/eco.tcl flow/hold.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call eco_stage,ECO_IN=6_patch ECO_OUT=7_eco ECO_HOLD_CELLS='$(ECO_CELLS)' $(eco_openroad) flow/eco.tcl,eco)

$(ECO_DIR)/7_eco.slow.spef: $(ECO_DIR)/7_eco.odb flow/extract.tcl
	$(call eco_stage,EXTRACT_DB=7_eco $(eco_openroad) flow/extract.tcl,extract_eco)

$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/7_eco.slow.spef flow/eco.tcl flow/hold.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(call eco_stage,ECO_IN=7_eco ECO_OUT=8_eco ECO_HOLD_CELLS='$(ECO_CELLS)' $(eco_openroad) flow/eco.tcl,eco2)

$(ECO_DIR)/final.odb: $(ECO_DIR)/8_eco.odb flow/final.tcl
	$(call eco_stage,$(eco_openroad) flow/final.tcl,final)

$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

# Stream-out, with the base run's seal ring
$(ECO_DIR)/stream.json: $(ECO_DIR)/final.odb flow/gds.tcl
	$(call eco_stage,$(eco_openroad) flow/gds.tcl,stream)

$(ECO_DIR)/final.gds: $(ECO_DIR)/stream.json $(BUILD_DIR)/sealring.gds flow/gds.py flow/fill.py $(GDS_LIBRARIES)
	$(call eco_stage,klayout -zz -r flow/gds.py \
	    -rd def=$(ECO_DIR)/stream.def -rd facts=$< -rd seal=$(BUILD_DIR)/sealring.gds \
	    -rd lyt=$(KLAYOUT_TECH)/tech/sg13g2.lyt -rd map=$(KLAYOUT_TECH)/tech/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	    -rd top=$(DESIGN) -rd workers=$(ECO_THREADS) -rd output=$@.partial,gds)
	mv $@.partial $@

late-eco-signoff: late-eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

# The base's own checks on the ECO database and the patched RTL, and the
# check that every new cell lies in the stack channels
late-eco-own-checks:
	mkdir -p $(ECO_OWN_OUT)
	tests/scan/run.sh $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.tsv $(ECO_OWN_OUT)/scan > $(ECO_OWN_OUT)/scan.log 2>&1; \
	    echo $$? > $(ECO_OWN_OUT)/scan.status; tail -n 1 $(ECO_OWN_OUT)/scan.log
	tests/four_state/run.sh $(ECO_RTL) $(ECO_OWN_OUT)/four_state > $(ECO_OWN_OUT)/four-state.log 2>&1; \
	    echo $$? > $(ECO_OWN_OUT)/four-state.status; tail -n 1 $(ECO_OWN_OUT)/four-state.log
	openroad -exit -no_init -python scripts/check_em.py $(ECO_SIGNOFF_OUT)/ir $(ECO_DIR)/final.odb > $(ECO_OWN_OUT)/em.log 2>&1; \
	    echo $$? > $(ECO_OWN_OUT)/em.status; grep -v '^swig' $(ECO_OWN_OUT)/em.log | tail -n 1
	openroad -exit -no_init -python scripts/check_targets.py $(ECO_DIR)/final.odb $(BUILD_DIR)/1_floorplan.odb \
	    > $(ECO_OWN_OUT)/targets.log 2>&1; \
	    echo $$? > $(ECO_OWN_OUT)/targets.status; grep -v '^swig' $(ECO_OWN_OUT)/targets.log | tail -n 1
	ECO_CHECK_DB=$(ECO_DIR)/final.odb BASE_DB=$(BUILD_DIR)/final.odb openroad -exit -no_init flow/late_eco_region.tcl \
	    > $(ECO_OWN_OUT)/region.log 2>&1; \
	    echo $$? > $(ECO_OWN_OUT)/region.status; tail -n 1 $(ECO_OWN_OUT)/region.log
	$(call clock_tree,$(ECO_DIR)/final.odb,$(ECO_SIGNOFF_OUT),$(ECO_OWN_OUT))
	$(call power_groups,$(ECO_DIR)/final.odb,$(ECO_SIGNOFF_OUT),$(ECO_OWN_OUT))

# The benches on deliberate bugs of the saturation logic, which the
# signoff command's own mutant draw does not reach
late-eco-mutants: build/eco/design.json
	tests/eco_mutants/run.sh build/eco_mutants

# The chip, and lane 0's stack channel with the new cells highlighted
late-eco-picture: $(ECO_DIR)/final.odb
	ECO_DIR=$(ECO_DIR) PICTURE=runs/layout-eco.png PICTURE_REGION=runs/late-eco-channel.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui flow/picture_eco.tcl > $(ECO_LOGS)/picture.log 2>&1

late-eco-clean:
	rm -rf $(ECO_DIR) build/eco
