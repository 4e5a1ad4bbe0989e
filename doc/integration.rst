Integration notes
=================

These notes are for the board, payload and test teams that place
``dda_chip`` in the instrument. The chip comes in an 80-lead ceramic quad
flat pack. The port behaviour is specified in :doc:`interface`, and the pad
ring and the pad-to-lead table are in :doc:`floorplan`. Lead numbers below
are taken from that table.

The chip exists in two builds from the same repository: the base chip, whose
stack accumulators wrap, and the late-ECO chip, whose accumulators saturate.
The ECO keeps the outline, the pads and their order, so both builds bond to
the package in the same way and everything below applies to both, except
the length of scan chain 3.

Supplies and board
------------------

The core runs from 1.2 V (1.08 V to 1.32 V) on the six ``VDD`` and six
``VSS`` pads, and the I/O ring from 3.3 V on the six ``IOVDD`` and six
``IOVSS`` pads. Each edge has at least one pair of each. All inputs are
3.3 V CMOS levels.

The forwarded groups (``fe_clk``, ``fe_data``, ``fe_strobe``, ``wf_clk``,
``wf_data`` and ``wf_valid``) leave on ``sg13g2_IOPadOut16mA`` pads from
release 1.1, and every other output, ``spi_miso`` and the scan outputs
included, on an ``sg13g2_IOPadOut30mA`` pad. Every mode is timed with a
load of 10 pF on each output. That is above the pads' Liberty pin limits
at the slow corner, but within their delay tables, which reach 15 pF for
the 16 mA pad and 30 pF for the 30 mA pad, so sign-off holds these pins to
the tables (DR-12 in :doc:`design_review`). A board
load above 10 pF has not been timed and can push the forwarded ports past
their budgets.

A weaker output pad would save power on the forwarded clocks, which
toggle every cycle, but only if its edge into 10 pF stays sharp. Any pad
change must keep the transition into 10 pF at slow below 4 ns, besides
its delay tables and the port budgets. The kit's slow tables (1.08 V core,
3.0 V I/O, 125 C, fastest input edge) give these values at 10 pF:

.. list-table::
   :header-rows: 1

   * - Pad
     - Table ends at
     - Delay rise / fall
     - Transition rise / fall
     - Usable at 10 pF
   * - ``sg13g2_IOPadOut4mA``
     - 10 pF
     - 8.61 / 8.60 ns
     - 14.17 / 13.33 ns
     - no, the edge is slower than the clocks' 10 ns half period
   * - ``sg13g2_IOPadOut16mA``
     - 15 pF
     - 4.24 / 4.05 ns
     - 3.75 / 3.55 ns
     - yes, the forwarded groups' pad from release 1.1
   * - ``sg13g2_IOPadOut30mA``
     - 30 pF
     - 4.08 / 3.91 ns
     - 2.44 / 2.54 ns
     - yes, the pad of every output in releases 1.0 and 1.0.1

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Lead
     - Frequency
     - Source
   * - ``clk``
     - 70
     - 100 MHz
     - board oscillator, twice the ADC sample rate
   * - ``adc_clk``
     - 11
     - 50 MHz
     - ADC, asynchronous to ``clk``
   * - ``spi_sclk``
     - 59
     - 10 MHz at most
     - payload controller, only during frames

The chip forwards two clocks, ``fe_clk`` (lead 32) to the front end and
``wf_clk`` (lead 55) to the data handling unit. Each is ``clk`` divided by
two in a toggle flip-flop next to its pad. Both are low while the core is
in reset and then run free at 50 MHz and in phase with each other. Each
forwarded clock leaves the chip beside its own data group. ``fe_clk`` sits
between ``fe_strobe`` (lead 31) and ``fe_data[4]`` (lead 33), and
``wf_clk`` follows ``wf_valid`` (lead 54) at the end of the waveform group.

A byte is launched at the ``clk`` edge at which the forwarded clock rises
and is held for one forwarded period of 20 ns. The receiver captures it on
the next rising edge of ``fe_clk`` or ``wf_clk``. The chip's timing
guarantees two things at its pins:

