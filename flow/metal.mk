# Metal revision of the late-ECO chip, included by the top-level Makefile
#
# The late-ECO chip's own ID, 0xDDA2, made in metal on its routed
# database: spare gates take the change, no cell is added, removed,
# resized or moved, and only the changed nets are routed again.

METAL_RTL_PATCH := eco/chip_id_rtl.patch
METAL_MODEL_PATCH := eco/chip_id_model.patch
METAL_RTL := build/metal/rtl
METAL_SRC := build/metal/src
METAL_DIR := $(BUILD_DIR)/metal
METAL_LOGS := $(METAL_DIR)/logs
METAL_REPORTS := $(METAL_DIR)/reports
METAL_RTL_FILES := $(patsubst build/eco/%,build/metal/%,$(ECO_RTL_FILES))
METAL_SIGNOFF_CONFIG := signoff/dda_chip_metal.toml
METAL_SIGNOFF_OUT := build/signoff/metal
METAL_OWN_OUT := build/signoff/metal_own
# Release 1.1's late-ECO GDS, by layer, outside the metal layers
BASE_LAYER_DIGEST := signoff/late_eco_base_layers.tsv

# Fixed thread count, so that the routes repeat
METAL_THREADS := 6

metal_stage = $(1) > $(METAL_LOGS)/$(2).log 2>&1 || (tail -n 25 $(METAL_LOGS)/$(2).log; false)
metal_openroad = BUILD_DIR=$(METAL_DIR) openroad -exit -no_init -threads $(METAL_THREADS)

.PHONY: metal metal-source metal-own-checks metal-signoff metal-clean

metal: $(METAL_DIR)/final.gds $(METAL_DIR)/synth.v build/metal/design.json $(METAL_DIR)/xor.ok
metal-source: build/metal/design.json

# Twice-patched copies: the late ECO's, then the ID
$(METAL_RTL)/.patched: $(ECO_RTL)/.patched $(METAL_RTL_PATCH)
	rm -rf $(METAL_RTL)
	mkdir -p build/metal
	cp -a $(ECO_RTL) $(METAL_RTL)
	rm -f $(METAL_RTL)/.patched
	cd build/metal && patch -p1 --forward --batch < $(CURDIR)/$(METAL_RTL_PATCH)
	touch $@

build/metal/design.json: $(METAL_RTL)/.patched build/eco/design.json $(METAL_MODEL_PATCH) flow/metal.mk
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -a $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/tb $(ECO_SRC)/design.json $(METAL_SRC)
	ln -s ../rtl $(METAL_SRC)/rtl
	cd $(METAL_SRC) && patch -p1 --forward --batch < $(CURDIR)/$(METAL_MODEL_PATCH)
	test "$$(grep -c '"$(ECO_SRC)/tests/cases/"' $(METAL_SRC)/tb/dda_chip_tb.sv)" = 1
	sed -i 's#$(ECO_SRC)/#$(METAL_SRC)/#g' $(METAL_SRC)/tb/dda_chip_tb.sv $(METAL_SRC)/design.json
	sed 's#$(ECO_SRC)/#$(METAL_SRC)/#g' build/eco/design.json > $@.partial
	mv $@.partial $@

# Synthesis of the twice-patched RTL, named after the late ECO's netlist,
# for the equivalence check
$(METAL_DIR)/synth/synth.v: $(METAL_RTL)/.patched flow/synth.tcl flow/settings.mk $(SRAM_LIBS)
	mkdir -p $(METAL_LOGS) $(METAL_DIR)/synth
	$(call metal_stage,BUILD_DIR=$(METAL_DIR)/synth RTL_FILES="$(METAL_RTL_FILES)" yosys -c flow/synth.tcl,synth)

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth/synth.v $(ECO_DIR)/synth.v scripts/eco_names.py
	$(call metal_stage,python3 scripts/eco_names.py $(ECO_DIR)/synth.v $< $@.partial,names)
	mv $@.partial $@

# The rebuilt late-ECO GDS must carry release 1.1's base layers
$(METAL_DIR)/digest.ok: $(ECO_DIR)/final.gds $(BASE_LAYER_DIGEST) scripts/base_layers.py
	mkdir -p $(METAL_LOGS)
	$(call metal_stage,$(PYTHON_EXE) scripts/base_layers.py check $< $(DESIGN) $(BASE_LAYER_DIGEST),digest)
	touch $@

# The change, found in the late-ECO netlist and made on spare gates, then
# the changed nets routed alone in a scratch session, every other net held.
# A pin that the router cannot reach cleanly past the held wires is
# avoided in the next attempt's plan.
METAL_ATTEMPTS := 3

