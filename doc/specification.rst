Dutar-DDA specification
=======================

Dutar-DDA is the on-board delay-Doppler processor of an ocean and ice radar
altimeter. It takes deramped echoes from an 8-bit I/Q ADC, range-transforms
each echo into burst memory, Doppler-transforms every range bin into 64 beams
after the burst, squares and stacks the beams into 64 surface locations, and
streams out each location's multilooked waveform when the burst geometry
retires it. A threshold retracker and an alpha-beta loop filter compute the
next window delay and gain, which go out to the radar front end within 24,000
core cycles of the last sample of the burst.

The chip is one flat level, ``dda_chip``, in IHP SG13G2 with an 80-pad ring.
The pads are instantiated in the RTL top, and the core logic sits in
``dda_core`` below them. The port-level behaviour, the register map and the
frames are specified in :doc:`interface`. This document describes the
architecture, the number formats and the implementation plan.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Used by
   * - ``clk``
     - pad, north
     - 10 ns
     - 50 ns
     - everything not listed below
   * - ``adc_clk``
     - pad, west
     - 20 ns
     - replaced by ``clk``
     - ``adc_capture``, FIFO write side
   * - ``spi_sclk``
     - pad, east
     - 100 ns
     - replaced by ``clk``
     - ``spi_slave`` shift logic
   * - ``fe_clk``
     - ``clk`` / 2, output port ``fe_clk``
     - 20 ns
     - data
     - front-end command port
   * - ``wf_clk``
     - ``clk`` / 2, output port ``wf_clk``
     - 20 ns
     - data
     - waveform output port

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk`` and to each other.
In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1:
a clock mux behind the ``clock_mux`` wrapper puts the ADC and SPI domains on
``clk``, and four scan chains shift at 20 MHz. Every flip-flop is a scan
flip-flop after scan insertion, and clock gates are the kit's latch-based gate
with a test enable (``sg13g2_slgcp_1``) behind the ``clock_gate`` wrapper,
whose test enable is ``scan_en``.

The two forwarded clocks are divided from ``clk`` by a toggle flip-flop each,
placed next to their pads. Both dividers leave reset together, so ``fe_clk``
and ``wf_clk`` are in phase. Data on each forwarded port is launched on the
``clk`` edge at which the port's clock rises, and the receiver captures it on
the next rising edge of the forwarded clock.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Holds
     - Released
   * - ``rst_n`` low
     - every flip-flop with a reset, asynchronously
     - per domain through a two-stage reset synchronizer in ``clk`` and in
       ``adc_clk`` (bypassed when ``test_mode`` is 1). The SPI shift logic is
       released once ``spi_cs_n`` has been seen high after ``rst_n`` rises
       (at once if it is already high)
   * - ``CTRL.ADC_RESET`` = 1
     - ``adc_capture`` and the whole FIFO
     - when the bit is cleared. The FIFO read side stays held in ``clk``
       until the write side's release has come back through a synchronizer.
       The partial burst is aborted, and the core resends the window offset
       and fine gain
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter, asynchronously
     - asynchronously when ``spi_cs_n`` falls with ``spi_sclk`` low. The
       first rising edge comes at least 50 ns later, timed as recovery

The SPI word-done toggle, the held word and the read-ready synchronizer are
reset by ``rst_n`` only, so the end of a frame never makes a second toggle
edge. The SPI release after ``rst_n`` is a latch (``sg13g2_dlhrq_1`` behind
the ``spi_reset_hold`` wrapper) that is cleared by ``rst_n`` and transparent
while ``spi_cs_n`` is high. A frame that starts after ``rst_n`` has risen is
therefore accepted whole, and a frame that ``rst_n`` cuts is discarded up to
its end. In ``test_mode`` the register-bit reset is gated off before the
bypass, so only ``rst_n`` resets anything in test.

After a core reset the stack memory is cleared (4,096 words, the four banks
in parallel, 1,024 cycles). A burst start that arrives before the clear ends
is refused and flagged (``STATUS.START_REFUSED``).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``adc_clk``
     - ``clk``
     - asynchronous FIFO, 16 words of 66 bits, Gray pointers, two-stage
       synchronizers
   * - ``adc_clk``
     - ``clk``
     - ignored-gate event as a toggle, two-stage synchronizer
   * - ``clk``
     - ``adc_clk``
     - window offset (6 bits) and fine gain (4 bits), held stable in ``clk``
       and loaded at the next burst start after a toggle synchronizer
   * - ``spi_sclk``
     - ``clk``
     - word-done toggle synchronized; the received byte and its first-byte
       flag are held until the next byte ends (qualified)
   * - ``clk``
     - ``spi_sclk``
     - read word: the core snapshots the addressed register on the
       command's word-done toggle and toggles a ready flag back. The SPI
       side loads the word into its output shift register only once its own
       synchronizer has seen the ready toggle (qualified)
   * - ``clk``
     - ``adc_clk``
     - ADC reset request (``CTRL.ADC_RESET``) through a reset synchronizer
   * - ``rst_n``
     - all
     - reset synchronizers