- The data is valid at least 8 ns (front end) or 10 ns (waveform port)
  before that capturing edge, so the receiver's setup time and the skew
  between the clock and data traces must fit in those margins.
- The data does not change before the rising edge of the forwarded clock
  at which it was launched (a hold margin of 0 ns). The board must cover
  the receiver's hold time, for example with data traces that are longer
  than the clock trace by at least that time.

``fe_strobe`` and ``wf_valid`` are high for every byte of a frame, and the
data lines are 0 between frames. The dividers are scan flip-flops, so
while ``test_mode`` is high the forwarded clock pins follow the scan test,
and the front end and the data handling unit must ignore them.

SPI and MISO
~~~~~~~~~~~~

The SPI port works in mode 0 at up to 10 MHz. ``spi_cs_n`` (lead 58) must
fall at least 50 ns before the first rising edge of ``spi_sclk`` and rise at
least 50 ns after the last falling edge. ``spi_mosi`` (lead 57) is timed
with 40 ns of input delay after the falling edge and sampled on the
rising edge. ``spi_miso`` (lead 56) changes on the falling edge and is
valid at the pin within 10 ns of it, which leaves the host the 40 ns of
output delay before the next rising edge. The path from ``spi_cs_n`` to
``spi_miso`` is timed over two ``spi_sclk`` periods, which relies on the
50 ns lead of the select.

``spi_miso`` is a push-pull output and is never released. The select gates
it inside the chip, so it is driven low whenever ``spi_cs_n`` is high. The
chip therefore needs a MISO line of its own to the payload controller.
Where the controller shares one MISO bus among several slaves, a board
buffer with a tri-state output is placed between the chip and the bus and
is enabled by this chip's ``spi_cs_n``. The chip cannot drive a shared
line itself, because the kit's tri-state pads have delay tables only up to
10 pF, and the pad's own pin load comes on top of the 10 pF board load.

Resets
------

``rst_n`` (lead 69) is the only reset pin. It is active low and asserted
asynchronously, and its release reaches the ``clk`` and ``adc_clk``
domains through two-stage reset synchronizers. Both clocks must therefore
run for the release to take effect, so ``rst_n`` is held low until
``clk`` and ``adc_clk`` are running. After the release:

- The stack memory is cleared in 1,024 ``clk`` cycles (``STATUS.CLEARING``
  is high), and burst starts are refused meanwhile.
- The forwarded clocks start.
- An SPI frame whose select falls at least 10 ns after ``rst_n`` rises is
  accepted, and a frame that ``rst_n`` cut is discarded up to its end.

A pulse of ``rst_n`` in operation returns every register to its reset
value and clears the stack, so stacked waveforms and the loop state are
lost.

The ADC reset is a register bit, ``CTRL.ADC_RESET``, and not a pin. While
it is set, the capture unit and the whole FIFO are held in reset, and a
partial burst is aborted. The stack, the loop and the SPI port carry on.
After the bit is cleared, the FIFO's read side is released once the ADC
side's release has come back through a synchronizer, and
``STATUS.ADC_RESET_DONE`` is then set. Echoes are captured normally once
that flag is set. The ADC reset has no effect in test mode.

Start-up
--------

1. Hold ``rst_n`` low until ``clk`` and ``adc_clk`` run, and keep
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n`` and wait until ``STATUS.CLEARING`` reads 0. SPI frames
   are accepted at once.
3. Write the configuration: ``TRACK_GATE``, ``THRESHOLD``, ``LOOP_SHIFTS``,
   ``TARGET_EXP``, and the initial ``WINDOW_DELAY``, ``WINDOW_RATE`` and
   ``GAIN``.
4. Enable the interrupts of interest in ``IRQ_MASK`` (``BURST_DONE`` is the
   usual one).

Per burst
---------

For each burst the controller writes the geometry (``GEO_STEP``,
``GEO_LOC`` and the 32 ``GEO_SHIFT`` registers) and then ``GEO_COMMIT``.
That takes about 5,400 ``clk`` cycles at 10 MHz. A burst start that comes
before the commit reuses the previous geometry and sets
``STATUS.GEOMETRY_REUSED``, so the load must end before the front end
raises ``adc_burst``. Writing a shadow register after the commit disarms the
set again.

