# Parasitics of the routed dda_chip for the ECO stage

# extract_parasitics drops the detailed router's patches from the wires
# it reads, so it runs in a session of its own that writes no database.
set build $::env(BUILD_DIR)
read_db $build/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_route.spef