Every crossing path is constrained with ``set_max_delay
-ignore_clock_latency`` of at most one ``clk`` period and ``set_false_path
-hold``. There are no clock groups.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - 8-bit two's complement, I and Q
   * - gain code ``G``
     - 8 bits unsigned. ``G[7:4]`` is the coarse gain that the front end
       applies in steps of 2 (6.02 dB). ``G[3:0]`` is the fine gain that the
       capture unit applies, a factor of (16 + ``G[3:0]``) / 16
   * - captured sample
     - 16-bit two's complement: (sample x (16 + ``G[3:0]``)) x 8, exact
   * - complex value in burst memory
     - 16-bit I and 16-bit Q, two's complement
   * - twiddle
     - cosine and sine in Q1.15, clamped to +/-32767
   * - twiddle phase
     - 16 bits, one unit is 2 pi / 65536
   * - steering step ``GEO_STEP``
     - 16-bit phase per echo, same unit
   * - power
     - 32-bit unsigned, I x I + Q x Q of a 16-bit value
   * - stack accumulator
     - 32-bit unsigned, wrapping at 2^32 in the base design
   * - window delay
     - 16-bit unsigned integer in samples (one sample is one range gate),
       plus an 8-bit fraction inside the loop filter
   * - window rate
     - 16-bit two's complement, 8 integer and 8 fraction bits, in samples
       per burst
   * - retracked position
     - 15-bit unsigned, gate x 256 + fraction

The gain code reads roughly as 1/16 octave steps. The loop's gain is the
product of the front end's and the capture unit's parts, so each factor is
applied once.

Burst memory
------------

Burst memory is four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros holding 64
echoes of 128 complex samples, completely full. A word holds range positions
``m`` (bits 31:0) and ``m + 64`` (bits 63:32) of one echo, and each half holds
I in its upper 16 bits and Q in its lower 16 bits. Echo ``e`` of a burst is
stored at Doppler position ``q = bitrev6(e)``, and the capture writes sample
``n`` of an echo at range position ``bitrev7(n)``. Samples ``2k`` and ``2k+1``
therefore fill the two halves of word ``m = bitrev6(k)``, and both transforms
are decimation in time with natural-order output.

Word ``(q, m)`` lies in bank ``{q[5] ^ m[0], parity(q) ^ parity(m)}`` at
address ``{q[4:0], m[4:0]}``. The mapping is one to one: the bank's upper bit
gives ``q[5]``, and its lower bit gives ``m[5]``.

Every butterfly pair of the engine reads two words that differ in one bit of
``q`` or ``m`` and so in the bank's lower bit, and the pair's banks differ in
the upper bit as well when that bit is ``m[0]`` (range stage 0) or ``q[5]``
(Doppler stage 5). The banks form two classes for each stage: by the bank's
upper bit where the pair differs in the lower bit only, and by the
exclusive-or of the two bits where it differs in both. Reads alternate between
the classes by cycle parity, and with an odd read-to-write delay the two
writes of a cycle always fall in the other class.

Transform engine
----------------

The engine has ``LANES`` = 2 butterfly lanes. Both lanes work in lockstep on
one word pair: each cycle reads two words and writes two words, which is
every access that four single-port macros give. A third lane could not be fed,
so ``LANES`` = 2 is the size, and the parameter exists for the plan's record
only.

Butterfly
~~~~~~~~~

A butterfly takes inputs ``a`` and ``b`` and a twiddle ``(c, s)`` for the
angle theta, with ``W = c - j s = exp(-j theta)``::

    tr = (br * c + bi * s + 2^14) >>> 15          (17 bits)
    ti = (bi * c - br * s + 2^14) >>> 15
    a' = sat16((a + t + 1) >>> 1)
    b' = sat16((a - t + 1) >>> 1)

Each product is formed exactly and each sum is taken before the shift. Every
stage scales by one half with rounding, so the range output is the DFT over
128 and the Doppler output is the DFT over 64.

