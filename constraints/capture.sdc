# dda_chip scan capture mode, read after test.sdc

# Mode
# The clock muxes pass clk and the clock gates follow their enables. The
# paths between the ADC, SPI and core registers are ordinary clk paths
# here, through trees that are not balanced against each other, so none
# of the functional crossing exceptions applies.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
