# dda_chip scan test modes, shift and capture, before their case analysis

# Clocks
# The ADC and SPI domains run on clk through their clock muxes, so clk is
# the only clock.
create_clock -name clk -period 50.0 [get_ports clk]

# SPI release latch
# Test mode resets the SPI logic from rst_n alone, so the latch drives
# nothing here. Its gate pin still gets the clock of the functional mode.
create_clock -name spi_select -period 100.0 [get_pins *u_reset_hold.u_latch/GATE]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester ports
# The tester drives and strobes every pin on clk, 10 ns from its edge.
set tester_inputs [get_ports {scan_in* adc_* spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# Reset
# In test mode rst_n reaches every register through the bypass of the
# reset synchronizers. It is held during shift and capture and bounded like
# a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