Range pass
~~~~~~~~~~

Each echo is transformed in place in 7 stages while the next echo is being
captured. In stage ``s`` (0 to 6) the butterfly joins positions ``p`` and
``p + 2^s`` (bit ``s`` of ``p`` clear) with the twiddle phase ``k << (15 -
s)``, where ``k = p mod 2^s``. In stages 0 to 5 the two positions lie in
different words, and lane 0 takes the lower halves while lane 1 takes the
upper halves with the same twiddle. In stage 6 each word is a butterfly on its
own, so lane 0 takes word ``m`` and lane 1 word ``m + 32``, whose twiddle is
``-j`` times lane 0's (the cosine and sine swapped and one negated). That is
32 pair cycles a stage. The range twiddles fall on table points, so their
correction term is zero.

Each stage drains before the next starts, because the next stage reads what
this one wrote. A capture word takes a skipped read slot of its word's class,
so it waits at most one cycle, and the class test follows the current stage.
The echo spacing of at least 512 ``clk`` cycles covers the range pass with
its drains and the 64 capture writes.

Doppler pass
~~~~~~~~~~~~

After the 64th echo's range pass, the Doppler pass transforms the bin pairs
``(m, m + 64)`` across the 64 echoes in 6 stages. In stage ``s`` (0 to 5) the
butterfly joins Doppler positions ``r`` and ``r + 2^s`` with the phase::

    P = (k << (15 - s)) + (GEO_STEP << (5 - s))   mod 2^16,  k = r mod 2^s

The second term folds the beam-steering ramp ``exp(-j e dphi)`` into the
twiddles, so the ramp costs neither cycles nor a multiplier. Lane 0 works on
bin ``m`` and lane 1 on bin ``m + 64`` of the same two words. Two bin pairs
are interleaved stage by stage, so no stage reads a word that is still in the
pipeline. The pass takes 64 x 6 x 32 = 12,288 cycles plus the stalls that
the reference model counts.

The final stage writes nothing back. Each cycle it streams four outputs to
``detect_stack``: beams ``b`` and ``b + 32`` of bins ``m`` and ``m + 64``.
Successive cycles alternate the parity of ``b``.

Twiddle generator
~~~~~~~~~~~~~~~~~

The 16-bit phase ``P`` splits into the quadrant ``P[15:14]``, the table index
``i = P[13:6]`` and the fraction ``f = P[5:0]``. The table holds
``T[i] = round(32767 sin(2 pi i / 1024))`` for ``i`` = 0 to 255, and
``T[256]`` is 32767. The coarse values are:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - ``c0``
     - ``s0``
   * - 0
     - ``T[256 - i]``
     - ``T[i]``
   * - 1
     - ``-T[i]``
     - ``T[256 - i]``
   * - 2
     - ``-T[256 - i]``
     - ``-T[i]``
   * - 3
     - ``T[i]``
     - ``-T[256 - i]``

The first-order correction uses ``d = f x 1609`` (1609 is 2 pi / 65536 in
units of 2^-24)::

    c = clamp(c0 - ((s0 * d + 2^23) >>> 24))
    s = clamp(s0 + ((c0 * d + 2^23) >>> 24))

where ``clamp`` limits to +/-32767. The reference model gives the worst
twiddle error over all 65,536 phases as a figure for verification; it must
lie below -80 dB of full scale.

Detect and stack
----------------

Four squared-magnitude units give the 32-bit power of each output. Beam ``b``
adds into location ``L = (loc_base + b) mod 64`` at::

    gate = bin + shift[b] + (burst_delay - ref_delay[L])

where ``shift[b]`` is the signed 8-bit range-migration offset from the
geometry, ``burst_delay`` is the integer window delay that the burst was
captured with, and ``ref_delay[L]`` is the window delay of the first burst
that stacked into the location since it was last cleared. The last term
aligns bursts taken at different window delays, so a fixed surface point
always lands in the same gate of its location. A gate outside 0 to 127 is
dropped.

Stack memory is four more macros, 64 locations by 128 gates of 32-bit
power. A word holds gates ``j`` (bits 31:0) and ``j + 64`` (bits 63:32) of one
location, so each output pair of bins ``m`` and ``m + 64`` touches at most one
stack word, with a half out of range masked. Word ``(L, j)`` lies in bank
``{L[5], L[0]}`` at address ``{L[4:1], j}``. Beams ``b`` and ``b + 32`` differ
in ``L[5]``, successive cycles in ``L[0]``, and with an odd read-to-write
delay the two read-modify-writes of a cycle never collide.

