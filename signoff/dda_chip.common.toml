# Modes, corners, port budgets, exceptions and crossings of dda_chip, shared by the base and the late ECO

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/test.sdc", "constraints/capture.sdc"]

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
# The scan ports and the interrupt are timed against clk at their pins. The
# host synchronizes irq, so it only has to settle within the clk period.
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
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The SPI release latch's gate is the select pin, timed as a clock of its own
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_select"
modes = ["func", "shift", "capture"]
period_ns = 100
uncertainty_ns = [0.05, 0.3]

# Output pads drive the 10 pF board load, above their Liberty pin limits at
# slow: 2.6 pF on sg13g2_IOPadOut30mA, whose tables reach 30 pF, and 2.1 pF
# on the forwarded groups' sg13g2_IOPadOut16mA, whose tables reach 15 pF.
# The pins are held to the tables.
[[timing.macro_pin]]
name = ["u_pad_fe_*/pad", "u_pad_wf_*/pad", "u_pad_scan_out*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "board load of 10 pF is above the pads' pin limits (2.6 pF on sg13g2_IOPadOut30mA, 2.1 pF on sg13g2_IOPadOut16mA) but inside their delay tables (30 pF and 15 pF)"

# The SRAM view states its output limit as 6.4e-14 in a picofarad library,
# 0.064 pF meant in farads, which no cell meets.
[[timing.macro_pin]]
name = ["*u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's A_DOUT max_capacitance is written in farads in a picofarad library"

# Scan is stitched after global placement: the flip-flops' scan inputs, a
# lockup latch at each change of domain and the chain ends at the output
# gates. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where it changes clock tree"

[[allow]]
what = "latch"
names = ["u_core.u_spi_slave.u_reset_hold.u_latch"]
reason = "the SPI release latch holds the SPI logic in reset until spi_cs_n is high after rst_n"

# Clock-domain crossings, as the specification's crossing table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.gate_ignored_toggle", "u_core.u_adc_capture.setting_ack", "u_core.u_adc_fifo.rd_gray", "u_core.u_adc_fifo.wr_gray", "u_core.u_capture_settings.setting_toggle", "u_core.u_reg_file.tx_ready_toggle", "u_core.u_spi_slave.rx_toggle"]
reason = "toggles and Gray pointers into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.g_word[*].word_data"]
to = ["u_core.u_adc_fifo.fifo_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.rx_byte", "u_core.u_spi_slave.rx_first"]
to = ["u_core.u_reg_file.byte_data", "u_core.u_reg_file.byte_first"]
reason = "the received byte and its flag are held until the next byte ends and taken on the synchronized word-done toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.tx_word"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "the read word is held and loaded once the SPI side's synchronizer has seen the ready toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture_settings.setting_offset", "u_core.u_capture_settings.setting_gain"]
to = ["u_core.u_adc_capture.staged_offset", "u_core.u_adc_capture.staged_gain"]
reason = "offset and gain are held from the request toggle until its acknowledge returns, and staged on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["u_core.u_adc_reset.u_stage2", "u_core.u_reg_file.adc_reset"]
reason = "ADC reset request and the ADC side's release, each through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.u_reset_hold.u_latch"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.byte_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.shift_out"]
reason = "the SPI release latch changes only while spi_cs_n is high, when spi_sclk is idle and spi_cs_n holds these registers in reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.u_reset_hold.u_latch", "u_core.u_spi_slave.rx_toggle", "u_core.u_spi_slave.rx_first", "u_core.u_spi_slave.ready_mark", "u_core.u_spi_slave.u_ready_sync*"]
modes = ["func"]
reason = "SPI registers that rst_n alone resets; a frame may be in progress while rst_n rises, but the SPI release latch keeps the bit counter in reset, so their inputs equal their reset values when rst_n is released (the ready synchronizer's input is held by the core reset), and the latch itself opens only while spi_cs_n holds the shift logic in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches the clk and adc_clk reset synchronizers"

# In test mode rst_n bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode rst_n resets every register directly through the synchronizer bypass, and the tester holds it during capture"
