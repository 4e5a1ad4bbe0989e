# Dutar-DDA build and check targets

SIGNOFF_CONFIG := signoff/dda_chip.toml
THREADS ?= 8

.PHONY: own-check-faults all cases model-test bench four-state unit proof freeze-equiv gating-proof base-layers-test ci signoff own-checks clean

all: place

# Sources keep the date at which their content was first seen, so a new
# checkout rebuilds only the stages whose inputs changed
CONTENT_DATES := $(shell python3 scripts/content_mtimes.py)

include flow/flow.mk
include flow/late_eco.mk
include flow/metal.mk
include flow/handoff.mk

# Reference model and bench cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# Function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# No control output unknown after reset, in four-state simulation
four-state:
	tests/four_state/run.sh

# Unit and directed benches, one after the other. Every bench runs even if
# an earlier one fails, and the last line lists those that failed.
# The FFT bench runs once more with one twiddle entry of its reference off
# by one step, and must then fail.
UNIT_OUT := build/unit
UNIT_BENCHES := adc_reset detect_stack fft_engine io

unit:
	rm -rf $(addprefix $(UNIT_OUT)/,$(UNIT_BENCHES))
	mkdir -p $(addprefix $(UNIT_OUT)/,$(UNIT_BENCHES))
	tests/unit/adc_reset/run.sh $(UNIT_OUT)/adc_reset > $(UNIT_OUT)/adc_reset/run.log 2>&1; \
	    echo $$? > $(UNIT_OUT)/adc_reset/status; cat $(UNIT_OUT)/adc_reset/run.log
	tests/unit/detect_stack/run.sh $(UNIT_OUT)/detect_stack > $(UNIT_OUT)/detect_stack/run.log 2>&1; \
	    echo $$? > $(UNIT_OUT)/detect_stack/status; cat $(UNIT_OUT)/detect_stack/run.log
	python3 tests/unit/fft_engine/run.py --work $(UNIT_OUT)/fft_engine > $(UNIT_OUT)/fft_engine/run.log 2>&1; \
	    echo $$? > $(UNIT_OUT)/fft_engine/status; cat $(UNIT_OUT)/fft_engine/run.log
	python3 tests/unit/fft_engine/run.py --work $(UNIT_OUT)/fft_engine/fault --fault twiddle > $(UNIT_OUT)/fft_engine/fault.log 2>&1; \
	    if [ $$? != 0 ] && grep -q "outputs differ from the reference" $(UNIT_OUT)/fft_engine/fault.log; then \
	    echo "PASS fft_engine: the twiddle fault is caught ($$(grep -c FAIL $(UNIT_OUT)/fft_engine/fault.log) FAIL lines)"; \
	    else echo "FAIL fft_engine: the twiddle fault was not caught"; echo 1 > $(UNIT_OUT)/fft_engine/status; fi
	tests/unit/io/run.sh $(UNIT_OUT)/io > $(UNIT_OUT)/io/run.log 2>&1; \
	    echo $$? > $(UNIT_OUT)/io/status; cat $(UNIT_OUT)/io/run.log
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	    [ "$$(cat $(UNIT_OUT)/$$bench/status)" = 0 ] || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "UNIT BENCHES FAILED:$$failed"; false; else echo "UNIT BENCHES PASSED"; fi

# SymbiYosys proofs that four survivors of the mutant draw, and one mutant
# that it sets aside without proof, change no output,
# and that the late ECO's overflow needs no addend_top. The ECO proofs read
# the patched copy of the RTL, and the fft_engine and detect_stack proofs
# a mutant made here.
# Every proof runs even if an earlier one fails, and one that fails, ends
# undecided or cannot run fails the target.
PROOF_OUT := build/formal
PROOFS := adc_capture_reset fifo_abort fft_engine_capture_abort ref_gate_timing stack_lane_overflow power_square_limit detect_stack_steer_open
CORE_PROOFS := loop_coast ref_gate capture_abort abort_queue command_queue command_queue_cover

