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

The clock muxes follow ``test_mode`` alone, which may change only while
``clk``, ``adc_clk`` and ``spi_sclk`` are low. With ``test_mode`` at 1 and
``scan_en`` at 0, as in the capture cycles of a scan test, the logic works as
in ``func`` except that the ADC and SPI domains run on ``clk`` and only
``rst_n`` resets anything. An echo is then captured at one sample per ``clk``
cycle. The SPI shift logic takes a bit of ``spi_mosi`` at every rising edge
of ``clk`` from the release of ``rst_n`` and ignores ``spi_sclk`` and
``spi_cs_n``, so everything after the release is one frame with a byte every
eight cycles.

Scan capture is timed as a mode of its own, ``capture``, with ``test_mode``
at 1, ``scan_en`` at 0 and every domain on ``clk`` at 20 MHz. It keeps no
functional crossing exception, because in capture the ADC, SPI and core
flip-flops take the same ``clk`` edge through trees that are not balanced
against each other. Hold must be met in it at the slow and fast corners, like
``shift``.

The two forwarded clocks are divided from ``clk`` by a toggle flip-flop each,
placed next to their pads. Both dividers leave reset together, so ``fe_clk``
and ``wf_clk`` are in phase. A third toggle flip-flop, reset to 1, gives
``fwd_phase``, which is high in the cycle before each of their rising edges.
Data on each forwarded port is launched on the ``clk`` edge at which the
port's clock rises, and the receiver captures it on the next rising edge of
the forwarded clock.

Scan chains
~~~~~~~~~~~

