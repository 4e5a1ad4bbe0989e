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
     - about 13,260 ``clk`` cycles
     - 24,000

The latency adds fixed allowances for the capture pipeline, the stack drain,
the retracker's reads of three locations, the divider, the loop and the
command frame to the engine schedule's Doppler pass, so it is an estimate.
The bench measures the figure itself.

Cases
~~~~~

``make cases`` runs ``python3 model/gen_cases.py``, which rewrites every
folder in ``tests/cases/`` from fixed seeds, so a rerun gives identical
files. Each file begins with a comment line naming its generator. The
late ECO's model patch (``eco/saturate_model.patch``) makes the stack
saturate by default and adds the case ``saturation``. Its generator writes
the base chip's set with ``--wrap``, in which the six cases above are
unchanged. Of those six, only ``geometry_reload`` overflows a gate, so only
its expected frames differ between the two sets. ``saturation`` is described
in ``eco/README.md``.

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
       bursts retire 0, 3 and 3 locations with steering and shifts set. The
       second burst retires locations 62, 63 and 0 (the slot wraps), each
       stacked at two different delays. The last retires 62 and 63 again,
       fresh after their clear, together with location 61, which has stacked
       all three bursts and must keep the reference delay of the first
       through the clear of the others. The fine gain changes.
       ``ID``, the configuration, ``WINDOW_DELAY`` and ``BURST_COUNT`` are
       read back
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
       the set, and a gain code of 3 with ``TARGET_EXP`` at 0 drives the gain
       to its lower limit of 0. The loop rate is zero, so the coasts leave
       the delay alone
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
   * - ``steering``
     - 7
     - Seven steering steps that between them reach all 256 entries of
       the twiddle table, one new set committed during each Doppler pass,
       three locations retired per burst. A model test checks that the
       steps cover the table and fails when one step changes. Errors in 60
       of the 64 entries that no other case reaches change the frames

Testbench
---------

The top-level testbench is ``tb/dda_chip_tb.sv``. It holds one ``dda_chip``
as ``dut`` and drives it only through its pins, so the same bench runs on
the RTL and on every netlist. Verilator builds it with ``--binary
--timing``, and sign-off runs it once per entry of the bench's plusargs
list, from the project's root, with ``+period_ns`` added for the core clock.
A run passes when its last line is ``BENCH PASS``. Every failed check
prints a line with the time and the step, and the run then ends with
``BENCH FAIL`` and the first failure.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (10 ns by default) and ``adc_clk`` at 20 ns,
3.7 ns out of phase with it. ``spi_sclk`` toggles at 100 ns during SPI
frames only and idles low. ``scan_en`` and ``scan_in`` stay at 0, and
``test_mode`` is 0 except in the last step of ``test=spi``. ``scan_out`` is
checked to be 0 whenever ``test_mode`` is 0. Every run begins with two pulses
of ``rst_n``, with ``spi_sclk`` toggling twice under ``spi_cs_n`` high in
each, because a reset that is already low at time 0 has no falling edge in
simulation. A netlist that starts from random values thus sees every
reset, the synchronized ones included, take effect before any check.

The SPI master works in mode 0. ``spi_cs_n`` falls 60 ns before the first
rising edge and rises 70 ns after the last falling edge, ``spi_mosi``
changes 10 ns after each falling edge, and ``spi_miso`` is sampled just
before each rising edge. Every read checks that ``spi_miso`` is 0 during
the command and dummy bytes, and every sample is checked to come at least
50 ns after ``spi_cs_n`` fell (``select_to_miso_check``), which is the
condition under which the constraints time the select-to-MISO path as a
two-period multicycle. The line has a weak pull-up on the bench side.
Before and after each frame, and four times in idle, the bench reads the
line with ``spi_cs_n`` high and fails the run unless it is 0, so a chip
that releases ``spi_miso`` or drives it high while deselected is caught.
Verilator resolves the weak pull against the pad's strong driver, which
makes this check work in a two-state simulation.

The check changed with the MISO pad. It used to require a released line
while deselected, for the tri-state pad that the first design used so that
other slaves could share the bus. The kit's tri-state pads have delay
tables only to 10 pF, below the 10 pF board load plus the pad's own pin,
so MISO moved to a push-pull pad that is gated low while ``spi_cs_n`` is
high, and the check follows the new rule. It was seen to fail in every
run on the earlier RTL, whose pad releases the line, and
``select_to_miso_check`` was seen to fail in every run on a copy of the
bench that samples 40 ns after the select falls.