Accumulation wraps at 2^32 in the base design. The late ECO makes it saturate
at 2^32 - 1.

Retire, retracker and loop
--------------------------

After the stacking ends, the locations that the geometry retires
(``retire_count`` of 0 to 3, from ``retire_slot`` upwards, modulo 64) are each
read twice by the retracker. The first read finds the peak power, the second
the first gate ``g`` whose power is at or above the threshold
``T = (peak x THRESHOLD) >> 8``. The position is interpolated to 1/256 of a
gate::

    pos = 0                                              if g = 0
    pos = (g - 1) x 256 + ((T - P[g-1]) x 256) / (P[g] - P[g-1])   otherwise

with the quotient truncated (an 8-step restoring divider). The position is
moved into the current window's frame by ``pos_cur = pos - 256 x
(burst_delay - ref_delay[L])``.

The loop uses the retired location with the largest peak (the first of equal
peaks). Its tracking error is ``e = pos_cur - 256 x TRACK_GATE`` in 1/256
gate. The alpha-beta filter then updates the window delay ``D`` (16.8) and
rate ``R`` (8.8)::

    D' = D + R + (e >>> ALPHA_SHIFT)
    R' = R + (e >>> BETA_SHIFT)

and the gain code from the peak's exponent ``x`` (the position of its leading
one)::

    G' = clamp(G + 8 x (TARGET_EXP - x), 0, 255)

