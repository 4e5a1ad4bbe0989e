Dutar-DDA interface
===================

This document gives everything that is seen at the pins of ``dda_chip``:
the ports, the SPI protocol and register map, the ADC, front-end and waveform
frames, and the outcome wherever two requests can meet on one register or
resource. Numbers that a testbench needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     - ``clk``
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``scan_en``
     - in
     - north
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - north
     - static
     - test mode, 0 in functional mode
   * - ``scan_in[3:0]``
     - in
     - north
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - north
     - ``clk``
     - scan chain outputs, 0 in functional mode
   * - ``adc_clk``
     - in
     - west
     - ``adc_clk``
     - ADC sample clock, 50 MHz
   * - ``adc_i[7:0]``, ``adc_q[7:0]``
     - in
     - west
     - ``adc_clk``
     - ADC samples, two's complement
   * - ``adc_gate``
     - in
     - west
     - ``adc_clk``
     - echo gate; a rising edge starts an echo
   * - ``adc_burst``
     - in
     - west
     - ``adc_clk``
     - burst start; high at a gate's rising edge marks echo 0 of a burst
   * - ``fe_clk``
     - out
     - south
     - ``clk`` / 2
     - forwarded front-end clock, 50 MHz, free running
   * - ``fe_data[7:0]``
     - out
     - south
     - ``fe_clk``
     - command frame bytes
   * - ``fe_strobe``
     - out
     - south
     - ``fe_clk``
     - high for each byte of a command frame
   * - ``wf_clk``
     - out
     - east
     - ``clk`` / 2
     - forwarded waveform clock, 50 MHz, free running
   * - ``wf_data[7:0]``
     - out
     - east
     - ``wf_clk``
     - waveform frame bytes
   * - ``wf_valid``
     - out
     - east
     - ``wf_clk``
     - high for each byte of a waveform frame
   * - ``spi_sclk``
     - in
     - east
     - ``spi_sclk``
     - SPI clock, 10 MHz at most, mode 0
   * - ``spi_cs_n``
     - in
     - east
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - east
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - east
     - ``spi_sclk``
     - SPI data out, changes on the falling edge, driven low while
       ``spi_cs_n`` is high
   * - ``irq``
     - out
     - east
     - ``clk``
     - interrupt, active high: ``STATUS[7:0] & IRQ_MASK`` is not zero

The supply pads are six ``VDD``, six ``VSS``, six ``IOVDD`` and six ``IOVSS``.

ADC port
--------

