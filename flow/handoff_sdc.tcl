# Constraints of one mode on the final netlist, with clocks propagated as at sign-off

read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