proof: $(ECO_RTL)/.patched
	@command -v sby > /dev/null || { echo "FAIL proof: sby is not installed"; false; }
	mkdir -p $(PROOF_OUT)
	sed -e 's/^module fft_engine #(/module fft_engine_capture_abort #(/' \
	    -e 's/ && word_wanted && !capture_abort;/ \&\& word_wanted;/' rtl/fft_engine.sv > $(PROOF_OUT)/fft_engine_capture_abort.sv
	@test "$$(diff rtl/fft_engine.sv $(PROOF_OUT)/fft_engine_capture_abort.sv | grep -c '^>')" = 2 \
	    || { echo "FAIL proof: the capture_abort mutant of fft_engine was not made"; false; }
	sed -e 's/^module detect_stack (/module detect_stack_release (/' \
	    -e "s/\.enable      (valid_0),/.enable      (1'b1),/" rtl/detect_stack.sv > $(PROOF_OUT)/detect_stack_steer_open.sv
	@test "$$(diff rtl/detect_stack.sv $(PROOF_OUT)/detect_stack_steer_open.sv | grep -c '^>')" = 2 \
	    || { echo "FAIL proof: the open data_1 gate mutant of detect_stack was not made"; false; }
	@failed=""; export PROOF_OUT="$(PROOF_OUT)"; \
	for proof in $(PROOFS) $(addprefix core_control_,$(CORE_PROOFS)); do \
	    case $$proof in \
	        core_control_*) sby -f -d $(PROOF_OUT)/$$proof formal/core_control.sby $${proof#core_control_} ;; \
	        *) sby -f -d $(PROOF_OUT)/$$proof formal/$$proof.sby ;; \
	    esac > $(PROOF_OUT)/$$proof.log 2>&1 || failed="$$failed $$proof"; \
	    grep -h "Property proved\|successful proof\|failed assertion\|Elapsed clock\|DONE" $(PROOF_OUT)/$$proof.log \
	        || echo "$$proof: no result in $(PROOF_OUT)/$$proof.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "PROOFS FAILED:$$failed"; false; else echo "PROOFS PASSED"; fi

# fft_engine against its version at the RTL freeze, after the change of
# its stage line and the clock gate of its Doppler output. The frozen
# version first takes the later sequencer repair of formal/reference_repair.
freeze-equiv:
	formal/fft_engine_freeze.sh $(PROOF_OUT)/fft_engine

# Each clock-gated module against its release-1.0 version, with the gate
# modelled, and each seen to fail on a seeded wrong enable. The modules
# repaired since the release take their repair of formal/reference_repair
# on the release-1.0 version.
GATING_OUT := $(PROOF_OUT)/gating

gating-proof:
	formal/gating_proof.sh $(GATING_OUT)

# Base-layer digest, check and XOR of scripts/base_layers.py, each seen to
# pass on a chip GDS and to fail on copies of it with base-layer changes.
# The GDS is not built here, and the test fails where it is missing.
BASE_LAYERS_GDS ?= $(BUILD_DIR)/final.gds

base-layers-test:
	tests/base_layers/run.sh $(BASE_LAYERS_GDS) $(DESIGN) build/base_layers_test

# The floorplan and targets checks on the routed base, each seen to fail
# on its seeded faults
own-check-faults:
	tests/own_checks/run.sh $(BUILD_DIR)/final.odb build/own_check_faults

# What CI runs at every landing
ci: model-test four-state unit
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) late-eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only design,bench --out build/signoff/late_eco_function
	$(MAKE) late-eco-mutants
	$(MAKE) metal-source
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) --only design,bench --out build/signoff/metal_function
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

# The whole sign-off of the base chip, of its late ECO and of the late
# ECO's metal revision: each from the sources to GDS, every check of the
# signoff command, then the project's own checks. The ECO's layout and
# then its sign-off run beside the base sign-off, at ECO_THREADS so that
# both together stay within the cores; the metal revision is built from
# the ECO's database beside the ECO's sign-off. Each step runs even if an
# earlier one fails, and the last line gives the three verdicts and lists
# what failed. At most two builds' sign-off, and so their DRC, run at
# once: the metal revision's sign-off waits on the base's lock and takes
# its THREADS, so the late ECO's and one other run share the cores.
SIGNOFF_OUT := build/signoff/dda_chip
SIGNOFF_ARGS ?=
OWN_OUT := build/signoff/own

.PHONY: signoff-base signoff-eco signoff-eco-run signoff-metal