The front end starts the burst with ``adc_burst`` high at the first echo
gate, applies the window delay rounded down to 64 samples and the coarse
gain of the last command frame, and gates each echo at least 256 ``adc_clk``
cycles after the previous one. After the 64th echo the chip needs about
13,700 ``clk`` cycles to send the next command frame, and then streams the
retired waveforms. A new burst start must wait for the command frame and
for the waveform frames of that burst (``PROCESSING`` low); an earlier one
is dropped and flagged.

Faults and recovery
-------------------

A burst that loses echoes is ended by the next burst start, which aborts it
and still streams the waveforms that its geometry retired, flagged
``ABORTED``. A start that comes while those waveforms still stream (about
1,100 ``clk`` cycles a location) is dropped with every echo up to the next
start, and that start then aborts the partial burst in turn, so no burst
takes echoes from both sides of a dropped start. ``CTRL.ADC_RESET`` clears
the capture path without touching the stack or the loop. ``rst_n`` returns
everything to its reset state, including the stack.

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``), and the clock
gates are latch-based cells whose test enable is ``scan_en``. The test pins
are on the north edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Lead
     - Function
   * - ``test_mode``
     - 71
     - 1 in shift and capture, where the ADC and SPI domains run on
       ``clk`` and ``rst_n`` resets every register directly
   * - ``scan_en``
     - 72
     - 1 in shift, 0 in capture and in functional mode. It opens every
       clock gate
   * - ``scan_in[3:0]``
     - 73 to 76 (``scan_in[3]`` at 73)
     - chain inputs
   * - ``scan_out[3:0]``
     - 65 to 68 (``scan_out[3]`` at 65)
     - chain outputs, held low while ``test_mode`` is 0
   * - ``clk``
     - 70
     - shift and capture clock
   * - ``rst_n``
     - 69
     - held high while the chains shift and during capture

The modes and their constraints are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Constraints
   * - functional
     - 0
     - 0
     - 100 MHz
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - 20 MHz
     - ``constraints/test.sdc``, ``shift.sdc``
   * - capture
     - 1
     - 0
     - 20 MHz
     - ``constraints/test.sdc``, ``capture.sdc``

In shift and capture ``clk`` is the only clock, because the clock muxes put
the ADC and SPI domains on it. The scan shift simulation holds ``adc_clk``
and ``spi_sclk`` low and ``spi_cs_n`` high. ``test_mode`` may change only
while ``clk``, ``adc_clk`` and ``spi_sclk`` are low. In test
mode the reset synchronizers are bypassed, so ``rst_n`` reaches every
register directly, and the register bit that resets the ADC domain is
gated off. ``rst_n`` is therefore held high while the chains shift and
during capture.

The test constraints expect the tester to change the scan, ADC and SPI
inputs within 10 ns after the rising edge of ``clk``, and they give it the
outputs valid from 10 ns before the next rising edge up to that edge, with
the same 10 pF loads as in functional mode. Capture is timed at 20 MHz like
shift and has no clock-crossing exceptions, because in capture the ADC, SPI and
core registers take the same ``clk`` edge through trees that are not
balanced against each other. Hold is checked in both test modes at the slow
and fast corners, and the release run of 8e715dc met it with +0.061 ns at
worst, in shift and capture at the fast corner. At-speed capture at 100 MHz
is not timed.

There are four chains, from ``scan_in[n]`` to ``scan_out[n]``. Each takes an
upright strip of the core with about a quarter of the registers. In a chain
the registers of one clock tree stay together, the SPI and ADC trees ahead
of the ``clk`` tree, and the registers on the falling edge come first. A
lockup latch (``sg13g2_dllrq_1``) sits at each change of clock tree and adds
no shift stage. Each ``scan_out`` pin is the AND of the chain's last
register and ``test_mode``. The flow writes the order of every chain to
``scan_chains.tsv`` in the build folder (``build/dda_chip/`` for the base
chip, ``build/dda_chip/eco/`` for the late-ECO chip), with one row for each
register and lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Base chip
     - Late-ECO chip
   * - 0
     - 1,953
     - 1,953
   * - 1
     - 1,953
     - 1,953
   * - 2
     - 1,953
     - 1,953
   * - 3
     - 1,954
     - 1,962