$(METAL_DIR)/wires.json: $(METAL_DIR)/digest.ok $(METAL_REPORTS)/timing_before_slow.tsv $(METAL_RTL)/.patched \
    flow/metal_eco.py flow/metal_route.py
	mkdir -p $(METAL_REPORTS)
	rm -f $(METAL_DIR)/avoid.txt $@ $(METAL_LOGS)/attempts.log $(METAL_LOGS)/route_*.log
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
	    echo "attempt $$attempt" >> $(METAL_LOGS)/attempts.log; \
	    $(call metal_stage,METAL_IN=$(ECO_DIR)/final.odb METAL_OUT=$(METAL_DIR)/patch.odb METAL_DEF=$(METAL_DIR)/patch.def \
	        METAL_REPORT=$(METAL_REPORTS)/metal_plan.txt METAL_NETS=$(METAL_DIR)/changed_nets.txt \
	        METAL_AVOID=$(METAL_DIR)/avoid.txt METAL_SLACK=$(METAL_DIR)/pin_slack.tsv \
	        LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	        RTL_BEFORE=$(ECO_RTL)/reg_file.sv RTL_AFTER=$(METAL_RTL)/reg_file.sv \
	        $(metal_openroad) -python flow/metal_eco.py,plan) || exit 1; \
	    if $(call metal_stage,METAL_PASS=from_spares METAL_DEF=$(METAL_DIR)/patch.def METAL_NETS=$(METAL_DIR)/changed_nets.txt \
	        METAL_WIRES=$@.partial METAL_REPORTS=$(METAL_REPORTS) METAL_AVOID=$(METAL_DIR)/avoid.txt \
	        THREADS=$(METAL_THREADS) $(metal_openroad) -python flow/metal_route.py,route_from_spares) \
	    && $(call metal_stage,METAL_PASS=to_spares METAL_DEF=$@.partial.first.def METAL_NETS=$(METAL_DIR)/changed_nets.txt \
	        METAL_WIRES=$@.partial METAL_REPORTS=$(METAL_REPORTS) METAL_AVOID=$(METAL_DIR)/avoid.txt \
	        THREADS=$(METAL_THREADS) $(metal_openroad) -python flow/metal_route.py,route_to_spares); then \
	        mv $@.partial $@; rm -f $@.partial.first $@.partial.first.def; break; \
	    fi; \
	    for pass in from_spares to_spares; do \
	        test ! -f $(METAL_LOGS)/route_$$pass.log || mv $(METAL_LOGS)/route_$$pass.log $(METAL_LOGS)/route_$${pass}_attempt$$attempt.log; \
	    done; \
	done; \
	test -f $@

$(METAL_DIR)/final.odb: $(METAL_DIR)/wires.json flow/metal_splice.py flow/metal_final.tcl
	$(call metal_stage,METAL_PATCH=$(METAL_DIR)/patch.odb METAL_WIRES=$< METAL_OUT=$(METAL_DIR)/splice.odb \
	    METAL_WIRE_REPORT=$(METAL_REPORTS)/metal_wires.tsv \
	    $(metal_openroad) -python flow/metal_splice.py,splice)
	$(call metal_stage,$(metal_openroad) flow/metal_final.tcl,final)

$(METAL_DIR)/final.v: $(METAL_DIR)/final.odb

# Timing before and after, on the flow's extraction of each database
$(METAL_DIR)/before.odb: $(ECO_DIR)/final.odb
	mkdir -p $(METAL_LOGS)
	ln -sf ../eco/final.odb $@

$(METAL_DIR)/%.slow.spef: $(METAL_DIR)/%.odb flow/extract.tcl
	mkdir -p $(METAL_LOGS)
	$(call metal_stage,EXTRACT_DB=$* $(metal_openroad) flow/extract.tcl,extract_$*)

metal_timing = $(call metal_stage,DATABASE=$(METAL_DIR)/$(1).odb SPEF=$(METAL_DIR)/$(1).$(2).spef \
	LIBERTY="$(3)" SDC_FILE=constraints/func.sdc CORNER=$(2) CHANGED=$(METAL_DIR)/changed_nets.txt \
	TIMING_OUT=$(METAL_REPORTS)/timing_$(1)_$(2).tsv $(4) $(metal_openroad) flow/metal_timing.tcl,timing_$(1)_$(2))

