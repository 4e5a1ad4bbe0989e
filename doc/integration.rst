Integration notes
=================

These notes are for the board and payload teams that place ``dda_chip`` in
the instrument. The port behaviour is specified in :doc:`interface`, and the
pad ring and the pad-to-lead table of the 80-lead ceramic quad flat pack are
in :doc:`floorplan`.

Supplies and board
------------------

The core runs from 1.2 V (1.08 V to 1.32 V) on the six ``VDD`` and six
``VSS`` pads, and the I/O ring from 3.3 V on the six ``IOVDD`` and six
``IOVSS`` pads. Each edge has at least one pair of each. All inputs are
3.3 V CMOS levels. The outputs are 30 mA pads and are timed into a board
load of at most 10 pF. A larger load slows the forwarded ports beyond their
budgets.

``spi_miso`` is a push-pull output and is never released. While
``spi_cs_n`` is high it is driven low. The chip therefore needs a MISO line
of its own to the payload controller. Where the controller shares one MISO
bus among several slaves, a board buffer with a tri-state output is placed
between the chip and the bus and is enabled by this chip's ``spi_cs_n``.
The kit's tri-state pads have delay tables only up to 10 pF, and the pad's
own pin load comes on top of the 10 pF board load, so the chip cannot drive
a shared line itself.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
   * - ``clk``
     - 100 MHz
     - board oscillator, twice the ADC sample rate
   * - ``adc_clk``
     - 50 MHz
     - ADC, asynchronous to ``clk``
   * - ``spi_sclk``
     - 10 MHz at most
     - payload controller, only during frames

``fe_clk`` and ``wf_clk`` run free at 50 MHz from the moment ``rst_n`` is
released. Their data is launched on the chip's ``clk`` edge where the
forwarded clock rises and must be captured on the next rising edge, which
leaves the 8 ns (front end) and 10 ns (data handling unit) output delays
of the specification.

Start-up
--------

1. Hold ``rst_n`` low until ``clk`` and ``adc_clk`` run, and keep
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. The stack memory is cleared in the next 1,024 ``clk``
   cycles (``STATUS.CLEARING``), and burst starts are refused meanwhile.
   SPI frames are accepted at once.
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
``ABORTED``. ``CTRL.ADC_RESET`` clears the capture path without touching the
stack or the loop. ``rst_n`` returns everything to its reset state,
including the stack, so stacked waveforms are lost.

Test
----

In scan test ``test_mode`` is held high and ``scan_en`` selects shift. The
ADC and SPI domains then run on ``clk``, and the four chains shift at up
to 20 MHz from ``scan_in[n]`` to ``scan_out[n]``, 1,945 or 1,946 stages
each. The tester drives the inputs and strobes the outputs 10 ns after
the rising edge of ``clk``. ``rst_n`` resets every register directly in
test mode and must be held high while the chains shift and capture. The
chain order is written by the flow to ``scan_chains.tsv``. Outside test
mode the ``scan_out`` pins are held low.
