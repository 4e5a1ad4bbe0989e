# Hand-off views of the base, the late ECO and its metal revision, included
# by the top-level Makefile after flow/late_eco.mk and flow/metal.mk

HANDOFF_DIR := build/handoff
HANDOFF_DESIGNS := base eco metal
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture

# Liberty by corner
# The pads are the I/O library at the core's corner, as sign-off reads
# them. The typical SRAM view has the same A_DOUT limit in farads as the
# others, so it is also read from a mended copy.
HANDOFF_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(IO_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C := $(FAST_LIBS)

# Constraints by mode, as signoff/dda_chip.toml lists them
HANDOFF_SDC_func := constraints/func.sdc
HANDOFF_SDC_shift := constraints/test.sdc constraints/shift.sdc
HANDOFF_SDC_capture := constraints/test.sdc constraints/capture.sdc

HANDOFF_VIEWS := dda_chip.gds dda_chip.lef dda_chip.v \
                 $(HANDOFF_CORNERS:%=dda_chip_%.spef) $(HANDOFF_CORNERS:%=dda_chip_%.lib) \
                 $(HANDOFF_MODES:%=dda_chip_%.sdc)
# The metal revision adds its database; its LEF and constraints are the
# late ECO's, copied
HANDOFF_VIEWS_metal := $(HANDOFF_VIEWS) dda_chip.odb
HANDOFF_FILES := $(foreach design,$(HANDOFF_DESIGNS),$(addprefix $(HANDOFF_DIR)/$(design)/,$(or $(HANDOFF_VIEWS_$(design)),$(HANDOFF_VIEWS))))

# Each view is written to a partial file with a log of its own, and kept
# only if it is there and not empty, so that a failed session never
# leaves a view that make takes as built.
handoff_log = $(@D)/logs/$(notdir $@).log
handoff_keep = { test -s $@.partial || { echo "$@: no output"; false; }; } && mv $@.partial $@
handoff_run = mkdir -p $(@D)/logs && \
    { OUTPUT=$@.partial $(1) > $(handoff_log) 2>&1 || { tail -n 25 $(handoff_log); false; }; } && \
    $(handoff_keep)
handoff_copy = mkdir -p $(@D) && cp $< $@.partial && $(handoff_keep)

# Lists every view of both designs and fails if one is missing or empty,
# or if a timing model does not read back cleanly in Yosys
handoff_check = missing=0; \
    for file in $(HANDOFF_FILES); do \
        if [ -s $$file ]; then echo "$$(du -k $$file | cut -f 1) KB  $$file"; \
        else echo "MISSING OR EMPTY  $$file"; missing=$$((missing + 1)); fi; \
    done; \
    python3 scripts/check_liberty.py $(filter %.lib,$(HANDOFF_FILES)); liberty=$$?; \
    if [ $$missing != 0 ]; then echo "HANDOFF INCOMPLETE: $$missing of $(words $(HANDOFF_FILES)) files missing or empty"; false; \
    elif [ $$liberty != 0 ]; then echo "HANDOFF INCOMPLETE: a timing model failed the Liberty check"; false; \
    else echo "HANDOFF COMPLETE: $(words $(HANDOFF_FILES)) files"; fi

# Drivers that a hand-off SPEF leaves without parasitics, by kind
handoff_database_base := $(BUILD_DIR)/final.odb
handoff_database_eco := $(ECO_DIR)/final.odb
handoff_database_metal := $(METAL_DIR)/final.odb
handoff_unannotated = log=$(HANDOFF_DIR)/$(1)/logs/dda_chip_$(2).unannotated.log; \
    mkdir -p $$(dirname $$log); \
    openroad -exit -no_init -threads 1 -python scripts/spef_unannotated.py $(handoff_database_$(1)) \
        $(HANDOFF_DIR)/$(1)/dda_chip_$(2).spef $(HANDOFF_DIR)/$(1)/logs/dda_chip_$(2).unannotated.tsv > $$log 2>&1 \
        && sed -n '/^database /,$$p' $$log || { status=1; tail -n 20 $$log; }; echo;

.PHONY: handoff handoff-check handoff-clean handoff-parasitics

handoff: $(HANDOFF_FILES)
	@$(handoff_check)

handoff-check:
	@$(handoff_check)

handoff-parasitics:
	@status=0; \
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_unannotated,$(design),$(corner)))) \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Views of one design, from its folder: $(1) is base or eco, $(2) the folder
define handoff_design
$(call handoff_layout,$(1),$(2))

$(HANDOFF_DIR)/$(1)/dda_chip.lef: $(2)/final.odb flow/handoff_lef.tcl
	$$(call handoff_run,DATABASE=$$< $$(OPENROAD) flow/handoff_lef.tcl)

$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(1),$(2),$(mode)))
endef

# GDS, netlist, parasitics and timing models of one design
define handoff_layout
$(HANDOFF_DIR)/$(1)/dda_chip.gds: $(2)/final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/dda_chip.v: $(2)/final.v
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner)))
endef

# The metal revision keeps the late ECO's abstract and constraints
define handoff_metal
$(call handoff_layout,metal,$(METAL_DIR))

$(HANDOFF_DIR)/metal/dda_chip.odb: $(METAL_DIR)/final.odb
	$$(handoff_copy)

$(foreach view,dda_chip.lef $(HANDOFF_MODES:%=dda_chip_%.sdc),$(call handoff_same,$(view)))
endef

define handoff_same
$(HANDOFF_DIR)/metal/$(1): $(HANDOFF_DIR)/eco/$(1)
	$$(handoff_copy)

endef

# Extraction and timing model of one corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/dda_chip_$(3).spef: $(2)/final.odb flow/handoff_spef.tcl $(RCX_RULES)
	$$(call handoff_run,DATABASE=$$< CORNER=$(3) $$(OPENROAD) flow/handoff_spef.tcl)

$(HANDOFF_DIR)/$(1)/dda_chip_$(3).lib: $(2)/final.odb $(HANDOFF_DIR)/$(1)/dda_chip_$(3).spef \
        flow/handoff_lib.tcl $(HANDOFF_SDC_func) $(HANDOFF_LIBS_$(3))
	$$(call handoff_run,DATABASE=$$< SPEF=$(HANDOFF_DIR)/$(1)/dda_chip_$(3).spef CORNER=$(3) \
	    LIBERTY="$(HANDOFF_LIBS_$(3))" SDC_FILE=$(HANDOFF_SDC_func) $$(OPENROAD) flow/handoff_lib.tcl)

endef

# Constraints of one mode, read on the slow corner's Liberty for the
# driving cell
define handoff_mode
$(HANDOFF_DIR)/$(1)/dda_chip_$(3).sdc: $(2)/final.odb flow/handoff_sdc.tcl $(HANDOFF_SDC_$(3)) $(SLOW_LIBS)
	$$(call handoff_run,DATABASE=$$< LIBERTY="$(SLOW_LIBS)" SDC_FILES="$(HANDOFF_SDC_$(3))" \
	    $$(OPENROAD) flow/handoff_sdc.tcl)

endef

$(eval $(call handoff_design,base,$(BUILD_DIR)))
$(eval $(call handoff_design,eco,$(ECO_DIR)))
$(eval $(handoff_metal))