The base lengths are from the release run of 8e715dc (run record "Closure
of the base chip"), and the late-ECO lengths from the ECO's trial on that
database (run record "Late ECO trial on the release database"). The ECO
puts its eight overflow registers into chain 3, right after bits 31 and 63
of each stack lane's write register.

``tests/scan/run.sh NETLIST CHAINS [OUTDIR]`` simulates the shift on a
final netlist with its chain file. It flushes all four chains with 0101
and then with random bits, and checks that each ``scan_out`` returns its
``scan_in`` after exactly the chain's length. Both runs above passed it.
The repository holds the chains, their order and the timing of shift and
capture, but no test patterns.

Rebuilding the ECO database
---------------------------

The ECO database is built from the same checkout as the base chip.
Nothing under ``rtl/`` or in the flow scripts changes for it. Make copies
the RTL into ``build/eco/rtl`` and applies ``eco/saturate_rtl.patch``
there, and copies the model, tests, bench and ``design.json`` into
``build/eco/src`` and applies ``eco/saturate_model.patch``, so that the
ECO's sign-off runs the bench on the patched sources.

::

    make late-eco

runs these steps into ``build/dda_chip/eco/``:

1. Synthesis of the patched RTL, the reference for the ECO's equivalence
   check, with its numbered names set apart from the base netlist's
   (``scripts/eco_names.py``).
2. ``flow/late_eco.tcl`` on a copy of the base ``final.odb``. It locks
   every base cell, places and connects the new cells in the stack
   channels, and writes the new chain file.
3. An extraction at each corner and the base flow's two ECO rounds, each
   on the extraction of the routes before it.
4. The base flow's final step, which writes ``final.odb`` and ``final.v``,
   and the stream-out to ``final.gds`` with the base run's seal ring and
   fill.

The ECO's layout steps always run at six threads (``ECO_THREADS`` in
``flow/late_eco.mk``), so that its routes repeat whatever ``THREADS`` the
base used. The edit depends on ``build/dda_chip/final.odb``, so make first
rebuilds the base chip through its whole flow whenever one of the base's
inputs has changed, and in a fresh checkout with an empty build folder. A
base build of the same sources can be reused by copying the whole
``build`` folder of its checkout into the new clone with its dates
(``cp -a``). The record ``build/content_mtimes.tsv`` in it lets make give
every unchanged source the date at which its content was first seen, so
the base counts as current and only the ECO is built. ``make
late-eco-clean`` removes the ECO's folders alone (``build/dda_chip/eco``
and ``build/eco``) and leaves the base build.

