# Parasitics of one corner for the hand-off

# The kit's rules are nominal, so the slow and fast corners scale them as
# flow/extract.tcl and sign-off do. The typical corner stays nominal.
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $::env(CORNER)]

read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(OUTPUT)