# Before the change: endpoints, clock pins, and the slack through every
# pin, which the plan reads. The changed nets are not known yet, so no
# endpoint is marked as reached here; the comparison takes the marks of
# the table after the change.
$(METAL_REPORTS)/timing_before_slow.tsv: $(METAL_DIR)/before.slow.spef flow/metal_timing.tcl $(SDC_FILES)
	mkdir -p $(METAL_REPORTS)
	touch $(METAL_DIR)/changed_nets.txt
	$(call metal_timing,before,slow,$(SLOW_LIBS),PIN_SLACK_OUT=$(METAL_DIR)/pin_slack.tsv)

# Nets that the changed nets' wires couple to, before or after: their
# endpoints move with the new wires' coupling and are judged by their slack
$(METAL_DIR)/coupled_nets.txt: $(METAL_DIR)/before.slow.spef $(METAL_DIR)/final.slow.spef flow/metal_coupled.py
	$(call metal_stage,python3 flow/metal_coupled.py $(METAL_DIR)/changed_nets.txt $@.partial $(filter %.spef,$^),coupled)
	mv $@.partial $@

$(METAL_DIR)/timing.ok: $(METAL_REPORTS)/timing_before_slow.tsv $(METAL_DIR)/final.slow.spef $(METAL_DIR)/coupled_nets.txt \
    flow/metal_timing.tcl flow/metal_compare.py $(SDC_FILES)
	$(call metal_timing,final,slow,$(SLOW_LIBS),COUPLED=$(METAL_DIR)/coupled_nets.txt)
	$(call metal_timing,before,fast,$(FAST_LIBS),COUPLED=$(METAL_DIR)/coupled_nets.txt)
	$(call metal_timing,final,fast,$(FAST_LIBS),COUPLED=$(METAL_DIR)/coupled_nets.txt)
	$(call metal_stage,python3 flow/metal_compare.py $(METAL_REPORTS)/metal_timing.txt \
	    $(addprefix $(METAL_REPORTS)/timing_,before_slow.tsv final_slow.tsv before_fast.tsv final_fast.tsv),compare)
	touch $@

# Stream-out, with the base run's seal ring; fill is drawn again on every
# layer, and the XOR holds all but the metal layers to the late ECO's GDS
$(METAL_DIR)/stream.json: $(METAL_DIR)/final.odb $(METAL_DIR)/timing.ok flow/gds.tcl
	$(call metal_stage,$(metal_openroad) flow/gds.tcl,stream)

$(METAL_DIR)/final.gds: $(METAL_DIR)/stream.json $(BUILD_DIR)/sealring.gds flow/gds.py flow/fill.py $(GDS_LIBRARIES)
	$(call metal_stage,klayout -zz -r flow/gds.py \
	    -rd def=$(METAL_DIR)/stream.def -rd facts=$< -rd seal=$(BUILD_DIR)/sealring.gds \
	    -rd lyt=$(KLAYOUT_TECH)/tech/sg13g2.lyt -rd map=$(KLAYOUT_TECH)/tech/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	    -rd top=$(DESIGN) -rd workers=$(METAL_THREADS) -rd output=$@.partial,gds)
	mv $@.partial $@

$(METAL_DIR)/xor.ok: $(METAL_DIR)/final.gds $(ECO_DIR)/final.gds scripts/base_layers.py
	$(call metal_stage,$(PYTHON_EXE) scripts/base_layers.py xor $(ECO_DIR)/final.gds $< $(DESIGN),xor)
	touch $@

metal-signoff: metal
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT)

# The late-ECO chip's own checks on the metal revision: its scan chains,
# the twice-patched RTL, and the metal build's own stage checks
metal-own-checks:
	mkdir -p $(METAL_OWN_OUT)
	tests/scan/run.sh $(METAL_DIR)/final.v $(ECO_DIR)/scan_chains.tsv $(METAL_OWN_OUT)/scan > $(METAL_OWN_OUT)/scan.log 2>&1; \
	    echo $$? > $(METAL_OWN_OUT)/scan.status; tail -n 1 $(METAL_OWN_OUT)/scan.log
	$(METAL_SRC)/tests/four_state/run.sh $(METAL_RTL) $(METAL_OWN_OUT)/four_state > $(METAL_OWN_OUT)/four-state.log 2>&1; \
	    echo $$? > $(METAL_OWN_OUT)/four-state.status; tail -n 1 $(METAL_OWN_OUT)/four-state.log
	openroad -exit -no_init -python scripts/check_em.py $(METAL_SIGNOFF_OUT)/ir $(METAL_DIR)/final.odb > $(METAL_OWN_OUT)/em.log 2>&1; \
	    echo $$? > $(METAL_OWN_OUT)/em.status; grep -v '^swig' $(METAL_OWN_OUT)/em.log | tail -n 1
	openroad -exit -no_init -python scripts/check_targets.py $(METAL_DIR)/final.odb $(BUILD_DIR)/1_floorplan.odb \
	    > $(METAL_OWN_OUT)/targets.log 2>&1; \
	    echo $$? > $(METAL_OWN_OUT)/targets.status; grep -v '^swig' $(METAL_OWN_OUT)/targets.log | tail -n 1
	$(call clock_tree,$(METAL_DIR)/final.odb,$(METAL_SIGNOFF_OUT),$(METAL_OWN_OUT))
	$(call power_groups,$(METAL_DIR)/final.odb,$(METAL_SIGNOFF_OUT),$(METAL_OWN_OUT))
	for check in digest:digest timing:compare xor:xor; do \
	    test -f $(METAL_DIR)/$${check%%:*}.ok; echo $$? > $(METAL_OWN_OUT)/$${check%%:*}.status; \
	    echo "metal $${check%%:*}: $$(tail -n 1 $(METAL_LOGS)/$${check#*:}.log 2>/dev/null || echo 'no log')"; \
	done

