Verification plan
=================

The reference model in ``model/`` computes, bit for bit, what ``dda_chip``
must put on its command and waveform ports for a scenario of register
writes and echoes. Its case generator writes each scenario and its expected
frames into ``tests/cases/``, and the top-level testbench plays the scenario
into the chip and compares every frame that comes out.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files, one value
a line:

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Content
   * - ``count.hex``
     - 32
     - number of stimulus words, command frames, waveform frames and ADC
       words, in that order
   * - ``stim.hex``
     - 32
     - stimulus commands, ``{opcode[7:0], argument[23:0]}``
   * - ``adc.hex``
     - 16
     - raw ADC samples ``{I[7:0], Q[7:0]}``, 192 for each echo, used in order
   * - ``fe.hex``
     - 8
     - expected command frame bytes, 4 a frame, in order
   * - ``wf.hex``
     - 8
     - expected waveform frame bytes, 516 a frame, in order

.. list-table:: Stimulus commands
   :header-rows: 1

   * - Opcode
     - Name
     - Argument
     - Action
   * - 0x01
     - ``WRITE``
     - ``{1'b0, addr[6:0], data[15:0]}``
     - one SPI write frame of one register
   * - 0x02
     - ``READ``
     - ``{1'b0, addr[6:0], expected[15:0]}``
     - one SPI read frame; the value must equal ``expected``
   * - 0x03
     - ``ECHOES``
     - ``{7'b0, burst, count[15:0]}``
     - play ``count`` echoes at the current spacing; the first has
       ``adc_burst`` high if ``burst`` is 1, the others low. Each echo
       raises ``adc_gate`` for 4 ``adc_clk`` cycles and plays its 192 raw
       samples from the gate's rising edge on
   * - 0x04
     - ``SPACING``
     - ``cycles[23:0]``
     - set the echo spacing in ``adc_clk`` cycles (gate rise to gate rise);
       the default is 256
   * - 0x05
     - ``WAIT_FE``
     - ``count[23:0]``
     - wait until ``count`` command frames have arrived since the start
   * - 0x06
     - ``WAIT_WF``
     - ``count[23:0]``
     - wait until ``count`` waveform frames have arrived since the start
   * - 0x07
     - ``IDLE``
     - ``cycles[23:0]``
     - wait this many ``clk`` cycles
   * - 0x08
     - ``END``
     - 0
     - end of the case; the numbers of frames received must equal
       ``count.hex``

Between ``ECHOES`` commands the ADC inputs hold 0 with ``adc_gate`` low.
Every frame is compared as it arrives, against the next expected frame of its
port. A case plays with ``rst_n`` released and the stack clear finished
before its first command.