The ADC driver changes its inputs 4 ns after a rising edge of ``adc_clk``.
An echo raises ``adc_gate`` for 4 cycles, with ``adc_burst`` high for the
same 4 cycles on the first echo of a burst, and plays its 192 raw samples
from the gate's first sampled edge. The next gate rises one echo spacing
later. When the spacing is below 192 cycles the next gate cuts the samples
of the echo before it, and the last echo of an ``ECHOES`` command always
plays all 192. An ``ECHOES`` command of ``n`` echoes at a spacing of at
least 192 thus lasts exactly ``n`` spacings, and a following ``ECHOES``
command keeps the spacing.

The monitors take ``fe_data`` and ``wf_data`` as a receiver would on each
rising edge of ``fe_clk`` and ``wf_clk``, from values sampled 10 ps before
the ``clk`` edge that raises the forwarded clock. Each frame is compared
byte by byte with the next expected frame of its port as it arrives. The
monitors also check that the data is 0 between frames, that a frame has
exactly 4 or 516 bytes, that waveform frames are separated by an idle
period, and that ``fe_clk`` and ``wf_clk`` toggle in phase at every ``clk``
edge.

The latency figure runs from the ``adc_clk`` edge that samples raw sample
127 of a burst's 64th echo to the rising edge of ``fe_clk`` that captures
byte 3 of the next command frame. Raw sample 127 is the last captured
sample at a window offset of 0, and at any larger offset the last sample
comes later, so the figure is never below the true latency and at most 126
cycles above it. The worst value over the run is printed as ``FIGURE
latency_cycles N`` in the ``case=workload`` run. Every run fails when a
measured latency exceeds 24,000 cycles.

A watchdog ends a run with ``BENCH FAIL`` after 20 ms of simulated time
(``+watchdog_us`` changes it). Each wait for a frame gives up after 60,000
``clk`` cycles and each wait for the stack clear after 20 status reads.

Cases and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~

``+case=NAME`` plays ``tests/cases/NAME/`` as described above, and several
names may be given separated by commas. Each case begins with a pulse of
``rst_n`` and then reads ``STATUS`` until ``CLEARING`` is 0, which must be
1 at the first read. After ``END`` the bench waits 400 cycles and checks
that the numbers of frames and ADC words match ``count.hex``.