With no location retired, or after an aborted burst, the filter coasts
(``D' = D + R``, ``R`` and ``G`` unchanged). ``D`` saturates at 0 and at
65535 + 255/256. The new delay's integer part and ``G`` then go out as a
command frame on the front-end port; the front end uses the delay rounded
down to 64 samples and ``G[7:4]``, and the capture unit skips the delay's low
six bits after the echo gate and applies ``G[3:0]``.

Each retired location then streams out as a waveform frame and is cleared.

An aborted burst has no Doppler pass and no stacking, but its geometry's
retirements still stand. The retire count and slot of the aborted burst's set
are saved before the new set is copied, and those locations are streamed and
cleared during the new burst's capture, while the stack memory is idle. Such
frames carry the ``ABORTED`` flag and are not retracked, and the loop coasts.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Step after the burst's last sample
     - ``clk`` cycles
   * - last range pass
     - about 350
   * - Doppler pass and stacking
     - about 12,600
   * - retracker reads, divider, loop filter
     - about 400
   * - command frame out
     - about 20
   * - total, against the specification's 24,000
     - about 13,400

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``adc_capture``
     - ``adc_clk``
     - echo gating, window offset, fine gain, sample pairing, echo and
       burst-start tags
   * - ``adc_fifo``
     - both
     - carries tagged sample pairs into ``clk``
   * - ``fft_engine``
     - ``clk``
     - burst sequencer, bank mapping, capture write port, twiddle generator,
       ``LANES`` butterfly lanes
   * - ``burst_mem``
     - ``clk``
     - four macro wrappers, a read-data register beside each macro, the
       crossbar to the lanes
   * - ``detect_stack``
     - ``clk``
     - four squared-magnitude units, stack read-modify-write, location
       reference delays, retire readout and clear
   * - ``retracker``
     - ``clk``
     - threshold retracker, interpolation divider, loop filter, gain control
   * - ``fe_cmd``
     - ``clk``
     - command frame on the front-end port
   * - ``wf_out``
     - ``clk``
     - waveform frame on the waveform port
   * - ``spi_slave``
     - ``spi_sclk``
     - mode 0 shift logic, frame control
   * - ``reg_file``
     - ``clk``
     - SPI frame decoding, configuration, status, interrupt, double-buffered
       burst geometry

The infrastructure wrappers are ``sram_1024x64`` (ties the BIST pins low and
``A_DLY`` high, as the macro's datasheet asks), ``clock_gate``,
``sync_2ff``, ``reset_sync``, ``clock_mux`` and ``spi_reset_hold``. Each
wraps one kit cell or macro.

Unit interfaces
---------------

Every unit in ``clk`` takes ``clk`` and the synchronized core reset
``rst_n`` (active low, asynchronous assertion). Pulses last one ``clk`` cycle.
A bus of several complex values packs them from bit 0 upwards, each as
``{I[15:0], Q[15:0]}``.

Engine to stack
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``burst_accept``
     - 1
     - ``fft_engine``
     - pulse: a burst start was accepted; the geometry copy happens at this
       edge
   * - ``burst_abort``
     - 1
     - ``fft_engine``
     - pulse, together with ``burst_accept``: the accepted start aborted a
       partial burst; the active set still holds the aborted burst's values
       in this cycle
   * - ``start_dropped``, ``start_refused``
     - 1
     - ``fft_engine``
     - pulses for ``STATUS``
   * - ``capturing``
     - 1
     - ``fft_engine``
     - a burst is being captured
   * - ``doppler_busy``
     - 1
     - ``fft_engine``
     - the Doppler pass is running
   * - ``doppler_start``
     - 1
     - ``fft_engine``
     - pulse before the first Doppler output of a burst
   * - ``doppler_done``
     - 1
     - ``fft_engine``
     - pulse after the last Doppler output of a burst
   * - ``dop_valid``
     - 1
     - ``fft_engine``
     - the four outputs below are valid
   * - ``dop_beam``
     - 5
     - ``fft_engine``
     - beam ``b`` (0 to 31); the other beam is ``b + 32``
   * - ``dop_bin``
     - 6
     - ``fft_engine``
     - bin ``m`` (0 to 63); the other bin is ``m + 64``
   * - ``dop_data``
     - 128
     - ``fft_engine``
     - beam b bin m, beam b bin m+64, beam b+32 bin m, beam b+32 bin m+64
   * - ``stack_clearing``
     - 1
     - ``detect_stack``
     - the reset clear is running; starts are refused
   * - ``retire_busy``
     - 1
     - ``detect_stack``
     - stacking, retire, command or streaming of a complete burst is
       running; starts are dropped
   * - ``abort_stream_busy``
     - 1
     - ``detect_stack``
     - an aborted burst's retirements are streaming; a start that would
       abort is dropped

The engine raises ``doppler_busy`` from the moment the 64th echo's last word
leaves the FIFO to ``doppler_done``, and ``detect_stack`` raises
``retire_busy`` from ``doppler_start`` until the last waveform frame of the
burst has ended.

``dda_core`` pulses ``capture_abort`` into the engine when ``CTRL.ADC_RESET``
is set. If a burst is being captured, the engine then returns to idle and
pulses ``burst_abort`` alone, without ``burst_accept``; otherwise the pulse
has no effect.

Within the Doppler output stream, two outputs ``n`` cycles apart have beams
of different parity exactly when ``n`` is odd, bubbles included. The stack's
read-modify-write relies on this to keep its reads and writes in different
banks.

The FIFO read side is first-word-fall-through: ``fifo_valid`` (not empty),
``fifo_data[65:0]`` valid while ``fifo_valid`` is high, and ``fifo_pop``.
A word holds sample ``2k`` in bits 31:0 and sample ``2k + 1`` in bits 63:32,
bit 64 marks the first word of an echo, and bit 65 marks the first word of
echo 0 of a burst.

Geometry and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_file`` holds the active set and gives ``geo_step[15:0]``,
``loc_base[5:0]``, ``retire_slot[5:0]`` and ``retire_count[1:0]`` as plain
outputs, and two read ports for the shifts: ``shift_index_a[5:0]`` and
``shift_index_b[5:0]`` in, ``shift_a[7:0]`` and ``shift_b[7:0]`` out,
combinational. It also gives ``threshold[7:0]``, ``track_gate[6:0]``,
``alpha_shift[3:0]``, ``beta_shift[3:0]`` and ``target_exp[4:0]``, and
the loop writes ``wr_delay``, ``wr_rate`` and ``wr_gain`` (pulses) with
``wr_value[15:0]``.

The loop state lives in ``retracker``, which gives ``loop_delay[15:0]``
(integer part), ``loop_rate[15:0]`` and ``loop_gain[7:0]`` for readback and
for the command. ``detect_stack`` latches ``burst_delay`` from
``loop_delay`` at ``burst_accept``.

Command and waveform
~~~~~~~~~~~~~~~~~~~~

``detect_stack`` (with ``retracker``) pulses ``cmd_send`` once the loop has
updated, with ``cmd_delay[15:0]``, ``cmd_gain[7:0]`` and ``cmd_seq[7:0]``
stable from that cycle until the next ``cmd_send``. ``fe_cmd`` sends the frame
and ``dda_core`` passes the delay's low six bits and ``G[3:0]`` to the capture
unit through the toggle crossing. ``wf_out`` sends the waveform frames.
Both ports take ``fwd_phase``, a ``clk``-domain signal that is high in the
cycle before each rising edge of the forwarded clocks, and launch a new byte
only at that edge.