The flow replaces every flip-flop with its scan twin (``sg13g2_sdfrbpq``)
before the power grid is built, and stitches four chains after global
placement. Each chain takes an upright strip of the core with a quarter of
the registers, runs south along the strip's west half and north along its
east half in bands of 40 um, and so starts and ends near the north pads.
Inside a chain the registers of one clock tree stay together, the SPI and
ADC trees first and the ``clk`` tree last, and where the tree changes a
lockup latch (``sg13g2_dllrq_1``, reset tied high) that is open while the
launching clock is low holds the bit for half a cycle. A synchronizer's
first stage is always followed by its own second stage, so that it feeds
nothing else and no chain ends on it.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` and ``scan_out`` pads
     - Registers
     - Lockup latches
   * - 0 to 3
     - ``scan_in[n]``, ``scan_out[n]``, north
     - 1,953 or 1,954 in the release run of 8e715dc
     - one at each change of clock tree

Each ``scan_out`` pad is driven by an AND gate of the chain's last register
and ``test_mode``, so the pins stay low in functional mode. The flow writes
the chains to ``scan_chains.tsv`` in its build folder, which the scan
shift simulation reads for the lengths.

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
bypass, so only ``rst_n`` resets anything in test. For the same reason the
SPI shift logic is reset from ``rst_n`` alone in ``test_mode``, because
``spi_cs_n`` is an ordinary input during scan.

The ``adc_clk`` domain has two reset synchronizers. One releases the capture
unit and the FIFO write side after ``rst_n`` or ``CTRL.ADC_RESET``. The other
releases only the offset and gain handshake and the staged values, after
``rst_n`` alone, so an ADC reset leaves intact the settings that the next
burst start loads. A gate that rises in the first cycles after the release is
therefore captured with the right offset and gain. The core still resends the
values once ``STATUS.ADC_RESET_DONE`` is set, which costs one handshake.
``ADC_RESET_DONE`` is set only after the register bit was set, never after
``rst_n``. The engine's ``capture_abort`` pulse comes one ``clk`` cycle after
the bit is set.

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
       synchronizers. The read side has an output register (first word fall
       through), so up to 17 words are held. A word written while the FIFO
       is full is dropped
   * - ``adc_clk``
     - ``clk``
     - ignored-gate event as a toggle, two-stage synchronizer
   * - ``clk``
     - ``adc_clk``
     - window offset (6 bits) and fine gain (4 bits), held stable in ``clk``
       from a request toggle until its acknowledge toggle has come back
       through a two-stage synchronizer. The ADC side stages them on the
       synchronized request and loads them at the next burst start. The
       values follow the loop's window delay (low six bits) and gain
       (``G[3:0]``), so an SPI write of ``WINDOW_DELAY`` or ``GAIN`` also
       reaches the capture unit
   * - ``adc_clk``
     - ``clk``
     - acknowledge of the offset and gain request, two-stage synchronizer
   * - ``adc_clk``
     - ``clk``
     - release of the ADC-side reset, two-stage synchronizer; the FIFO read
       side stays held until it has been seen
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
     - 32-bit unsigned, wrapping at 2^32 in the base design and saturating
       at 2^32 - 1 after the late ECO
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

``burst_mem`` drives each macro from a command register (enable, write,
read, address, data), so the macro pins see flip-flops only and the enables
have most of the cycle for their setup. The bit mask is tied to all ones,
because every write covers a whole word. The read data is registered right at
the macro output, and the crossbar to the lanes follows in the next cycle
with a register of its own. A read command loaded at edge ``n`` therefore
reaches the lanes at edge ``n + 3``. The read-data register loads only in the
cycle after its macro was read. ``fft_engine`` contains ``burst_mem``.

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

A lane forms the two sums from three products, ``c (br + bi) - bi (c - s)``
and ``c (br + bi) - br (c + s)``, which are the same integers, so the result
is bit for bit the one above. The twiddle generator supplies ``c``, ``c - s``
and ``c + s``, and the lane saves a quarter of its multiplier area.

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

Pipeline
~~~~~~~~

A read pair is chosen in cycle ``t`` and its result is written back, or
streamed out, at edge ``t + 9``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Operands
     - Twiddle
   * - ``t + 1``
     - read request: banks and addresses of both words
     - phase
   * - ``t + 2``
     - macro command registers
     - table values, quadrant
   * - ``t + 3``
     - macro read
     - coarse ``c0``, ``s0``, table values times ``f``
   * - ``t + 4``
     - read-data registers
     - rounded corrections
   * - ``t + 5``
     - crossbar registers, lane operands
     - ``c`` and ``s``
   * - ``t + 6``
     - pre-add ``br + bi``
     - ``c``, ``c - s``, ``c + s`` of both lanes
   * - ``t + 7``
     - partial products
     -
   * - ``t + 8``
     - ``tr`` and ``ti``
     -
   * - ``t + 9``
     - add, halve and saturate into the macro command registers, or into
       ``dop_data``
     -

The read-to-write delay, from the read's command register to the write's, is
7 cycles. A stage therefore drains in 7 cycles: the first read of the next
stage is chosen 8 cycles after the last read of this one.

Schedule
~~~~~~~~

Each stage's 32 pairs are split by class into two lists of 16, and a cycle of
even parity takes the next pair of class 0, a cycle of odd parity the next
pair of class 1. Pair ``i`` of class ``c`` has its leader (the word with the
stage's bit clear) built from the four bits of ``i``, with the remaining bit
set to give class ``c``:

.. list-table::
   :header-rows: 1

   * - Pass and stage
     - Leader
     - Class bit
   * - range 0
     - ``m = {i, x, 0}``
     - ``x = parity(i) ^ c ^ q[5] ^ parity(q)``
   * - range 1 to 4
     - ``m`` with bit ``s`` clear, ``i`` in the other bits from 5 to 1
     - ``m[0] = c ^ q[5]``
   * - range 5 and 6
     - ``m = {0, i, m[0]}``
     - ``m[0] = c ^ q[5]``
   * - Doppler 0 to 4
     - ``r`` with bit ``s`` clear, ``i`` in the other bits from 4 to 0
     - ``r[5] = c ^ m[0]``
   * - Doppler 5
     - ``r = {0, i, c}``
     - none, nothing is written

A capture write goes in any cycle in which its bank is not being written. If
the read of that cycle is of the capture word's class (under the stage of
that read), the read is left for a later cycle of its parity. Since the
writes of a cycle fill one class, a capture word waits at most one cycle, and
each displaced read lengthens the stage by one or two cycles. A range pass
takes 7 x (32 + 7) cycles plus one to start, 274 in all without captures.

The Doppler pass takes its columns in pairs ``(2j, 2j + 1)``, ``j`` = 0 to
31, and runs each stage on the first column and then on the second, so a
column's next stage starts 32 cycles after its last read. A final stage reads
both values of the bank's upper bit in every cycle and so cannot share a
cycle with a write. It waits 7 cycles for the writes of stage 4 to finish,
which costs 32 x 7 = 224 cycles in the pass. In the final stage ``r[0]``
equals the cycle parity, so the beam parity of the output stream follows the
cycle parity, bubbles included.

.. list-table:: Schedule at the minimum echo spacing (512 ``clk`` cycles)
   :header-rows: 1

   * - Figure
     - ``clk`` cycles
   * - displaced reads for capture writes, whole burst
     - 188
   * - last FIFO word to ``doppler_start`` (last range pass)
     - 269
   * - ``doppler_start`` to ``doppler_done``
     - 12,527
   * - last FIFO word to ``doppler_done``
     - 12,796
   * - peak FIFO occupancy
     - 1 word

These figures come from ``model/engine_schedule.py``, a cycle-level replica
of the sequencer and scheduler whose pop and read trace the unit testbench
compares with the RTL cycle by cycle. Echoes that come closer than the
minimum spacing are not lost: their range passes queue up behind each other,
and at 256 ``clk`` cycles the last word to ``doppler_done`` grows to 18,537
cycles.

Burst sequencer
~~~~~~~~~~~~~~~

The sequencer takes the decisions of the burst table in :doc:`interface` on
the FIFO word that carries the burst-start tag, in the cycle in which it
reaches the head. A start is refused while ``stack_clearing`` is high. It
is dropped while ``doppler_busy``, ``retire_busy`` or ``abort_waiting`` is
high, and during a capture while ``abort_stream_busy`` is high. An accepted
start leaves the word at the head for one cycle and then captures it as
word 0 of echo 0. The pulses ``burst_accept``, ``burst_abort``,
``start_dropped`` and ``start_refused`` are registered, so they come one
cycle after the decision. An accepted start or ``capture_abort`` during a
capture clears the operations in flight, so nothing of the partial burst is
written after it. A dropped or refused start discards its whole echo.

A dropped start also sets ``drop_hold``, which holds ``word_wanted`` low.
The partial burst, if there is one, then takes no further echo and stays
open (``capturing`` high) until the next accepted start aborts it or
``capture_abort`` ends it, and either of them clears the hold. The echoes
that follow a dropped start therefore never complete a burst that began
before it. A first word that comes before the current echo has its 64 words
restarts that echo at the same Doppler position, and stray words outside
an echo are discarded.

A core reset in mid-traffic leaves the engine idle, and a burst start is
taken from the first cycle after the reset ends. Burst memory keeps its old
contents, but every word is written by a capture before any pass reads it.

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

The generator takes five cycles from the phase to its outputs. The table is a
case statement generated by ``rtl/gen/twiddle_table.py`` (two 256-entry
lookups, ``T[i]`` and ``T[256 - i]``). The correction is formed as
``(T x f) x 1609`` on the table value's magnitude, with a rounding bias of
``2^23`` for a positive coarse value and ``2^23 - 1`` for a negative one,
which gives exactly ``(x + 2^23) >>> 24`` of the signed product. For lane 1
in range stage 6 the generator turns ``(c, s)`` into ``(-s, c)``.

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

``detect_stack`` latches ``burst_delay`` from ``loop_delay`` at
``burst_accept``, before an abort in the same cycle lets the loop coast. Each
location has a fresh flag, set by the reset clear and by its retire clear. At
``doppler_start`` every fresh location takes ``ref_delay = burst_delay`` and
stops being fresh. Since the 64 beams of a burst cover all 64 locations, this
is the same as taking the delay of the first burst that stacks into it. The
64 references are 16-bit registers, each loaded through its own clock gate.

Stack memory is four more macros, 64 locations by 128 gates of 32-bit
power. A word holds gates ``j`` (bits 31:0) and ``j + 64`` (bits 63:32) of one
location, so each output pair of bins ``m`` and ``m + 64`` touches at most one
stack word, with a half out of range masked. Word ``(L, j)`` lies in bank
``{L[5], L[0]}`` at address ``{L[4:1], j}``. Beams ``b`` and ``b + 32`` differ
in ``L[5]``, successive cycles in ``L[0]``, and with an odd read-to-write
delay the two read-modify-writes of a cycle never collide.

For bin ``m`` the gate ``g = m + shift[b] + burst_delay - ref_delay[L]`` is
formed in 18 bits. Bin ``m + 64`` lands at ``g + 64``, so the word is ``j = g
mod 64`` and ``floor(g / 64)`` picks the halves:

.. list-table::
   :header-rows: 1

   * - ``floor(g / 64)``
     - Low half (gate ``j``)
     - High half (gate ``j + 64``)
   * - -1
     - bin ``m + 64``
     - masked
   * - 0
     - bin ``m``
     - bin ``m + 64``
   * - 1
     - masked
     - bin ``m``
   * - other
     - no access
     - no access

The pipeline registers the engine's outputs, looks up the shifts and forms
the locations, then forms the gates and steers each beam to the lane of its
``L[5]``. Lane ``h`` owns banks ``{h, 0}`` and ``{h, 1}``. A request reads at
the next edge, the read data is registered per bank beside the macro, the
add runs in the following cycle, and the sum is written three edges after the
read. The squared magnitude is formed from the magnitudes of I and Q (two
stages) in step with the read. Within one burst every pair ``(b, m)`` comes
once and ``ref_delay`` is fixed, so a word is never read again before its
write, and the pipeline needs no bypass.

Accumulation wraps at 2^32 in the base design. The add is the module
``stack_accumulate``, once per half and lane. The late ECO leaves it as it
is and forces an overflowed half after the write register instead, as the
section "Late ECO" describes.

The reset clear writes zeros to all four banks at one address a cycle, 1,024
cycles, with ``stack_clearing`` high. No stack read is issued before it ends.

Retire, retracker and loop
--------------------------

After the stacking ends, the locations that the geometry retires
(``retire_count`` of 0 to 3, from ``retire_slot`` upwards, modulo 64) are each
read twice by the retracker. The first read finds the peak power, the second
the first gate ``g`` whose power is at or above the threshold
``T = (peak x THRESHOLD) >> 8``. The position is interpolated to 1/256 of a
gate::

    pos = 0                                              if g = 0
    pos = (g - 1) x 256 + q                              otherwise

where ``q`` is the quotient of ``(T - P[g-1]) x 256 / (P[g] - P[g-1])`` from
an 8-step restoring divider. It is truncated, and because it has eight bits,
``T = P[g]`` gives 255 and not 256. The position is moved into the current
window's frame by ``pos_cur = pos - 256 x (burst_delay - ref_delay[L])``.

The loop uses the retired location with the largest peak (the first of equal
peaks). Its tracking error is ``e = pos_cur - 256 x TRACK_GATE`` in 1/256
gate. The alpha-beta filter then updates the window delay ``D`` (16.8) and
rate ``R`` (8.8)::

    D' = D + R + (e >>> ALPHA_SHIFT)
    R' = R + (e >>> BETA_SHIFT)

and the gain code from the peak's exponent ``x`` (the position of its leading
one, taken as 0 for a peak of 0)::

    G' = clamp(G + 8 x (TARGET_EXP - x), 0, 255)

With no location retired, or after an aborted burst, the filter coasts
(``D' = D + R``, ``R`` and ``G`` unchanged). ``D`` saturates at 0 and at
65535 + 255/256, and ``R`` at -32768 and 32767 (-128 and 127 + 255/256
samples a burst). The new delay's integer part and ``G`` then go out as a
command frame on the front-end port; the front end uses the delay rounded
down to 64 samples and ``G[7:4]``, and the capture unit skips the delay's low
six bits after the echo gate and applies ``G[3:0]``.

The update takes effect at one clock edge, and ``cmd_send`` follows in the
next cycle. An SPI write to ``WINDOW_DELAY``, ``WINDOW_RATE`` or ``GAIN`` in
the update cycle replaces the loop's new value of that register, and the
command carries the values that the registers hold after that edge.
``cmd_seq`` counts the commands sent since reset, from 0, and wraps at 255.

Each retired location then streams out as a waveform frame and is cleared.
A frame carries the sequence number of its burst's command.

Sequence
~~~~~~~~

``detect_stack`` runs the retire from a sequencer. For a complete burst:

1. ``retire_busy`` rises in the cycle after ``doppler_start``.
2. After ``doppler_done`` the read-modify-write pipeline drains for 16
   cycles.
3. For each retired location in order from ``retire_slot``: a peak pass of
   128 reads in gate order, a pause of 16 cycles in which the retracker forms
   ``T`` by shift and add, a threshold pass of 128 reads, and the divider.
   The retracker holds ``THRESHOLD`` as it is at the peak pass's last gate,
   and the eight shift-and-add steps use the held value.
4. The loop updates and ``cmd_send`` pulses. With ``retire_count`` = 0 this
   follows the drain directly, and the loop coasts.
5. Each location streams as one frame (a header word and 128 gate words) and
   is then cleared in 64 cycles, which makes it fresh.
6. ``retire_busy`` falls once the last retired location has been cleared.
   It is low from the second cycle after the last clear write, or, with no
   location retired, after ``cmd_send``. The idle ``wf_clk`` period after
   the last frame has been launched long before then.

From ``doppler_done`` to ``cmd_send`` this takes 879 cycles with three
locations retired, as measured by the unit testbench.

Aborted bursts
~~~~~~~~~~~~~~

An aborted burst has no Doppler pass and no stacking, but its geometry's
retirements still stand. ``detect_stack`` samples ``retire_count`` and
``retire_slot`` in the ``burst_abort`` cycle, before the copy, and the loop
coasts and a command is sent at once, with ``cmd_send`` two cycles after
``burst_abort``. The locations are then streamed and cleared during the new
burst's capture, while the stack memory is idle. Such frames carry the
``ABORTED`` flag and position 0, and they are not retracked.

The aborted bursts wait in a queue of two entries, oldest first. An abort
whose geometry retires at least one location takes the next entry with its
count and slot, and the entry takes the sequence number of its own command
two cycles later, when ``cmd_send`` comes. An abort that retires nothing
takes no entry. Whenever the sequencer is idle, it takes the oldest entry,
once that entry's sequence number has arrived, and streams its locations.
``abort_waiting`` is high from the ``burst_abort`` cycle until the last
entry has been taken, which is four cycles when nothing else streams, and
``abort_stream_busy`` is high while an entry waits or an aborted burst
streams.

The engine's start rule keeps the queue within two entries. Every capture
begins with an empty queue, because a start is dropped while
``abort_waiting`` is high. A start that aborts a capture also needs
``abort_stream_busy`` low, so its abort takes the first entry, and the
sequencer takes that entry within four cycles. Every start during the new
capture is dropped until the queue is empty and nothing streams, so while
the first entry is held, only ``capture_abort`` can end the new capture,
and its abort takes the second entry. A third entry is never needed, and
the second only for an ADC reset in those four cycles.

Unit connections
~~~~~~~~~~~~~~~~

``detect_stack``, ``retracker`` and ``wf_out`` are connected by the signals
below, in addition to those of the unit interface tables.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``trk_valid``
     - 1
     - ``detect_stack``
     - a gate power of a retracker pass
   * - ``trk_pass``
     - 1
     - ``detect_stack``
     - 0 for the peak pass, 1 for the threshold pass
   * - ``trk_gate``
     - 7
     - ``detect_stack``
     - gate of ``trk_power``; each pass sends gates 0 to 127 in order
   * - ``trk_power``
     - 32
     - ``detect_stack``
     - the gate's stacked power
   * - ``trk_delta``
     - 17
     - ``detect_stack``
     - ``burst_delay - ref_delay[L]`` of the location, two's complement
   * - ``trk_done``
     - 1
     - ``retracker``
     - pulse: the location's position is ready
   * - ``trk_pos``
     - 15
     - ``retracker``
     - ``pos`` of the location, in its own frame
   * - ``loop_start``
     - 1
     - ``detect_stack``
     - pulse: update the loop now
   * - ``loop_coast``
     - 1
     - ``detect_stack``
     - with ``loop_start``: coast instead of tracking
   * - ``wf_word_valid``, ``wf_word_data[31:0]``, ``wf_word_last``
     - 34
     - ``detect_stack``
     - the next frame word, sent most significant byte first; ``last``
       marks the frame's final word
   * - ``wf_word_ready``
     - 1
     - ``wf_out``
     - the word is taken at this edge (``word_ready`` at ``wf_out``)
   * - ``waveform_done``
     - 1
     - ``wf_out``
     - pulse when the idle period after a frame is launched, also the
       status event ``WAVEFORM_DONE``

``wf_out`` launches a byte only at the ``clk`` edge that ends a cycle with
``fwd_phase`` high, and it sends at least one idle ``wf_clk`` period after
every frame. Between the frames of one retire there are about 29, because
the location is cleared before the next header.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Step after the burst's last sample
     - ``clk`` cycles
   * - FIFO, last range pass and drain
     - about 280
   * - Doppler pass and stacking
     - 12,527
   * - retracker reads, divider, loop filter
     - about 900
   * - command frame out
     - about 10
   * - total, against the specification's 24,000
     - about 13,700

The bench measures 13,699 cycles from the ``adc_clk`` edge of the last
captured sample to the ``fe_clk`` edge that captures command byte 3.

Size
----

The plan estimated about 32,000 cells (30,000 to 34,000 after its review).
The first synthesis of the full RTL gives 54,092 logic cells as sign-off
counts them (buffers and tie cells aside), 69% more, with ``LANES`` = 2. The
planned size is therefore corrected to 54,000 logic cells. The table below
splits Yosys's own count of the same netlist by unit, which comes to 31
cells more. No function was cut or added to
reach either figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
   * - ``fft_engine`` (lanes, twiddle generator, sequencer)
     - 19,974
     - 1,472
   * - ``burst_mem`` (read registers, crossbar)
     - 3,440
     - 711
   * - ``detect_stack`` (four squarers, stack lanes, reference delays)
     - 15,809
     - 2,503
   * - ``retracker`` (divider, loop filter)
     - 4,242
     - 428
   * - ``reg_file`` (registers, two geometry sets)
     - 5,450
     - 1,240
   * - ``adc_fifo``
     - 3,666
     - 1,166
   * - ``adc_capture``
     - 881
     - 133
   * - ``spi_slave``, ``fe_cmd``, ``wf_out``, top level
     - 661
     - 139
   * - total
     - 54,123
     - 7,792

The estimate left out four costs. The arithmetic is mapped for delay,
because the slow corner leaves about 6 ns of logic a cycle, and that adds
about half again on the multipliers and squarers. Each lane, with its
three 16 x 16 products, takes about 7,900 cells, and each of the four
squared-magnitude units about 1,800. Three stores are flip-flops rather
than memory: the FIFO (16 words of 66 bits), the two geometry sets (64
signed shifts each) and the per-location reference delays (64 x 16 bits),
which the RV-1 fix added. The core outline follows the measured area, as
derived in :doc:`floorplan`.

RTL freeze and outline
----------------------

The RTL is frozen at commit b550ac2, the last change to ``rtl/`` before
the release run (the gated scan outputs). A later change to ``rtl/`` needs
a reason from a report, a review or a failing test, and is recorded in the
run table.

Three changes came after the freeze, each recorded in the run table:

* ``u_pad_spi_miso`` became ``sg13g2_IOPadOut30mA``, and ``spi_miso`` is
  driven low while ``spi_cs_n`` is high, with the enable signal removed.
  The release sign-off found the tri-state pad at 10.35 pF against its
  10 pF delay tables, and no tri-state or bidirectional pad of the kit has
  tables beyond 10 pF (DR-14, revised, in :doc:`design_review`).
* The stage line of ``fft_engine`` that carries a Doppler bin's upper bit
  (``line_column_high``) became a packed shift register. As an unpacked
  array it left Yosys with an undriven internal wire and a warning at
  synthesis, although the netlist was right. The engine is proved
  sequentially equal to its frozen version with the later sequencer repair
  applied (``make freeze-equiv``), and the
  bench and the gate-level simulation of the synthesized netlist show no
  change.
* Each stack lane registers its read-bank select in sixteen copies
  (``select_2``), one for every four bits of the read-data mux, where one
  register (``bank_2``) drove all 64. On the routed release chip the single
  select reached its muxes through a chain of fanout buffers in 3.5 ns,
  which left the read-modify-write path 0.023 ns short at slow. The copies
  carry keep, and synthesis leaves them apart. The bench and the mutant
  check pass on the change.

Release 1.1 recovers power with clock gates on idle register groups. In
release 1.0's workload power table, the 4,383 flip-flops on free-running
clocks take 20.8 mW, about 4.7 uW each, almost all of it at their clock
pins. Each gated module is proved sequentially equal at its outputs to its
release-1.0 version with the gate modelled (``make gating-proof``), and
each proof fails on a seeded wrong enable. The saving in the Reason column
is the flip-flops' share of 4.7 uW for the cycles on which their enable is
low in the workload, less about 12 uW a gate.

.. list-table:: Changes of release 1.1
   :header-rows: 1

   * - Commit
     - Module
     - Change
     - Reason
     - Proof
   * - 1e70b57, 7c0252f
     - ``detect_stack``
     - 541 flip-flops behind eight gates: ``burst_delay``, ``fresh``,
       ``position`` and ``wf_word_data`` load only when release 1.0 loads
       them, and ``data_0``, ``data_1`` and ``req_sample`` only with the
       valid bit of their stage.
     - 541 flip-flops on the free clock, about 2.4 mW, with enables high on
       at most 3.7% of the workload's cycles
     - ``detect_stack`` in ``make gating-proof``, k-induction, lanes cut at
       their ports
   * - 1e70b57
     - ``stack_lane``
     - 152 flip-flops of each lane behind one gate that opens in the two
       cycles of an add: both squarers and the add's address and masks.
       ``bank_1``, ``bank_2``, ``select_2``, the read registers and the
       write registers stay on the free clock.
     - 304 flip-flops on the free clock, about 1.4 mW, with the enable
       high on 3.8% of the workload's cycles
     - ``stack_lane`` in ``make gating-proof``, k-induction, macros cut at
       their pins
   * - c40a039
     - ``fft_engine``
     - ``dop_beam``, ``dop_bin`` and ``dop_data`` (139 flip-flops) behind
       ``u_output_gate``, enabled by ``line_output[DEPTH]``
     - 139 flip-flops, about 0.6 mW, enable high on 3.7% of the cycles
     - ``fft_engine`` in ``make gating-proof``, and ``make freeze-equiv``
       against the frozen version
   * - c40a039
     - ``retracker``
     - peak and threshold level (72 flip-flops), threshold pass (104) and
       location result (79) behind three gates
     - 255 flip-flops, about 1.2 mW, enables high on at most 0.5% of the
       cycles
     - ``retracker`` in ``make gating-proof``
   * - c40a039
     - ``retrack_divider``
     - divisor, remainder and quotient (72 flip-flops), enabled by
       ``start | busy``
     - 72 flip-flops, about 0.3 mW, enable high on 0.03% of the cycles
     - ``retrack_divider`` in ``make gating-proof``
   * - c40a039
     - ``loop_filter``
     - delay, rate, gain, sequence and command registers (78 flip-flops),
       enabled by an update or a write of delay, rate or gain
     - 78 flip-flops, about 0.4 mW, enable high on 0.004% of the cycles
     - ``loop_filter`` in ``make gating-proof``
   * - c40a039
     - ``wf_out``
     - ``rest`` (24 flip-flops), enabled while a word loads or shifts
     - 24 flip-flops, about 0.1 mW, enable high on 1.9% of the cycles
     - ``wf_out`` in ``make gating-proof``
   * - a9da65c
     - ``dda_chip``
     - the pads of ``fe_clk``, ``fe_data``, ``fe_strobe``, ``wf_clk``,
       ``wf_data`` and ``wf_valid`` become ``sg13g2_IOPadOut16mA``
     - the two forwarded-clock pads took 15.8 mW in release 1.0.1, and the
       16 mA pad saves about 1.7 mW each with its edge into 10 pF at slow
       below 4 ns (3.75 ns rise), which the 4 mA pad misses (PW-3)
     - sign-off ``slack`` on the forwarded ports, the bench
   * - c40a039
     - ``dda_core``
     - ``scan_en`` to ``fft_engine``, ``retracker`` and ``wf_out`` for
       their gates' test enable
     - every gate open in shift
     - the scan shift simulation

Release 1.3 reads ``ID`` from the tie cells of ``id_cells`` in place of the
constant in ``reg_file``, so that a metal revision can change it by a few
um of wire (section "Chip ID"). The base chip still reads 0xDDA1, and the
bench, the mutant check and ``make gating-proof`` and ``make freeze-equiv``
pass on the change.

Release 1.3 also mends ``fft_engine``, ``detect_stack`` and ``retracker``
(48c30b0), because each gave wrong or lost data on legal input. The echoes
after a dropped start completed the partial burst that the start met, an
abort found no place while one aborted burst streamed and another waited,
and a ``THRESHOLD`` write during the eight shift-and-add steps mixed two
values in one level. The sections "Burst sequencer", "Aborted bursts" and
"Sequence" describe the mended design. ``fe_cmd`` then queues a command
that comes while a frame waits or is sent (d376a9c), since two commands a
few cycles apart lost the first or mixed both in one frame.

The outline is fixed with the freeze and joins the specification's limits.
The standard cells with scan take 0.921 mm2 before placement and the eight
macros 2.112 mm2, so a starting utilization of 52% asks for a core of
(0.921 + 2.112) / 0.52 = 5.83 mm2. On the grid of 30.24 um (the least
common multiple of the 0.48 um site and the 3.78 um row) that is a core of
2,419.20 um square, whose lower left corner is at (376.8, 378.0) um, and
a die of 3,175.20 um square, 376 to 378 um wider than the core on each
side for the seal ring, the bond pads, the pads, the core ring and a
wiring lane. The floorplan stage measures 51.9%.

The limits hold the outline as two goals: the die area ``die_area_um2``
between 10,081,800 and 10,082,000 um2 (3,175.2 um square) and the core area
``core_area_um2`` between 5,852,400 and 5,852,600 um2 (2,419.2 um square).

Late ECO
--------

The late ECO makes the stack accumulators saturate at full scale instead
of wrapping, because specular returns from sea-ice leads overflow them.
Each 32-bit half of a stack word, which is one gate of one location,
saturates at 2^32 - 1. An add whose sum would reach 2^32 writes
0xFFFFFFFF instead. Any nonzero addend overflows a saturated gate again, so
the gate stays at 2^32 - 1 through later looks until the clear after its
retire writes zero.

The change goes in as an ECO on the base chip's routed database. ``rtl/``
and the flow scripts stay as they are, so that make still rebuilds the base
chip. The RTL change is ``eco/saturate_rtl.patch``, and the change to the
reference model, the cases and the stack unit bench is
``eco/saturate_model.patch``. Make applies both to copies of the sources.

Saturation after the write register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base chip's worst setup path runs from a lane's read-bank select
through the read-data mux and the 32-bit add into ``write_data``. A gate on
the carry out of bit 31 that forced all 32 bits of that cycle would cost
0.43 to 0.7 ns there, which the path does not have (EC-1 in
:doc:`design_review`). We therefore leave the add alone and saturate one
cycle later, between the write register and the macros.

Each stack lane registers, beside ``write_data`` and in step with it,
bit 31 of each half's stored value and of its addend. The carry out of
half ``h`` is then rebuilt from those registers and the registered sum's
top bit::

    overflow[h] = (stored_top[h] & addend_top[h])
                | ((stored_top[h] | addend_top[h]) & ~write_data[32h + 31])

A half that overflowed is forced to all ones on the data input (``din``)
of both macros of the lane. The macro writes ``write_data`` at the edge
after it is registered, so the forced value goes into that same write.

.. list-table::
   :header-rows: 1

   * - Signal in ``stack_lane``
     - Kind
     - Per lane
     - Function
   * - ``stored_top[1:0]``
     - flip-flop
     - 2
     - bit 31 of ``stored`` for each half, zero on a clear
   * - ``addend_top[1:0]``
     - flip-flop
     - 2
     - bit 31 of ``addend_low`` and ``addend_high``, zero on a clear
   * - ``overflow[1:0]``
     - logic
     - 2
     - carry out of each half, from the registers above and bits 31 and 63
       of ``write_data``
   * - ``write_word[63:0]``
     - logic
     - 64
     - ``write_data`` with an overflowed half forced to all ones, to ``din``
       of both macros

The new registers load zero with ``clear_valid``, as ``write_data`` does, so
the reset clear and every retire clear still write zero. Like ``write_data``
they have no reset, and the reset clear loads them together with it, so its
first write is zero as well. They are scan flip-flops like every register of
the chip. The patch also loads ``write_bank`` from ``select_2[14]`` in place
of ``bank_2``. Both registers take ``bank_1`` at every edge, and the base
synthesis had merged ``bank_2`` into that copy, so naming it keeps the
patched synthesis on the same register.

The ECO leaves the rest of the lane as it is. ``stack_accumulate``,
``write_data`` and the carry chain are unchanged, and no new gate loads the
carry chain or the sum. Bit 31 of each half's stored value and addend gains
one register load, and bits 31 and 63 of ``write_data`` also feed the
overflow terms. The read-modify-write keeps its timing: a word is read at
one edge, added in the next cycle and written three edges after the read, so
the bank alternation and the absence of a bypass hold as described under
"Detect and stack". The reset clear, the retire reads, the waveform stream,
every other unit, the pins, the register map and the frames do not change.
No status flag reports an overflow.

Retracker on a saturated location
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retracker's RTL does not change. With a saturated peak of P = 2^32 - 1
the level ``T = (P x THRESHOLD) >> 8`` is at most 0xFEFFFFFF (at
``THRESHOLD`` = 255), which lies below the peak. The threshold pass
therefore still stops at the first gate ``g`` with ``P[g] >= T``. For ``g``
above 0, ``P[g - 1] < T``, so the divider's slope ``P[g] - P[g - 1]`` is at
least 1. The position is that of the clipped waveform. The peak's leading
one is bit 31, so the loop takes ``x`` = 31 and each update on that location
moves the gain code by ``8 x (TARGET_EXP - 31)`` within 0 to 255, which is
56 codes down at the reset value of ``TARGET_EXP``. When several retired
locations saturate, their peaks are equal and the loop uses the first of
them, as for any tie.

The patched model saturates by default (``Chip(saturate=True)``), and
``model/gen_cases.py --wrap`` writes the base chip's cases. The patched
model tests cover one gate saturating and wrapping, and the retracker on a
saturated peak at thresholds 1, 128 and 255. The new bench case
``saturation`` overflows both halves of one word in each lane within five
looks, streams one saturated location from an aborted burst, stacks that
location again from zero after its clear, and retires a saturated peak at
``THRESHOLD`` = 255. ``geometry_reload`` also overflows gate 32 of
location 10 (lane 0, lower half) in its third burst. :doc:`interface`
gives what the first case shows at the pins.

Layout
~~~~~~

The base placement keeps a strip of five rows free in the middle of each
stack channel, as :doc:`floorplan` describes. The ECO script starts from a
copy of the base ``final.odb``, locks every base cell, removes the strip
blockages and places the new cells there. The forcing gate of each bit sits
at the x of its two ``A_DIN`` pins, and the overflow registers and their
gates go into the strip's bottom or top row, near the write registers of
bits 31 and 63. Each new register takes its clock from the nearest leaf of
the ``clk`` tree that has fewer than eight sinks, so the tree gets no new
buffer. The registers join scan chain 3 right after ``write_data[31]`` and
``write_data[63]`` of their lane, which lengthens that chain by eight. No
base cell is removed, moved or resized. Base pins change nets only at the
macros' ``din`` inputs and at the scan inputs where the new registers join
chain 3, and the other nets that the ECO touches only gain input pins of new
cells. The base flow's two ECO rounds then repair and route the changed
nets, each on a per-corner extraction of the routes before it, and the final
step, fill and stream-out follow.

In the ECO's rounds, hold is repaired only where it is the ECO's doing. An
endpoint below the 0.08 ns margin whose worst path passes a ``late_eco_``
gate gets a delay cell ahead of that gate's input pin on the path, placed
beside the gate, so it stays in the channel and no base cell changes. Every
other endpoint keeps the slack at which the base signed off. The resizer's
own hold repair does not run there, since it may buffer any net of a path.
On the release-1.1 base it put two delay cells outside the stack channels,
on base paths at positive slack. A path below zero that passes no ECO gate is
listed in the round's log and left for sign-off's hold check to fail on.

Base and ECO databases
~~~~~~~~~~~~~~~~~~~~~~

Both chips are built from the same checkout:

.. list-table::
   :header-rows: 1

   * - Chip
     - Sources
     - Make targets
     - Database
     - Sign-off configuration
   * - base
     - ``rtl/``, ``model/``, ``tests/`` as committed
     - ``make gds``, ``make signoff``
     - ``build/dda_chip/final.odb``, ``final.gds``
     - ``signoff/dda_chip.toml``
   * - late ECO
     - patched copies in ``build/eco/rtl`` and ``build/eco/src``
     - ``make late-eco``, ``make late-eco-gds``, ``make late-eco-signoff``
     - ``build/dda_chip/eco/final.odb``, ``final.gds``
     - ``signoff/dda_chip_eco.toml``

The ECO's sign-off configuration has the same locked limits and runs the
bench on the patched sources. Its ``[frozen]`` table holds the ECO database
to the base ``final.odb`` (ports, pins, pin order, outline, placement and
clock tree, with the overflow registers as the only new clock sinks), its
``equiv`` check compares the ECO netlist with the patched RTL's synthesis,
and its ``rtl`` check with the patched RTL. A further check of the project
fails on any new cell outside the two stack channels. :doc:`integration`
gives the build steps.

On the release database of 8e715dc the ECO added 180 cells, all in the
stack channels, and moved or resized no base cell (run record "Late ECO on
the release database"). The chip's worst setup (+0.452 ns) and hold
(+0.058 ns) lie on paths that the ECO does not touch, and the new paths
keep at least +4.354 ns of setup at slow and +0.108 ns of hold at fast.
The equivalence check needs the patched synthesis to keep the base's
register names and merges. The RTL patch loads ``write_bank`` from
``select_2[14]`` for that reason, and ``scripts/eco_names.py`` names the
ECO synthesis's numbered registers after their twins in the base synthesis
and sets its other numbered names apart. Without them, ``equiv`` failed on
99 registers outside the patch in the ECO's first trial (run record "Late
ECO trial on the release database").

Chip ID
-------

``ID`` (address 0x00) tells software which chip it is talking to. It is a
constant of each build, and no reset or write changes it.

.. list-table::
   :header-rows: 1

   * - Chip
     - Build
     - ``ID``
   * - base
     - ``dda_chip``
     - 0xDDA1
   * - late ECO, releases 1.0 to 1.1
     - ``dda_chip_eco``
     - 0xDDA1
   * - late ECO from release 1.2, handed off
     - ``dda_chip_metal``, a metal revision of ``dda_chip_eco``
     - 0xDDA2

From release 1.3 every bit of ``ID`` is read from a tie cell. The wrapper
``id_cells`` holds an ``sg13g2_tiehi`` and an ``sg13g2_tielo`` for each of
the 16 bits (``u_id_cells.g_bit[n].u_high`` and ``u_low``), and its
parameter ``VALUE``, which ``reg_file`` sets to ``CHIP_ID``, picks the cell
that each bit reads. Synthesis keeps both cells of every pair, each on a net
of its own (``u_id_cells.high[n]`` and ``u_id_cells.low[n]``), so the
constant is never folded into the read-value logic. Each bit reaches that
logic as a net from one tie cell with one load, and the other cell of the
pair drives nothing. The equivalence checks see the tie cells through their
Liberty functions, and the benches through the kit's models.

The gate that reads an ID bit sits in the read-value logic in front of
``tx_word``, 108 to 254 um from the bit's register, near the ``frame_addr``
decode. We therefore place each pair beside that gate rather than beside
the register. ``flow/id_cells.tcl`` runs after global placement, puts the
two cells on the nearest free sites to the gate and makes them FIRM, so
legalization and the later stages leave them there. In the first placement
every pair lies within 2 um of its gate. Beside the registers, the tie nets
would have been 124 to 264 um long, and each flipped bit a reroute of that
length.

A metal revision flips a bit by moving the reading gate's input from one
cell of the pair to the other. Only the two tie nets of the pair change:
one gains the gate's pin and a wire of a few um, and the other loses its
only load and its wire. No cell is added, removed, resized or moved.
0xDDA1 to 0xDDA2 flips bits 0 and 1, so exactly four nets are rerouted.
The stage (``flow/metal_eco.py``) finds the pairs and the ``tx_word``
registers by name and holds the plan to these rules, each of which
``make metal-plan-test`` shows failing on a seeded fault:

.. list-table::
   :header-rows: 1

   * - Rule
     - Seeded fault that breaks it
   * - every bit has a tie-high and a tie-low cell, and one ``tx_word``
       register
     - a tie cell renamed
   * - the database reads the old ``CHIP_ID``, exactly one cell of each
       pair has loads, and they lie in the read-value cone of their own
       ``tx_word`` bit
     - the old RTL given as 0xDDA3; nine loads on one tie net
   * - after the edit the database reads the new ``CHIP_ID`` the same way
     - a moved pin left on its old cell
   * - no tie net drives more than 8 inputs (the kit's fanout limit)
     - nine loads on one tie net
   * - every moved pin lies within 20 um of its new tie cell
     - a tie cell moved 100 um
   * - no cell added, removed, resized or moved
     - a tie cell moved 100 um

The changed nets are then routed alone in a scratch session with every
other net held as special wiring, spliced into the patched database, and
compared in timing with the late-ECO database at slow and fast, as in
release 1.2. Every clock pin and every endpoint that the changed nets do
not reach must stay within 5 ps, including the endpoints behind nets
coupled to the new wires. The ``tx_word`` bits behind a flipped pair read
another constant, so their paths change and they need only keep positive
slack.

The reason for the change is the release 1.2 metal revision. With the ID
folded into the read-value logic, the nearest spares lay in the stack
channels, about a millimetre away. A constant 1 cost 1.1 mm of wire and a
spare gate, the added term 2.5 mm and another, and only one of the 31 ways
to add the term held the slew target (run record "Release 1.2", section
"What the spares served").

Release
-------

Release 1.0 is commit fe9bb82. Both chips are built from it: the base
chip from the sources as they stand, and the late-ECO chip from the base's
routed database with the patches of ``eco/``. The release run (run record
"Release 1.0") built and signed off both from a clean checkout. Each ended
``SIGNOFF OPEN`` with one open item, ``routing:top_layer``, which the
``signoff`` command reports for the 56 signal ports on the TopMetal2 bond
pads and which the project's target check stands in for. Neither chip is
therefore signed off in the sense of ``SIGNOFF PASS``. Every other check and
every project check passed on both.

Release 1.0.1 is commit 6115816. It has the RTL, constraints and flow of
release 1.0, and its release run (run record "Release 1.0.1") rebuilt both
chips with the same layouts and figures. It adds well-formed hand-off
Liberty with a second reader, the clock-tree and power-by-group figures
among the project's checks, bounds on the late ECO's goals, a shorter
saturation case with a directed test of the overflow from the operands'
top bits, and proofs that the mutant survivors and ``addend_top`` stuck at
0 change no output. Each chip ended ``SIGNOFF OPEN`` with two open items:
``routing:top_layer`` as before, and ``goals:power_mw``. The limits gained
the goal of at most 65 mW on the workload at typical after release 1.0,
and both chips draw 74.3 mW (run record "Release 1.0.1", section "Power
by group"). Release 1.1 is to meet it.

Release 1.1 is commit a17c0dd. It puts 1,413 idle flip-flops behind 17
new clock gates (the changes listed in "RTL freeze and outline", each
proved equal to its release-1.0 version with the gate modelled), builds
the clock tree for power with the gated branches balanced against the
free ones, and moves the forwarded groups to the 16 mA pad. Its release
run (run record "Release 1.1") built and signed off both chips from a
clean checkout. Each ended ``SIGNOFF OPEN`` with one open item,
``routing:top_layer``, and met the power goal: 61.20 mW on the base chip
and 61.24 mW on the late-ECO chip. Every other check and every project
check passed on both. Releases 1.0 and 1.0.1 build from their commits.

Release 1.2 is commit 389922e. It gives the late-ECO chip its own ``ID``,
0xDDA2, as a metal-only change on the late-ECO database: two spare gates
of lane 1's stack channel take the change, five nets are routed again, and
no cell is added, removed, resized or moved (run record "Release 1.2").
The base chip keeps 0xDDA1. The base and late-ECO builds are those of
release 1.1, rebuilt unchanged, and the late-ECO chip is handed off as its
metal revision from this release. Its release run (run record "Release 1.2")
built and signed off the three builds from a clean checkout. Each ended
``SIGNOFF OPEN`` with one open item, ``routing:top_layer``; the base and
late-ECO chips kept release 1.1's figures, and the metal revision draws
61.24 mW with setup +0.152 ns and hold +0.078 ns. Every other check and
every project check passed on all three. Releases 1.0, 1.0.1 and
1.1 build from their commits.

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
wraps one kit cell or macro. ``id_cells`` holds the tie cells of ``ID``
(section "Chip ID").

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
     - stacking, retire, command, streaming or clearing of a complete
       burst is running; starts are dropped
   * - ``abort_stream_busy``
     - 1
     - ``detect_stack``
     - an aborted burst's retirements wait or stream; a start that would
       abort is dropped
   * - ``abort_waiting``
     - 1
     - ``detect_stack``
     - an aborted burst's retirements wait, from the ``burst_abort`` cycle
       on; every start is dropped

The engine raises ``doppler_busy`` from the moment the 64th echo's last word
leaves the FIFO to ``doppler_done``, and ``detect_stack`` raises
``retire_busy`` from ``doppler_start`` until the burst's last retired
location has been cleared, or until its command with no location retired.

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
unit through the toggle crossing. Every ``cmd_send`` gets a frame of its own.
One that comes while a frame waits for its first ``fe_clk`` edge or is being
sent is held in ``fe_cmd`` and goes out after that frame, with one idle
``fe_clk`` period between. ``wf_out`` sends the waveform frames.
Both ports take ``fwd_phase``, a ``clk``-domain signal that is high in the
cycle before each rising edge of the forwarded clocks, and launch a new byte
only at that edge.
