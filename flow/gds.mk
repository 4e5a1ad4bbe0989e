# Stream-out of dda_chip, included by flow/flow.mk

KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The kit ships the bond pad only as a PCell, so its layout comes from the
# platform, next to the LEF that the floorplan places.
GDS_LIBRARIES := $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(KIT_CELLS)/sg13g2_io/gds/sg13g2_io.gds \
                 $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                 $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
DIE_SIDE := $(shell awk 'BEGIN {print $(CORE_SIDE) + 2 * $(CORE_Y_OFFSET)}')
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

.PHONY: gds

gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/sealring.gds: flow/settings.mk
	mkdir -p $(LOGS)
	$(call run_stage,$(KIT_KLAYOUT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	    -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@,sealring)

# The DEF, the via cuts and the keep-out come from one session
$(BUILD_DIR)/stream.json: $(BUILD_DIR)/final.odb flow/gds.tcl
	$(call run_stage,$(OPENROAD) flow/gds.tcl,stream)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stream.json $(BUILD_DIR)/sealring.gds flow/gds.py flow/fill.py $(GDS_LIBRARIES)
	$(call run_stage,klayout -zz -r flow/gds.py \
	    -rd def=$(BUILD_DIR)/stream.def -rd facts=$< -rd seal=$(BUILD_DIR)/sealring.gds \
	    -rd lyt=$(KLAYOUT_TECH)/tech/sg13g2.lyt -rd map=$(KLAYOUT_TECH)/tech/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	    -rd top=$(DESIGN) -rd workers=$(THREADS) -rd output=$@.partial,gds)
	mv $@.partial $@
