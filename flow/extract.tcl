# Parasitics of a routed database of dda_chip for the next ECO round

# extract_parasitics drops the detailed router's patches from the wires
# it reads, so it runs in a session of its own that writes no database.
# EXTRACT_DB names the database, without its suffix.
#
# The kit's extraction rules are nominal. Sign-off times the slow corner
# with their capacitance times 1.12 and the fast one with 0.88, so one
# SPEF is written for each: on nominal parasitics the ECO read the stack's
# select path at +0.36 ns where sign-off read -0.02 ns.
set build $::env(BUILD_DIR)
read_db $build/$::env(EXTRACT_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Each adjust_rc scales the extracted values, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/$::env(EXTRACT_DB).slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/$::env(EXTRACT_DB).fast.spef