# Only SIGNOFF PASS is signed off, and SIGNOFF OPEN means every miss is
# on signoff/pending.
signoff:
	mkdir -p build/signoff
	rm -f build/signoff/*.status build/signoff/*.log
	$(MAKE) $(BUILD_DIR)/final.v $(BUILD_DIR)/sealring.gds forwarded
	$(MAKE) -j 2 signoff-base signoff-eco || true
	@failed=""; verdicts=""; \
	for run in base late_eco metal; do \
	    verdict="$$(grep -o '^SIGNOFF [A-Z]*' build/signoff/$$run.log 2>/dev/null | tail -n 1)"; \
	    [ "$$(cat build/signoff/$$run.status 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	    [ -n "$$verdict" ] || { verdict="no verdict"; failed="$$failed $$run"; }; \
	    verdicts="$$verdicts, $$run $$verdict"; \
	done; \
	for check in scan four-state em targets floorplan clock-tree power-groups; do \
	    [ "$$(cat $(OWN_OUT)/$$check.status 2>/dev/null)" = 0 ] || failed="$$failed base:$$check"; \
	done; \
	for check in scan four-state em targets region clock-tree power-groups; do \
	    [ "$$(cat $(ECO_OWN_OUT)/$$check.status 2>/dev/null)" = 0 ] || failed="$$failed late_eco:$$check"; \
	done; \
	for check in $(METAL_OWN_CHECKS); do \
	    [ "$$(cat $(METAL_OWN_OUT)/$$check.status 2>/dev/null)" = 0 ] || failed="$$failed metal:$$check"; \
	done; \
	verdicts="$${verdicts#, }"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF RUN FAILED:$$failed ($$verdicts)"; false; \
	else echo "SIGNOFF RUN: $$verdicts, own checks passed"; fi

signoff-base:
	$(MAKE) gds
	{ flock build/signoff/slot.lock signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); \
	    echo $$? > build/signoff/base.status; } 2>&1 | tee build/signoff/base.log
	$(MAKE) own-checks

signoff-eco:
	$(MAKE) late-eco
	$(MAKE) -j 2 signoff-eco-run signoff-metal

signoff-eco-run:
	{ signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT); \
	    echo $$? > build/signoff/late_eco.status; } 2>&1 | tee build/signoff/late_eco.log
	$(MAKE) late-eco-own-checks

signoff-metal:
	$(MAKE) -j 2 metal
	{ flock build/signoff/slot.lock signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT); \
	    echo $$? > build/signoff/metal.status; } 2>&1 | tee build/signoff/metal.log
	$(MAKE) metal-own-checks

# Clock insertion delay at slow and at fast, one corner a session, on
# sign-off's extraction. Arguments: database, sign-off folder, log folder.
clock_tree_corner = DATABASE=$(1) LIBERTY="$(4)" SDC_FILE=constraints/func.sdc \
	SPEF=$(2)/parasitics/$(5).spef CORNER=$(5) $(OPENROAD) scripts/clock_tree.tcl \
	> $(3)/clock-tree-$(5).log 2>&1
clock_tree = \
	status=0; \
	$(call clock_tree_corner,$(1),$(2),$(3),$(SLOW_LIBS),slow_1p08V_125C) || status=1; \
	$(call clock_tree_corner,$(1),$(2),$(3),$(FAST_LIBS),fast_1p32V_m40C) || status=1; \
	tail -q -n 1 $(3)/clock-tree-*.log; \
	echo $$status > $(3)/clock-tree.status

# Workload power by group, from sign-off's table of instances.
# Arguments: database, sign-off folder, log folder.
power_groups = \
	openroad -exit -no_init -python scripts/power_groups.py $(1) $(2)/power/instances.tsv \
	    > $(3)/power-groups.log 2>&1; \
	    echo $$? > $(3)/power-groups.status; grep -v '^swig' $(3)/power-groups.log | grep '^all'

own-checks:
	mkdir -p $(OWN_OUT)
	tests/scan/run.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.tsv $(OWN_OUT)/scan > $(OWN_OUT)/scan.log 2>&1; \
	    echo $$? > $(OWN_OUT)/scan.status; tail -n 1 $(OWN_OUT)/scan.log
	tests/four_state/run.sh rtl $(OWN_OUT)/four_state > $(OWN_OUT)/four-state.log 2>&1; \
	    echo $$? > $(OWN_OUT)/four-state.status; tail -n 1 $(OWN_OUT)/four-state.log
	openroad -exit -no_init -python scripts/check_em.py $(SIGNOFF_OUT)/ir $(BUILD_DIR)/final.odb > $(OWN_OUT)/em.log 2>&1; \
	    echo $$? > $(OWN_OUT)/em.status; grep -v '^swig' $(OWN_OUT)/em.log | tail -n 1
	openroad -exit -no_init -python scripts/check_targets.py $(BUILD_DIR)/final.odb > $(OWN_OUT)/targets.log 2>&1; \
	    echo $$? > $(OWN_OUT)/targets.status; grep -v '^swig' $(OWN_OUT)/targets.log | tail -n 1
	openroad -exit -no_init -python scripts/check_floorplan.py $(BUILD_DIR)/final.odb > $(OWN_OUT)/floorplan.log 2>&1; \
	    echo $$? > $(OWN_OUT)/floorplan.status; grep -v '^swig' $(OWN_OUT)/floorplan.log | tail -n 1
	$(call clock_tree,$(BUILD_DIR)/final.odb,$(SIGNOFF_OUT),$(OWN_OUT))
	$(call power_groups,$(BUILD_DIR)/final.odb,$(SIGNOFF_OUT),$(OWN_OUT))

clean:
	rm -rf build/dda_chip build/eco build/metal build/eco_mutants build/signoff build/unit build/handoff