The ADC inputs are sampled on the rising edge of ``adc_clk``, with data
valid from 1 ns to 9 ns after the edge before. An echo starts at the first
``adc_clk`` edge at which ``adc_gate`` is seen high after being seen low.
That edge's sample is raw sample 0 of the echo. The capture unit skips the
window offset (the commanded delay's low six bits, ``o``) and captures raw
samples ``o`` to ``o + 127`` as echo samples 0 to 127. ``adc_gate`` may fall
at any time after its rising edge. After ``rst_n`` or an ADC reset, a gate
that is already high starts no echo until it has been seen low.

If ``adc_burst`` is high at the rising edge, the echo is echo 0 of a new
burst, and the capture unit loads the newest window offset and fine gain at
that edge. Otherwise the echo is the next echo of the current burst. Until
a burst start loads them, after ``rst_n`` or an ADC reset, the offset and
fine gain are 0.

A gate whose rising-edge sample falls at or before raw sample ``o + 127`` of
the echo being captured is ignored: it starts nothing, its ``adc_burst`` level is not
read, and ``GATE_IGNORED`` counts it. Gates must rise at least 256
``adc_clk`` cycles apart for every echo to be processed; that is the
minimum echo spacing.

Bursts
~~~~~~

A burst is 64 echoes. A burst start reaches the core ``(o + 2)``
``adc_clk`` periods and 7 to 9 ``clk`` cycles after the edge that samples
its gate's rise, and the burst table applies to the state at that moment:

.. list-table::
   :header-rows: 1

   * - State
     - Burst start
   * - idle, with no aborted burst's retirements waiting
     - accepted; the geometry set is copied if armed
   * - capturing a burst (fewer than 64 echoes in), with no aborted burst's
       retirements waiting or streaming
     - accepted; the partial burst is aborted (``STATUS.BURST_ABORTED``), its
       retirements are streamed and cleared during the new capture, and the
       loop coasts
   * - capturing, while an aborted burst's retirements are still streaming
     - dropped (``STATUS.START_DROPPED``); every echo up to the next accepted
       start is discarded, and the partial burst waits for that start or an
       ADC reset
   * - idle or capturing, while an aborted burst's retirements wait
     - dropped (``STATUS.START_DROPPED``) in the same way
   * - Doppler pass, stacking, retire
     - dropped (``STATUS.START_DROPPED``); every echo up to the next accepted
       start is discarded
   * - stack clear after reset
     - refused (``STATUS.START_REFUSED``); echoes up to the next accepted
       start are discarded

The stack clear ends at the 1,026th or 1,027th ``clk`` edge after ``rst_n``
rises. A burst whose 64th echo has been range-transformed goes on to the
Doppler pass, stacking and retire, and ends with a command frame. An echo
whose gate rises without ``adc_burst`` while no burst is being captured,
after the 64th echo for example, is discarded.

An aborted burst's retirements wait from the abort until the core starts
to stream them, a few ``clk`` cycles after the abort, or when the stream of
an earlier aborted burst ends if one is still running. Each retired
location then streams and is cleared in about 1,100 ``clk`` cycles. An
aborted burst that retires no location sends its command frame and has
nothing to wait for or stream, so it holds off no later start.

Command frame
-------------

After each complete or aborted burst, ``dda_chip`` sends one command frame of
four bytes on ``fe_data`` with ``fe_strobe`` high. Each byte is launched on
the ``clk`` edge at which ``fe_clk`` rises and is held for one ``fe_clk``
period, to be captured by the front end on the next rising edge of
``fe_clk``. Between frames ``fe_strobe`` is low and ``fe_data`` is 0.
Every command goes out in a frame of its own. A command that comes while a
frame waits for its first ``fe_clk`` edge or is being sent follows that frame
after one idle ``fe_clk`` period.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``delay[15:8]``
   * - 1
     - ``{delay[7:6], 6'b0}``: the window delay rounded down to 64 samples
   * - 2
     - ``{4'b0, G[7:4]}``: the coarse gain
   * - 3
     - command sequence number, counting from 0 after reset

The latency figure is measured from the ``adc_clk`` edge that samples the last
sample of a burst's 64th echo to the rising edge of ``fe_clk`` that captures
byte 3 of the command frame, in ``clk`` cycles. The specification's limit is
24,000.

Waveform frame
--------------

Each retired location streams out one frame of 516 bytes on ``wf_data``, with
``wf_valid`` high, under the same timing as the command frame but against
``wf_clk``. Between frames ``wf_valid`` is low and ``wf_data`` is 0; frames
follow each other with at least one idle ``wf_clk`` period.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - ``{ABORTED, 1'b0, L[5:0]}``: the location, and whether it was retired
       after an aborted burst
   * - 1
     - burst sequence number (the command sequence number of the burst)
   * - 2, 3
     - retracked position ``pos`` (gate x 256 + fraction, in the location's
       own frame), most significant byte first; 0 when ``ABORTED``
   * - 4 to 515
     - gates 0 to 127, four bytes each (32-bit power), most significant
       byte first

SPI
---

The SPI slave works in mode 0 (clock idle low, data sampled on the rising
edge and changed on the falling edge), most significant bit first, in bytes.
``spi_cs_n`` falls at least 50 ns before the first rising edge of
``spi_sclk`` and rises at least 50 ns after the last falling edge.
``spi_cs_n`` stays high for at least 50 ns between frames. After
``rst_n`` rises, the SPI side runs once ``spi_cs_n`` has been high, so a
frame whose select falls at least 10 ns after ``rst_n`` rises is accepted,
and a frame already in progress is discarded up to its end.

``spi_miso`` comes from a push-pull pad (``sg13g2_IOPadOut30mA``) and is
driven at all times. The select gates it in the core, so it is low whenever
``spi_cs_n`` is high and follows the shift register while ``spi_cs_n`` is
low. The line is never released, so a host that shares its MISO bus with
other slaves needs a board buffer, as :doc:`integration` describes.

Write frame
~~~~~~~~~~~

Byte 0 is the command ``{1'b0, addr[6:0]}``. Each following pair of bytes is a
16-bit value, most significant byte first, written to ``addr``, then
``addr + 1`` and so on (the address wraps from 0x7F to 0x00). The write takes
effect at the fifth or sixth ``clk`` edge after the pair's last rising edge of
``spi_sclk``. A trailing single byte is ignored, and so is a write to an
unused or read-only address. Bits above a register's width are ignored.
``spi_miso`` is 0 throughout a write frame.

Read frame
~~~~~~~~~~

Byte 0 is the command ``{1'b1, addr[6:0]}``, byte 1 is a dummy byte, and
bytes 2 and 3 carry the register's value on ``spi_miso``, most significant
bit first. The value is a snapshot taken at the fifth or sixth ``clk`` edge
after the command byte's last rising edge of ``spi_sclk``, so a flag that
changes later in the frame shows in the next read. Any further bytes read 0,
and ``spi_miso`` is 0 during bytes 0 and 1. A read of an unused address
returns 0, and unused bits read 0. A read frame reads one register. The
snapshot reaches the SPI side through a synchronizer during the dummy byte,
which leaves about 700 ns of margin at 10 MHz.

Register map
------------

Every register is 16 bits. Writes to ``STATUS`` clear the bits written as 1.
``irq`` is registered and follows ``STATUS`` and ``IRQ_MASK`` one ``clk``
cycle later. The host must synchronize it, and it settles at the pin
within one ``clk`` period of the edge that sets it.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xDDA1 or 0xDDA2
     - chip identifier, fixed for each chip: 0xDDA1 on the base chip,
       0xDDA2 on the late-ECO chip from release 1.2 (section "Late ECO")
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ADC_RESET``: holds the capture unit and the FIFO in reset
   * - 0x02
     - ``STATUS``
     - RW1C / RO
     - 0
     - sticky flags [7:0]: 0 ``BURST_ABORTED``, 1 ``START_DROPPED``,
       2 ``GATE_IGNORED``, 3 ``GEOMETRY_REUSED``, 4 ``START_REFUSED``,
       5 ``BURST_DONE`` (command frame sent), 6 ``WAVEFORM_DONE`` (a
       waveform frame ended), 7 ``ADC_RESET_DONE`` (FIFO read side
       released after ``CTRL.ADC_RESET`` was cleared). Read only:
       8 ``CLEARING``, 9 ``CAPTURING``, 10 ``PROCESSING`` (Doppler,
       stacking or retire, including an aborted burst's retirements),
       11 ``ARMED``. ``CAPTURING`` is high from an accepted start until
       the 64th echo's last samples reach the core, when ``PROCESSING``
       rises, or until the burst is aborted. ``PROCESSING`` falls 59
       ``clk`` cycles after the last waveform frame's last byte is
       launched, once that location is cleared. With no location retired,
       it falls at the ``clk`` edge that launches the command frame's first
       byte or at the edge before it
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0
     - [7:0] enables for ``STATUS[7:0]``
   * - 0x04
     - ``GATE_IGNORED_COUNT``
     - RO
     - 0
     - ignored gates, counted at the ``clk`` edge that sets
       ``GATE_IGNORED`` and saturating at 0xFFFF; a write clears it
   * - 0x05
     - ``BURST_COUNT``
     - RO
     - 0
     - command frames sent (the next sequence number), counted when a
       frame's last byte has gone out, together with ``BURST_DONE``;
       wraps at 0xFFFF
   * - 0x08
     - ``WINDOW_DELAY``
     - RW
     - 0
     - integer part of the loop's window delay ``D``; a write also clears the
       fraction
   * - 0x09
     - ``WINDOW_RATE``
     - RW
     - 0
     - loop rate ``R``, 8.8 two's complement
   * - 0x0A
     - ``GAIN``
     - RW
     - 0x40
     - [7:0] gain code ``G``
   * - 0x0B
     - ``TRACK_GATE``
     - RW
     - 32
     - [6:0] gate at which the loop holds the leading edge
   * - 0x0C
     - ``THRESHOLD``
     - RW
     - 128
     - [7:0] retracker threshold as a fraction of the peak, in 1/256
   * - 0x0D
     - ``LOOP_SHIFTS``
     - RW
     - 0x31
     - [3:0] ``ALPHA_SHIFT``, [7:4] ``BETA_SHIFT``
   * - 0x0E
     - ``TARGET_EXP``
     - RW
     - 24
     - [4:0] the peak exponent at which the gain holds
   * - 0x10
     - ``GEO_STEP``
     - RW shadow
     - 0
     - steering phase step per echo, 2 pi / 65536 units
   * - 0x11
     - ``GEO_LOC``
     - RW shadow
     - 0
     - [5:0] ``loc_base``, [11:6] ``retire_slot``, [13:12] ``retire_count``
   * - 0x12
     - ``GEO_COMMIT``
     - WO
     - 0
     - any write arms the shadow set; reads 0
   * - 0x20 to 0x3F
     - ``GEO_SHIFT``
     - RW shadow
     - 0
     - register 0x20 + k holds ``shift[2k]`` in [7:0] and ``shift[2k+1]`` in
       [15:8], signed

Writing ``WINDOW_DELAY``, ``WINDOW_RATE`` or ``GAIN`` sets the loop's state,
which the next command frame and the capture unit then use. A burst start
whose gate rise is sampled 30 ``clk`` cycles or more after such a write
takes effect, or after a loop update, uses the new offset and fine gain; an
earlier one may use the old. The shadow set holds ``GEO_STEP``, ``GEO_LOC``
and ``GEO_SHIFT``. The active set, which the engine and the stack use, is
not visible over SPI. It resets to zero, so a burst started before the
first commit retires nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write to a shadow register in the same cycle as an accepted burst
       start
     - the copy takes the shadow as it was before the write; the write then
       lands in the shadow and leaves the set disarmed
   * - ``GEO_COMMIT`` write in the same cycle as an accepted burst start
     - the start sees the armed flag as it was before the write; the commit
       then arms the set for the next start
   * - SPI write to a shadow register while the set is armed
     - disarms the set. A start before the next commit reuses the active
       set and sets ``GEOMETRY_REUSED``
   * - accepted burst start with the set not armed
     - the active set is kept and ``GEOMETRY_REUSED`` is set
   * - SPI write to ``WINDOW_DELAY``, ``WINDOW_RATE`` or ``GAIN`` in the same
       cycle as a loop update
     - the SPI write wins for the written register; the loop's update of the
       others stands
   * - write of ``THRESHOLD``, ``TRACK_GATE``, ``LOOP_SHIFTS`` or
       ``TARGET_EXP`` while a burst retires
     - each retired location's level and the loop update take the old or
       the new value, whole
   * - STATUS write-1-to-clear in the same cycle as an event that sets the bit
     - the bit stays set
   * - write to ``GATE_IGNORED_COUNT`` in the same cycle as an ignored gate
     - the count is cleared and the gate counted, so it reads 1
   * - capture write against engine access to burst memory
     - the capture word waits at most one cycle for a skipped read slot of
       its class; no sample is lost while the FIFO holds 16 words
   * - burst start in each phase
     - as the burst table above
   * - retire of an aborted burst against stacking of the new burst
     - cannot meet: the stream of at most three locations (about 3,300
       cycles) ends long before the new burst's 64 echoes (32,768 cycles)
       are in
   * - ``rst_n`` alone, mid-traffic
     - everything returns to its reset value; the stack is cleared before
       the next burst can start; an SPI frame in progress is discarded up to
       its end; a frame that starts after ``rst_n`` rises is accepted
   * - ``CTRL.ADC_RESET`` alone, mid-burst
     - the partial burst is aborted as above, the FIFO empties, and the
       first echo after the bit is cleared is captured normally once
       ``ADC_RESET_DONE`` is set
   * - ``spi_cs_n`` rising mid-byte
     - the partial byte is discarded; a completed byte pair has been written

Late ECO
--------

The late-ECO chip is built from the ECO database and differs from the base
chip only in how a stack gate behaves at full scale. Its pins, port timing,
register map, frame formats and latency are those given above, except
for ``ID``. From release 1.2 the late-ECO chip reads ``ID`` 0xDDA2 and the
base chip 0xDDA1, so software can tell whether the stack saturates before
it drives a gate to full scale. The late-ECO chips of releases 1.0 to 1.1
read 0xDDA1, as the base chip does.

.. list-table::
   :header-rows: 1

   * - Chip
     - ``ID``
     - Stack at full scale
   * - base, every release
     - 0xDDA1
     - wraps
   * - late ECO, releases 1.0 to 1.1
     - 0xDDA1
     - saturates
   * - late ECO from release 1.2
     - 0xDDA2
     - saturates

``ID`` reads the same value after every reset and ignores writes. From
release 1.3 each of its bits comes from a pair of tie cells in the layout,
one tied high and one tied low, and the bit reads the cell that its read
gate is wired to. The late-ECO chip gets 0xDDA2 from the base's 0xDDA1 by
a change of metal alone: bits 0 and 1 of its read gates are wired to the
other cell of their pairs. A later chip can be given another ``ID`` in the
same way.

On the late-ECO chip the stacked power of a gate saturates at 2^32 - 1
instead of wrapping at 2^32. A saturated gate reads 0xFFFFFFFF (bytes ``FF
FF FF FF``) in the waveform frame of its location. It stays saturated
through every later burst that stacks into the location, until the location
is retired, streamed and cleared or ``rst_n`` clears the stack, and the
location then starts again from zero. A location retired after an aborted
burst streams its saturated gates in the same way, with ``ABORTED`` set and
position 0. On the base chip the same gate reads its sum modulo 2^32.

The retracker treats a saturated location like any other. Its position in
bytes 2 and 3 of the frame is the first gate at or above ``THRESHOLD`` / 256
of the saturated peak, interpolated as usual, so it is the position of the
clipped waveform. The loop takes a peak exponent of 31, so an update on a
saturated location lowers ``GAIN`` by ``8 x (31 - TARGET_EXP)`` codes, down
to 0 at most. ``WINDOW_DELAY`` and ``WINDOW_RATE`` follow the position as in
any update, and the next command frame carries the new values. No register
holds the peak or the position, and ``STATUS`` has no flag for an overflow,
so over SPI the ECO shows only in ``GAIN``, ``WINDOW_DELAY`` and
``WINDOW_RATE``.

For example, the bench case ``saturation`` writes ``THRESHOLD`` = 255,
``TARGET_EXP`` = 24 and ``GAIN`` = 0x7F, and plays nine full bursts with
two calm leads at full scale, and two aborted bursts of one echo. The leads
add about 0.99 x 10^9 a look to gates 63 and 127, the two halves of word
63, of location 31 (lane 0, beam 0 of base 31) or of location 63 (lane 1,
beam 32). Location 31 overflows in its fifth look, in which the leads are
split evenly between the two beams. A burst of one echo then retires it
and is aborted, so location 31 streams with ``ABORTED`` and is cleared. Location 63
then overflows in its fifth look, while location 31 stacks again from zero
and streams from a second aborted burst. The last burst retires location
63. The reference model gives these results for the two chips:

.. list-table::
   :header-rows: 1

   * - Item
     - Late-ECO chip
     - Base chip
   * - first aborted frame, bytes 0 to 3
     - ``9F 05 00 00`` (location 31 with ``ABORTED``, sequence 5, position 0)
     - ``9F 05 00 00``
   * - first aborted frame, gate 63 (bytes 256 to 259)
     - ``FF FF FF FF``
     - ``08 53 F8 70``
   * - first aborted frame, gate 127 (bytes 512 to 515)
     - ``FF FF FF FF``
     - ``08 43 AE DB``
   * - second aborted frame, gate 127
     - ``00 00 0A A5``, the same on both chips
     - ``00 00 0A A5``
   * - frame of location 63, bytes 0 to 3
     - ``3F 0A 3E FE`` (sequence 10, position 16,126, gate 62 + 254/256)
     - ``3F 0A 3E FE``
   * - frame of location 63, gate 63
     - ``FF FF FF FF``
     - ``08 4C 48 FF``
   * - last command frame
     - ``0A 00 04 0A``
     - ``0A 00 06 0A``
   * - ``GAIN`` read
     - 0x47
     - 0x67
   * - ``WINDOW_DELAY`` and ``WINDOW_RATE`` reads
     - 0x0A0B and 0x02DF
     - 0x0A0B and 0x02DF

On the base chip the wrapped gates of location 63 are still the largest of
the location, so both chips give the same position. Their leading one is
bit 27, however, so the base chip lowers the gain code by 24 codes where
the late-ECO chip lowers it by 56, and the command frames differ in the
coarse gain.