On a copy of the release build of 8e715dc the ECO took 36 minutes from the
patched synthesis to the GDS (run record "Late ECO on the release
database").

``make late-eco-signoff`` runs the ``signoff`` command with
``signoff/dda_chip_eco.toml``, which has the base's locked limits, into
``build/signoff/late_eco``, and ``make late-eco-own-checks`` runs the scan
shift simulation with the ECO's chain file, the four-state simulation of
the patched RTL, the electromigration and target checks on the ECO
database, and the check that every new cell lies in the stack channels.
``make signoff`` signs off the base chip, the ECO and the ECO's metal
revision (next section). It builds the base, runs the base's sign-off and
own checks while the ECO is built, then runs the ECO's beside the metal
revision's build and sign-off. Its last line gives the three verdicts.

Metal revision of the late ECO
------------------------------

From release 1.2 the late-ECO chip is handed off as its metal revision,
which reads ``ID`` 0xDDA2. It is the late-ECO database with only Metal1
to Metal5, Via1 to Via4 and the fill on them changed, and no cell is
added, removed, resized or moved. From release 1.3 the change moves the
read gates of ``ID`` bits 0 and 1 to the other tie cell of their pairs
(the specification's section "Chip ID"). Make patches the late ECO's copies
once more (``eco/chip_id_rtl.patch`` into ``build/metal/rtl`` and
``eco/chip_id_model.patch`` into ``build/metal/src``), so the metal
revision's sign-off runs the bench on sources that read 0xDDA2, while the
locked bench and the base chip keep 0xDDA1.

::

    make metal

runs these steps into ``build/dda_chip/metal/``:

1. ``flow/metal_eco.py``: the 16 ``id_cells`` pairs and ``tx_word``
   registers found by name, the check that the late-ECO database reads the
   old ``CHIP_ID`` from them, the moved pins, and the checks of the new
   ``ID``, fanout, reach and cells. It writes the patched database, its DEF
   and the list of changed nets.
2. ``flow/metal_route.py`` in a scratch session from the DEF: the changed
   nets that have loads, routed with every other net held as special
   wiring. The session fails on any antenna or routing violation.
3. The splice of the new wires into the patched database, the final
   database and netlist, an extraction, and timing at slow and fast
   before and after (``flow/metal_compare.py``).
4. The stream-out with the base run's seal ring, with fill drawn again,
   and the XOR of the new GDS against the same run's late-ECO GDS on every
   layer but the metal layers, which must be empty.

Where ``signoff/late_eco_base_layers.tsv`` is committed and its first
line names a release, the rebuilt late-ECO GDS is first checked against
that per-layer digest (``scripts/base_layers.py``), and the stage does not
start on a late-ECO build whose base layers differ. After a release run,
``make late-eco-digest DIGEST_SOURCE="release 1.3 late-ECO GDS of the
release run of COMMIT"`` writes the file from that run's late-ECO GDS.

``make signoff`` builds the metal revision beside the late ECO's sign-off
and then signs it off with ``signoff/dda_chip_metal.toml``, whose
``frozen`` table holds it to the late-ECO database of the same run.

Hand-off views
--------------

``make handoff`` writes the views of the chips into ``build/handoff/base``,
``build/handoff/eco`` and ``build/handoff/metal``: the GDS with seal ring
and fill, the LEF abstract, the netlist, SPEF for the slow, typical and
fast corners, Liberty timing models for the same corners in the
functional mode, and the SDC of each mode. The metal revision's GDS,
netlist, SPEF and Liberty are its own, and its database (``dda_chip.odb``)
is handed off too. Its LEF and SDC are the late ECO's, copied, because its
pins, outline, blockages and constraints are those of the late ECO, and
so is the pad-to-lead table. From release 1.2 the views of
``build/handoff/metal`` are the late-ECO chip's, and those of
``build/handoff/eco`` describe the release-1.1 late-ECO chip that reads
0xDDA1. ``make handoff`` ends with the check that ``make handoff-check``
also runs. The check lists the 37 files and fails if one is missing or
empty. It also reads every timing model of the chips back with Yosys
(``read_liberty -lib``) and looks for statements left without a semicolon,
which neither Yosys nor OpenSTA reports (``scripts/check_liberty.py``).
Any message from Yosys fails the check, with the file named.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session of
its own, on the final netlist with that corner's SPEF and the cell, pad and
SRAM Liberty of the corner (the SRAM's only fast view is
``fast_1p32V_m55C``). The library is named after the
corner (``dda_chip_slow_1p08V_125C``) and the cell is ``dda_chip`` in both
chips, so the base and ECO models cannot be read into one session. The
writer ends the cell's ``area`` line without its semicolon, and
``flow/handoff_lib.tcl`` adds it. The area it gives (6,478,784 um2 for
the base and 6,508,415 um2 for the ECO in the release run of fe9bb82) is
not the die's, whose outline is in the LEF.

The models are timed with ``constraints/func.sdc`` less its
``set_driving_cell``. What they hold is:

.. list-table::
   :header-rows: 1

   * - Item
     - In the model
   * - Mode
     - Functional only, with ``test_mode`` and ``scan_en`` at 0
   * - ``clk``, ``adc_clk``, ``spi_sclk``
     - Clock pins with their minimum and maximum insertion delay
       (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - ``adc_i``, ``adc_q``, ``adc_gate``, ``adc_burst``
     - Setup and hold to the rising edge of ``adc_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - Setup and hold to ``spi_sclk``
   * - ``rst_n``
     - Setup to ``clk``, ``adc_clk`` and ``spi_sclk``, no hold, since the
       SDC bounds it like a crossing
   * - ``scan_in[3:0]``
     - Setup and hold to the first register of each chain, against the
       functional clocks. This is not the shift timing, where every
       register runs on ``clk``
   * - ``scan_en``, ``test_mode``, ``scan_out[3:0]``
     - Pins without arcs
   * - ``fe_data``, ``fe_strobe``, ``wf_data``, ``wf_valid``, ``irq``
     - Delay and transition from the rising edge of ``clk``, by load
   * - ``fe_clk``, ``wf_clk``
     - Plain outputs with the same arcs from ``clk``, not generated
       clocks, because the writer cannot express a generated clock on an
       output port
   * - ``spi_miso``
     - Delay from the falling edge of ``spi_sclk`` and from ``spi_cs_n``
   * - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - Plain inputs without arcs, no ``pg_pin`` or voltage map
   * - Driving cells
     - None. Every input arc is a single value for an ideal edge at the
       pin, since the writer would otherwise fold the driving cell into
       every arc from the port, the clocks' included
   * - Output load
     - Tables over 2 pF to 30 pF of board load. Output pins show no
       capacitance and no limits
   * - Power
     - None

With a model, an integrator can time the board's paths at each corner: the
input budgets against the three clocks, the output delays at the board's
load, the skew between ``clk`` and the forwarded clocks, and the insertion
delay of each clock. To time the front-end and waveform ports against
their own clocks, the integrator declares ``fe_clk`` and ``wf_clk`` as
clocks divided by two from ``clk`` on the model's pins. The board's drive
and input edge must be added, because the arcs assume an ideal one. A
model cannot check the scan modes, for which the netlist, SPEF and the
shift and capture SDC are handed off, nor power, supplies, noise or the
paths inside the chip, which sign-off covers.

Parasitics
~~~~~~~~~~

The SPEF of each corner holds a ``*D_NET`` for every routed net. When it is
read onto the netlist, OpenSTA still reports 358 driver pins without
parasitics (``report_parasitic_annotation`` in the model logs), and none of
them has a wire to extract. ``make handoff-parasitics`` lists them by kind
with ``scripts/spef_unannotated.py``, which reads the final database and
the SPEF, and fails if a loaded, routed net has no ``*D_NET``. On the
hand-off views of the release run of a17c0dd (release 1.1) it gave the
same pins for the base and the ECO at all three corners:

.. list-table::
   :header-rows: 1

   * - Kind
     - Driver pins
     - Cells
     - Why there is no net to extract
   * - Spare cells (``spare_lane*``)
     - 296
     - 32 each of the nine gate kinds, 8 ``buf_2``
     - Outputs stay open until an ECO connects them
   * - Pad pins joined by abutment
     - 56
     - 30 input ports, 20 ``pad`` pins of ``sg13g2_IOPadOut16mA``, 6 of
       ``sg13g2_IOPadOut30mA``
     - The port's pin lies on the bond pad, whose edge touches the pad
       cell's ``pad`` pin, so the net has no routed wire
   * - Leaf buffers without a load
     - 6
     - ``buf_4`` of the ``clk`` tree
     - The clock-tree stage moved all their loads, clock gates, one
       level up and left them driving an empty net
   * - Total
     - 358
     -
     -

Release 1.0.1 had 966 such pins, 614 of them the tree builder's dummy
loads, which release 1.1 leaves out.

The pad cell's own capacitance at ``pad`` is in its Liberty, and what lies
outside the bond pad is the board's load, so no parasitics are added for
the pad nets. All 1,241 tie-cell nets of the base (1,245 of the ECO) have
their ``*D_NET``.