``+test=NAME`` runs a directed test, and again several may be given. The
directed tests need no reference model. Most of them retire no location, so
each burst only coasts the loop (``D' = D + R``). With ``WINDOW_RATE`` at
0x4000 (64 samples a burst) their command frames read ``00 40 04 00``,
``00 80 04 01``, ``00 C0 04 02`` and so on. The ``loop`` test retires
locations but plays silent echoes (every sample 0). Each location then has
a peak of 0, a position of 0 and an exponent of 0, every waveform frame is 0
after its two header bytes, and the tracking error is ``-256 x
TRACK_GATE``, so each loop update can be worked out by hand. For example,
with ``D`` = 0x1000, ``R`` = 2.0, ``TRACK_GATE`` = 4 and ``ALPHA_SHIFT`` = 2
the update gives ``D' = 0x1000 + 2.0 - 1024 / 4 / 256 = 0x1001``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``case=workload``
     - the sustained workload of three bursts; gives the latency figure and
       the activity for power
   * - ``case=min_spacing``, ``case=abort``, ``case=dropped_start``,
       ``case=geometry_reload``, ``case=steering``
     - the model's cases of the same names
   * - ``test=registers``
     - reset values of every register, with a burst start refused during
       the stack clear; write and readback of every RW register; writes to
       read-only and unused addresses; frames of 1, 2, 5, 6, 7, 8 and 65
       bytes, and one whose address wraps from 0x7F to 0x00; arming by
       ``GEO_COMMIT`` and disarming by a shadow write; ``ADC_RESET_DONE``;
       ``irq`` under each ``IRQ_MASK`` bit; clearing of ``STATUS`` bits by
       writing 1
   * - ``test=spi``
     - a frame in the first cycle after ``rst_n`` rises; back-to-back reads
       of ``STATUS`` while ``CLEARING`` falls and while a burst start
       raises ``CAPTURING``; a frame cut by ``rst_n`` mid-word in mid-burst
       and carried on to its end; a frame that ends inside ``rst_n``
       followed at once by another; ``spi_cs_n`` rising mid-byte in write
       and read frames; a read frame of 7 bytes; ``spi_miso`` low in
       idle; in test mode, a write of ``TRACK_GATE`` clocked by ``clk``
       alone, and gates 60 and 200 ``clk`` cycles after an echo's gate, of
       which only the first is ignored
   * - ``test=resets``
     - ``rst_n`` mid-burst and mid-frame, with burst starts right after it
       refused during the clear; the first burst after reset with a
       committed set; ``CTRL.ADC_RESET`` set at echo 40 and cleared at echo
       42 of a burst with three gates inside echo 5 (the last at raw sample
       127), then a burst started at once; ``irq`` and ``STATUS`` clearing
       one flag at a time; ``rst_n`` mid-burst with a frame that ends inside
       it, and a frame in the first cycle after it
   * - ``test=starts``
     - a start during capture (abort), a start during processing (dropped,
       with its echoes), a burst of 67 echoes whose last three are
       discarded
   * - ``test=loop``
     - silent bursts that retire locations 62, 63 and 0 (the slot wraps),
       then location 5, then locations 10 to 12: an update with both shifts, a coast after
       ``CTRL.ADC_RESET`` ends a burst whose retirements then stream with
       ``ABORTED``, a location whose reference delay lies above the
       burst's, updates and coasts that drive the delay, rate and gain to
       their limits, and a start dropped while an aborted burst's
       retirements stream, which discards its echo and every echo up to the
       next accepted start. That start, after the stream, aborts the
       partial burst and is captured whole. Every loop value is read back

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run.sh NETLIST CHAINS`` simulates the final netlist in Icarus
Verilog in shift mode and flushes all four chains at once, first with 0101
and then with random bits from a printed seed, and checks that each
``scan_out`` gives its ``scan_in`` back after exactly the chain's length. In
the random shift every flip-flop is also read and compared with its place
in the chain file. Only the logic that reaches a scan pin, a clock, a
reset, a lockup latch or an output pad is simulated, with the D pins of
the scan flip-flops and the clock gates' enables tied low, and every
sequential cell is wrapped to give its output 100 ps of delay, because
the kit's models switch in zero time behind a clock tree. ``--broken``
bypasses one flip-flop of a chain in a copy of the netlist and must see
that chain come out one stage short. ``make signoff`` runs it on the final
netlist.

The ``capture`` mode (``test_mode`` 1, ``scan_en`` 0, every domain on
``clk`` at 20 MHz) is a sign-off mode of its own, so hold between the ADC,
SPI and core domains on one ``clk`` edge is checked at every corner.

Directed unit tests
~~~~~~~~~~~~~~~~~~~

``tests/unit/adc_reset/run.sh`` runs the core in Icarus through eight ADC
resets, each followed by a burst gate 2 to 5 ``adc_clk`` edges after the
release, and checks every captured word against the programmed offset
and fine gain (SP-1). Its control run ties the settings reset to the ADC
reset and must fail. The engine, stack and I/O unit benches are in
``tests/unit/`` beside it. ``make unit`` runs every unit bench, and CI
runs it at every landing.

The stack and engine benches also reach branches that the chip testbench
cannot. Their ``gates_open`` runs hold the gates of retracker, wf_out and
fft_engine open by the test enable, so each register behind those gates
loads on its own condition, and the outputs must still match the
reference. The stack
bench's ``finish_wait`` run holds ``fwd_phase`` low for 100 cycles after
every last word, so the sequencer waits in ``FINISH`` for
``waveform_done``. Every Verilator run of the stack bench forces the
unused sequencer encoding 13 once and requires ``IDLE`` in the next
cycle. The run record "Branch coverage of release 1.1" gives the branches
and the faults that each of these catches.

Clock-gating proofs
~~~~~~~~~~~~~~~~~~~

``make gating-proof`` proves each module that gained a clock gate in
release 1.1 sequentially equal to its release-1.0 version, which the
script takes from git at proof time. ``fft_engine``, ``detect_stack`` and
``retracker`` changed function later, in the sequencer, abort queue and
threshold repair of 48c30b0, so the script first applies that repair to
their release-1.0 versions from ``formal/reference_repair/`` and stops if
a patch does not apply. Each proof then shows both that the gates keep
function and that the repair is the only change. A miter per module drives both
copies from the same inputs, with ``scan_en`` free, assumes that they
power up alike and asserts every register and output equal on every step.
SymbiYosys runs it with ``multiclock on`` and ``formal/clock_gate_model.sv``
in place of the kit's gate cell, so a register behind a gate loads only on
an edge of the gated clock, and k-induction closes at depth 4. In the
``fft_engine`` miter the macros are black boxes whose read data is one free
input to both copies, sound because their commands are asserted equal, and
the reference copy takes the lane results of the gated copy, because the
twiddle generator and lanes are unchanged pipelines whose inputs are
asserted equal. Each line of ``formal/gating/seeds.txt`` makes one enable
wrong, or drops the load condition of one register behind a gate, in a copy
of the RTL, and the script requires its proof to fail. A dropped condition
changes nothing while ``scan_en`` is low, so only the free ``scan_en``
lets the proof see it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Proof
     - Time
     - Seeded change, which fails it
   * - ``fft_engine``
     - 70 s
     - ``line_output[DEPTH-1]`` instead of ``line_output[DEPTH]``; Doppler
       output registers without their condition
   * - ``retracker``
     - 42 s
     - peak pass without the gate-0 term (the peak of the previous
       location stays); result gate only while ``best_valid`` is low;
       threshold-pass and result registers without their conditions
   * - ``retrack_divider``
     - under 1 s
     - ``busy`` without ``start``; datapath loads when idle
   * - ``loop_filter``
     - under 1 s
     - no ``wr_gain`` term
   * - ``wf_out``
     - under 1 s
     - no term for a word that loads; ``rest`` shifts without
       ``fwd_phase``; ``rest`` loads without a word

The proofs of ``make proof`` run without ``multiclock``, in which Yosys
rejects a register clocked by a gate's output. They read
``formal/clock_gate_open.sv``, which passes ``clk`` straight through as the
gate does in scan shift. That is sound because the gating proofs, with
``scan_en`` free, show that every gated register holds its release-1.0
value on every cycle whether its gate is open or follows its enable.

``make freeze-equiv`` runs the ``fft_engine`` miter once more with the
version at the RTL freeze, with the same repair applied, as reference. It replaces the earlier
``equiv_induct`` check, which ignores clock pins and did not finish in 30
minutes on the design after ``clk2fflogic``.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/four_state/run.sh`` (``make four-state``) simulates the RTL in
Icarus Verilog on the kit's own models of the pads, cells and SRAM, with
every register and memory word starting unknown. After ``rst_n`` has acted
it checks at every ``clk`` cycle that the command and waveform ports,
``irq`` and ``scan_out`` are 0 outside frames, that the forwarded clocks
are known, that ``spi_miso`` is 0 (never unknown or high impedance) while
``spi_cs_n`` is high, and that no macro enable is unknown. After the stack
clear every one of the 4,096 stack words must be known. It was seen to fail
on copies of the RTL in which the strobe or interrupt register lost its
reset, MISO was released with the select high (the tri-state pad of the
first design), the clear stopped half way, or a burst-memory enable lost
its reset. It plays no burst, and it runs the RTL only.

The stack modules' proofs start from equal registers too, and hold a
register behind a valid bit equal only while that bit is high. They cut
the design as follows.

.. list-table::
   :header-rows: 1

   * - Proof
     - Cut points
     - What is proved
   * - ``stack_lane``
     - Macro outputs, equal in both copies. Each squarer's adder tree, as a
       value that is equal whenever the magnitudes are equal.
     - ``read_data`` always, the macro enables always, the address while
       enabled and data and mask while writing. The two copies get samples
       that agree only under ``req_read & req_add``.
   * - ``detect_stack``
     - The lanes at their ports, with equal read data. The 64 location
       references, equal in both copies. Each lane's offset and first gate,
       as values that are equal whenever their operands are.
     - Every output always, and every lane input, with ``req_sample`` only
       under ``req_read & req_add``. ``scan_en`` is held low, since with
       every gate open the registers whose enable replaced their load
       condition load where release 1.0 holds.

The cut points keep the solver off two copies of the same arithmetic. The
location references are unchanged, and the proof holds their inputs
(``burst_delay``, ``fresh`` and ``doppler_start``) equal, but their 128
modelled gates made the base case stall, so their loads are not compared.
Each proof must fail on every seeded wrong enable of
``formal/gating/seeds.txt``, which the script applies with sed to a copy
of the RTL: the add's second cycle dropped from the squarer gate, the erase
term dropped from ``fresh``'s gate, and ``data_1`` gated by ``valid_1``.
Both proofs pass in under half a minute.

The mutant draw of release 1.1 picks ``data_1``'s gate enable stuck at 1,
which is release 1.0's load at every edge. Sign-off sets it aside by rule,
without a proof, so ``make proof`` runs the same miter on ``detect_stack``
against that mutant (``detect_stack_steer_open``) and proves that it
changes no output. The proof fails when the enable is stuck at 0 instead.

Abort and command queues
~~~~~~~~~~~~~~~~~~~~~~~~

The aborted-burst queue in ``detect_stack`` has two entries and no guard
of its own. The engine keeps it from overflowing, since it drops every
start while an aborted burst waits, so ``make proof`` proves the limit on
the connected engine and stack (``core_control`` task ``abort_queue``): no
abort ever writes an entry that is still valid. The stack clear counter is
cut there, so that the clear may end in any cycle and a trace from reset
reaches an abort within the depth. The proof fails when ``abort_waiting``
is taken out of the engine's drop rule.

``fe_cmd`` holds one command behind the frame that it sends, so a third
``cmd_send`` before that frame ends would overwrite the held command.
``make proof`` proves on the engine, stack, retracker and ``fe_cmd``
together (``core_control`` task ``command_queue``) that no command is
overwritten. The abort queue does not bound the commands, since an abort
that retires nothing takes no entry, and with the FIFO inputs free a bounded
run overwrites the held command at step 10. The proof therefore takes
three rules of the ADC side as assumptions. The FIFO head stays until it is
popped, a start word comes at least 16 words after the previous one (an
echo is 64 words), and no word comes for 16 cycles after ``capture_abort``
(the FIFO is held until ``CTRL.ADC_RESET`` is written back to 0, at least
one SPI word or 160 cycles later). Task ``command_queue_cover`` reaches a
command held behind a busy frame, from a start that aborts a capture and
an ADC reset that aborts the new burst, and the held command going out.
The proof fails when an ADC reset leaves the capture running, in a copy of
the engine, and a bounded run overwrites the held command when the frame
is sixteen bytes long.

Two cases lie outside the assumptions and are not proved. The second
rule holds at the FIFO's output only while the 16-word FIFO drops at most
47 words of an echo, since more dropped words would bring two start words
closer than 16 at the FIFO's output; nothing proves that bound.
The third rule rests on the FIFO being held until an SPI write, but
``test_mode`` also gates the ADC reset request: it pulses
``capture_abort`` when it falls while ``CTRL.ADC_RESET`` is set, and
releases the FIFO when it rises again, with no SPI write between.

Late ECO
~~~~~~~~

The late-ECO chip is verified with the same bench, run on the patched
sources that ``make late-eco-source`` writes into ``build/eco/``. Its
sign-off (``signoff/dda_chip_eco.toml``) runs every run of the bench,
coverage, the mutant draw and the gate-level simulations on the patched RTL
and the ECO netlist. The bench has the twelve runs of the base with
``case=saturation`` as the twelfth, and ``geometry_reload`` expects the
saturated gate of its third burst. ``eco/README.md`` lists what the case
covers.

The signoff command's mutant draw does not fall in the saturation logic.
``make late-eco-mutants`` (``tests/eco_mutants/run.sh``, in CI) therefore
applies nine deliberate bugs to copies of the patched RTL and requires a
bench to fail on each: the OR onto the macros' data inputs removed, the
overflow of either half tied low in both lanes or in one lane only, the
overflow registers kept through ``clear_valid``, and the overflow taken
from the operands' top bits alone. The last one changes only a gate that
holds between 2^31 and 2^32 before a look that does not overflow it, and no
case of the chip bench streams such a gate. When the chip bench passes on a
bug, the script runs the ECO's detect_stack unit bench on it, which has a
directed test: two full looks take a location above 2^31 without an
overflow, and a faint third look must add to it. ``addend_top`` stuck at 0
changes no output and is not among the bugs (``eco/README.md``). The scan
shift simulation, the four-state simulation of the patched RTL and the
electromigration and target checks run on the ECO database in ``make
signoff``, together with
a check that every new cell lies in the stack channels
(``flow/late_eco_region.tcl``), which was seen to fail on a copy of the
database with one new gate moved out.

Metal revision
~~~~~~~~~~~~~~

The metal revision reads ``ID`` 0xDDA2. ``make metal-source`` patches
the late ECO's copies once more into ``build/metal/``, and CI runs the
bench's design and bench checks on them (``signoff/dda_chip_metal.toml``).
Its sign-off runs the bench on the metal revision's netlist in
``gatesim``, so the new ``ID`` is read through the moved pins. From
release 1.3 the change moves the reading pin of bits 0 and 1 to the other
cell of their ``id_cells`` pair. The metal stage has checks of its own,
each with a test that shows it failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
     - Seen to fail
   * - the plan from the ``id_cells`` pairs (``flow/metal_eco.py``): the
       old ``ID`` read from the pairs before, the new one after, each
       changed pin within 20 um of its new cell, no cell added, removed,
       resized or moved
     - a stale RTL copy, a pin left on its old cell, a moved or missing
       cell
     - ``make metal-plan-test``, one seeded fault at a time
   * - fanout of every changed net
     - more than eight inputs
     - ``make metal-plan-test``, nine loads on a tie
   * - routing and antenna check of the routing session
       (``flow/metal_route.py``)
     - any violation left by the router or ``check_antennas``
     - development runs of release 1.2
   * - timing before and after (``flow/metal_compare.py``)
     - a clock arrival or any endpoint not reached by the change moved by
       more than 5 ps, coupled endpoints included; a reached endpoint below
       zero; a changed net's slew over 1.5 ns
     - ``make metal-compare-test``, one figure moved at a time
   * - base-layer digest (when a release's digest is committed) and XOR
       against the same run's late-ECO GDS (``scripts/base_layers.py``)
     - any difference outside Metal1 to Metal5, Via1 to Via4 and their
       fill
     - ``make base-layers-test``

Layout stage checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
     - Seen to fail
   * - clock-tree stage (``flow/clock_checks.tcl``)
     - a clock cell without a load, a cell joined to a register branch
       after the builder other than a balance cell, a gated group more
       than 0.1 ns off at slow or fast
     - ``make cts-checks``, three planted faults
   * - clock tree on the final database (``scripts/clock_tree.tcl``,
       in ``make signoff``'s own checks)
     - a gated group of ``clk`` more than 0.1 ns from the free registers'
       mean at either corner of sign-off's extraction, a clock buffer
       without a load, a wire-length repeater on a register branch
     - release 1.3's candidate base at slow (50 groups over), a listed
       miss; release 1.2's final database (77 faults of the structure).
       Passes on the development final database of 8141425, whose ECO
       rounds re-balance the groups
   * - floorplan check (``scripts/check_floorplan.py``)
     - a spare group more than 100 um from its unit, a tie over seven
       loads or without a free pin, a spare flip-flop off ``clk`` or
       ``scan_en`` or out of its chain, chains more than one flip-flop
       apart, a Metal1 to Metal5 shape of a routed wire in the keep-out
     - ``make own-check-faults`` on the routed base: ``--fault far``,
       ``tie``, ``enable``, ``chain`` and ``wire``; it also runs on
       ``final.odb`` in ``make own-checks``
   * - targets check (``scripts/check_targets.py``)
     - the base's chains more than one flip-flop apart (a later chip's
       by one more for each flip-flop it added after the base's
       floorplan)
     - ``make own-check-faults``: ``TARGETS_FAULT=chain`` moves two
       flip-flops from chain 1 into chain 0
   * - scan shift simulation (``tests/scan/run.sh``)
     - a chain that does not flush 0101 or random data
     - ``--broken``, and ``--spare-reset`` with a spare flip-flop held in
       reset
   * - fill (``flow/fill.py``)
     - two metal fill squares closer than 0.42 um after a pass
     - ``FILL_SEED_FAULT=space``
   * - late ECO's hold walk (``flow/hold.tcl``)
     - an endpoint with as many paths under the margin as the walk reads
     - ``ECO_HOLD_PATHS=1`` on release 1.2's late-ECO database
