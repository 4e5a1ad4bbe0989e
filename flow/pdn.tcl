# Power grid of dda_chip

set build $::env(BUILD_DIR)
read_db $build/1_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# A TopMetal1 and TopMetal2 mesh inside a core ring that the supply pads
# feed, with stacked vias down to the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_WIDTH) \
    -pitch $::env(GRID_PITCH) -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(GRID_WIDTH) \
    -pitch $::env(GRID_PITCH) -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# Metal5 straps cross the macros' upright Metal4 supply pins (VDD!,
# VDDARRAY! and VSS!) and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
    -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
