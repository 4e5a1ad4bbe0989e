# dda_chip functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# SPI release latch
# The latch that holds the SPI shift logic after rst_n is transparent while
# spi_cs_n is high. Its gate pin gets a clock of its own, which reaches no
# other register, so that the latch's one path is bounded like a crossing.
create_clock -name spi_select -period 100.0 [get_pins *u_reset_hold.u_latch/GATE]

# Forwarded clocks, each a toggle flip-flop on clk
create_generated_clock -name fe_clk -source [get_ports clk] -divide_by 2 [get_ports fe_clk]
create_generated_clock -name wf_clk -source [get_ports clk] -divide_by 2 [get_ports wf_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Both test controls are low in functional mode, which selects the pad
# clocks at the ADC and SPI clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock ports, at the pins like every port of the pad ring
# The host synchronizes irq, which only has to settle within the period.
# The scan outputs are held low by test_mode here.
set_input_delay -clock clk -max 3.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 0.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]
set_output_delay -clock clk -max 1.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# ADC port, at the pins
set adc_inputs [get_ports {adc_i* adc_q* adc_gate adc_burst}]
set_input_delay -clock adc_clk -max 9.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# Front-end command port
# Data leaves on the clk edge at which fe_clk rises and is captured on the
# next rising edge of fe_clk, so setup spans two clk periods and hold is
# checked at the launching edge. The testbench asserts in every run that
# these outputs never change at the other clk edge.
set fe_outputs [get_ports {fe_data* fe_strobe}]
set_output_delay -clock fe_clk -max 8.0 $fe_outputs
set_output_delay -clock fe_clk -min 0.0 $fe_outputs
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $fe_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $fe_outputs

# Waveform port
# Launched and captured like the front-end port.
set wf_outputs [get_ports {wf_data* wf_valid}]
set_output_delay -clock wf_clk -max 10.0 $wf_outputs
set_output_delay -clock wf_clk -min 0.0 $wf_outputs
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $wf_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $wf_outputs

# SPI, mode 0
# MOSI and the select change after the falling edge and are sampled on the
# rising one. MISO changes on the falling edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The select gates MISO in the core, so MISO stays low while the chip is
# deselected. The select falls at least 50 ns ahead of the first rising
# edge, which the input delay above does not show, so the master samples
# the gated MISO one period later than the budget says. The testbench's
# select_to_miso_check asserts the 50 ns before every MISO sample.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Clock-domain crossings
# Every crossing is a synchronizer, data held under a synchronized
# handshake, or the SPI release, which only changes while spi_cs_n holds
# the SPI logic in reset. Each direction is bounded to one clk period of
# data delay and has no hold requirement.
foreach {from to} {adc_clk clk clk adc_clk spi_sclk clk clk spi_sclk spi_select spi_sclk} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Reset
# rst_n is asynchronous. It reaches the reset synchronizers, the SPI
# release latch and the SPI registers that only rst_n resets, and is
# bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
