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

Reference model
---------------

The model is ``model/dda_model.py``. Its datapath functions (capture, the
twiddle generator, the butterfly, both transforms, detection, the retracker
and the loop) work on plain Python integers and follow the specification's
formulas step by step. The ``Chip`` class adds the registers, the geometry
sets, the stack memory with its reference delays, and the burst outcomes of
the interface's burst table, and it turns a scenario into the bytes expected
on ``fe_data`` and ``wf_data``.

The model does not count cycles. It bounds every delay that decides an
outcome instead (an SPI frame takes 240 to 1,500 ``clk`` cycles, the Doppler
pass 12,288 to 14,000 after the last word, a waveform frame 1,032 to 1,300,
and so on), and it compares two moments through the events they share, so
that common uncertainty cancels. A scenario in which a burst start, a read or
a register write could fall on either side of a state change is rejected
while the cases are generated. Every case therefore has one correct outcome
for any implementation that meets the interface.

Where the specification leaves a detail open, the model takes the reading
below. The RTL must agree with each of them.

.. list-table::
   :header-rows: 1

   * - Detail
     - Model
   * - interpolation quotient when ``P[g]`` equals the threshold
     - 255, the result of eight restoring steps, never 256
   * - peak exponent ``x`` of a zero peak
     - 0
   * - loop rate ``R`` after an update
     - saturates at -128 and 127 + 255/256, like ``D`` at its limits
   * - ``ref_delay[L]``
     - set by the first complete burst after the location was cleared, even
       if every gate of that burst falls outside 0 to 127
   * - ``burst_delay`` and the capture settings at an aborting start
     - taken from the loop state before the abort's coast
   * - window offset and fine gain after an SPI write to ``WINDOW_DELAY`` or
       ``GAIN``
     - reach the capture unit and apply from the next burst start, as the
       loop's own updates do
   * - the echo of a dropped start
     - discarded with the echoes after it
   * - an ADC reset that ends a partial burst
     - counts as an aborted burst: a command frame with the coasted loop,
       and the burst's retirements streamed with ``ABORTED``

The self-test compares both transforms with ``numpy`` over random data
(within 4 LSB), checks the twiddle bound, the divider and a moving window,
and fails on a butterfly without its rounding. It runs with ``make
model-test`` (``python3 model/test_model.py``, or ``pytest model``).
``python3 model/figures.py`` prints the figures below, the last two from the
engine's cycle schedule in ``model/engine_schedule.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - worst twiddle error over the 65,536 phases
     - -84.8 dB of full scale
     - -80 dB
   * - worst error of a steered Doppler pass against an exact ramp and DFT,
       200 random steps and inputs of amplitude 16,000
     - 3.25 LSB, -80.1 dB of full scale (3.11 LSB unsteered)
     -
   * - stalls for a burst at 256 ``adc_clk`` spacing and offset 63
     - 188 capture write slots, 239 Doppler stall cycles
     -
   * - latency, last sample to the capture of command byte 3 (estimate)
     - 13,256 ``clk`` cycles
     - 24,000

The latency adds fixed allowances for the capture pipeline, the stack drain,
the retracker's reads of three locations, the divider, the loop and the
command frame to the engine schedule's Doppler pass, so it is an estimate.
The bench measures the figure itself.

Cases
~~~~~

``make cases`` runs ``python3 model/gen_cases.py``, which rewrites every
folder in ``tests/cases/`` from fixed seeds, so a rerun gives identical
files. Each file begins with a comment line naming its generator. With
``--saturate --out DIR`` the generator writes the expected frames for the
late ECO, whose stack saturates instead of wrapping. Only
``geometry_reload`` differs between the two sets.

The echoes come from a simple scene. A surface with a leading edge and a
decaying tail lies at an absolute range that drifts from burst to burst.
Deramping turns each gate into a tone of the 128-sample echo, each Doppler
beam sees its part of the surface with its own speckle and a parabolic
range migration that the geometry's shifts undo, and the burst carries the
phase ramp that ``GEO_STEP`` removes. Some scenes add a specular point on
the edge. The ADC level follows the commanded coarse gain, so the loop acts
on what it commands. All cases play at the minimum spacing of 256
``adc_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Bursts
     - Content
   * - ``workload``
     - 3
     - The sustained workload. The window delay moves with a nonzero rate
       and with the loop, so later bursts stack at a delay difference. The
       bursts retire 0, 1 and 3 locations with steering and shifts set, and
       the fine gain changes. ``ID``, the configuration, ``WINDOW_DELAY``
       and ``BURST_COUNT`` are read back
   * - ``min_spacing``
     - 1
     - The largest window offset (63) and fine gain (15), three locations
       retired from the first burst after reset
   * - ``abort``
     - 2 complete, 2 aborted
     - A start after 40 echoes aborts the partial burst, whose two retired
       locations stream with ``ABORTED`` during the next capture. That burst
       is ended after 40 echoes by ``CTRL.ADC_RESET``, with two echoes
       played while the reset is held. A last burst without a commit reuses
       the set. The loop rate is zero, so the coasts leave the delay alone
   * - ``dropped_start``
     - 2 complete, 1 dropped
     - A new set is armed during the first burst's Doppler pass, and a start
       about 2,000 cycles into that pass is dropped with its second echo.
       The armed set is copied only by the next burst. ``STATUS`` is read
       after each burst
   * - ``geometry_reload``
     - 3
     - A commit followed by one more shadow write leaves the set disarmed,
       so the second burst reuses the first set (``GEOMETRY_REUSED``). A
       second commit applies the set to the third burst. A specular lead
       that clips the ADC adds nearly full power to one stack word in each
       burst, and the third addition wraps it in the base design
