include = "signoff/dda_chip.limits.toml"
design = "design.json"

[files]
synth = "build/dda_chip/synth.v"
odb = "build/dda_chip/final.odb"
gds = "build/dda_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pad cells: the I/O library at the matching core corner, 3.3 V I/O supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Project port budgets that the specification leaves open
# The scan ports and the interrupt are timed against clk at their pins.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The SPI release latch's gate is the select pin, timed as a clock of its own
[[timing.clock]]
name = "spi_select"
modes = ["func", "shift"]
period_ns = 100
uncertainty_ns = [0.05, 0.3]

# Output pads drive the 10 pF board load, above their Liberty pin limit of
# 2.6 pF at slow; their tables reach 30 pF, so the pins are held to those.
[[timing.macro_pin]]
name = ["u_pad_fe_*/pad", "u_pad_wf_*/pad", "u_pad_scan_out*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "board load of 10 pF is above the pad's 2.6 pF pin limit but inside its 30 pF delay tables"

# The SRAM view states its output limit as 6.4e-14 in a picofarad library,
# 0.064 pF meant in farads, which no cell meets.
[[timing.macro_pin]]
name = ["*u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's A_DOUT max_capacitance is written in farads in a picofarad library"
