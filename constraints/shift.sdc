# dda_chip scan shift mode, read after test.sdc

# Mode
# Both test controls are high while the chains shift: the clock muxes pass
# clk, the reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