metal-clean:
	rm -rf $(METAL_DIR) build/metal

# The kit's antenna deck made strict as the tool's closing notes give it:
# a gate counts as protected only by a diode, not by a driver that only a
# higher metal joins. It runs for over half an hour, so it is a target of
# its own, on the metal revision's GDS and, for comparison, the late ECO's.
STRICT_ANTENNA_DECK := build/metal/strict_antenna.drc
KIT_RULE_DECKS := $(KLAYOUT_TECH)/tech/drc/rule_decks

$(STRICT_ANTENNA_DECK): $(KIT_RULE_DECKS)/antenna.drc
	mkdir -p build/metal
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -ge 3

# The deck writes its report beside the GDS unless the path is absolute,
# and exits 0 when it cannot write it, so the report's presence is checked
strict_antenna = rm -f $(CURDIR)/$(METAL_OWN_OUT)/antenna_$(2).lyrdb; \
	$(KIT_KLAYOUT) -b -r $(CURDIR)/$(STRICT_ANTENNA_DECK) -rd input=$(CURDIR)/$(1) -rd topcell=$(DESIGN) \
	-rd report=$(CURDIR)/$(METAL_OWN_OUT)/antenna_$(2).lyrdb > $(METAL_OWN_OUT)/antenna_$(2).log 2>&1; \
	status=$$?; test -s $(METAL_OWN_OUT)/antenna_$(2).lyrdb || status=1; echo $$status > $(METAL_OWN_OUT)/antenna_$(2).status; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(sys.argv[2] + ": " + str(len(re.findall("<item>", text))) + " antenna items in the strict deck")' \
	    $(METAL_OWN_OUT)/antenna_$(2).lyrdb $(2) >> $(METAL_OWN_OUT)/antenna.txt

.PHONY: metal-antenna-deck

metal-antenna-deck: $(STRICT_ANTENNA_DECK)
	mkdir -p $(METAL_OWN_OUT)
	rm -f $(METAL_OWN_OUT)/antenna.txt
	$(call strict_antenna,$(METAL_DIR)/final.gds,metal) & \
	$(call strict_antenna,$(ECO_DIR)/final.gds,late_eco) & \
	wait
	cat $(METAL_OWN_OUT)/antenna.txt
	test "$$(cat $(METAL_OWN_OUT)/antenna_metal.status $(METAL_OWN_OUT)/antenna_late_eco.status)" = "$$(printf '0\n0')"

# The plan's own checks seen to fail on seeded faults
.PHONY: metal-plan-test

metal-plan-test: $(ECO_DIR)/final.odb $(METAL_REPORTS)/timing_before_slow.tsv $(METAL_RTL)/.patched
	tests/metal/plan_test.sh $(ECO_DIR)/final.odb $(METAL_DIR)/pin_slack.tsv \
	    $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_RTL)/reg_file.sv $(METAL_RTL)/reg_file.sv \
	    $(METAL_DIR)/plan_test

# The timing comparison seen to fail: the built tables with one figure
# moved at a time
.PHONY: metal-compare-test

metal-compare-test: $(METAL_DIR)/timing.ok
	python3 tests/metal/compare_test.py $(METAL_REPORTS) $(METAL_DIR)/compare_test

# The changed nets over the part of the chip they cross
.PHONY: metal-picture

metal-picture: $(METAL_DIR)/final.odb
	METAL_DIR=$(METAL_DIR) PICTURE=runs/layout-metal.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui flow/picture_metal.tcl > $(METAL_LOGS)/picture.log 2>&1
