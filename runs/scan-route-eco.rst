Scan, detailed routing and the routed ECO
=========================================

These runs brought the stitched chip from placement to a routed, repaired
database and a first sign-off reading. They ran from the working tree
between d53e381 and 7905a95 in a build folder of their own, so the
figures are those of the scripts as they were then. The release run of
7905a95 is recorded in :doc:`signoff-first-pass`.

Stitching
---------

The first stitched placement stopped in ``repair_design`` for more than
30 minutes, in OpenSTA's Elmore reduction of ever larger nets. Measuring
the stitching hops showed why: 5,200 of 7,782 hops were longer than
100 um, and 2,700 longer than 500 um. The band order sorted the
registers by their place along the band first and by band second, which
left the chain zigzagging over the whole strip. With the sort in the
right order::

    hop 0..100 um: 7,690   100..500 um: 83   500 um and more: 9

and ``repair_design`` took 127 s, as it did without scan (134 s). The
long hops left are the eight pad connections and a jump over a macro in
each strip.

The scan shift simulation then found chains 2 and 3 one cycle short.
The 16 registers of the SPI output shift register take the falling edge
of ``spi_sclk`` behind an inverter, and sat between rising-edge
registers, so a bit passed two of them in one cycle::

    random chain 2: scan_out follows scan_in by 1944 cycles instead of 1945
    random chain 3: scan_out follows scan_in by 1945 cycles instead of 1946
    SCAN FAIL flush: 2 of 4 chains do not shift (chains 2 3)

The stitcher now follows the clock's polarity and puts falling-edge
registers first in their chain, ahead of every rising-edge one, and
needs no lockup latch after them. On the same placement all four chains
pass (3 minutes), and the ``--broken`` control still catches a bypassed
register::

    SCAN PASS 4 chains of 1945 1946 1945 1946 flip-flops, 0101 flush and random shift, seed 1

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Lockup latch after
     - Falling-edge registers
   * - 0
     - 1,945 (1,195 ``adc_clk`` tree, 750 ``clk``)
     - ``adc_clk`` tree
     - 0
   * - 1
     - 1,946 (17 ``adc_clk`` tree, 1,929 ``clk``)
     - ``adc_clk`` tree
     - 0
   * - 2
     - 1,945 (35 ``spi_sclk`` tree, 1,910 ``clk``)
     - ``spi_sclk`` tree
     - 15, first
   * - 3
     - 1,946 (6 ``spi_sclk`` tree, 1,940 ``clk``)
     - ``spi_sclk`` tree
     - 1, first

Routing
-------

After the tree the stitched chip had +0.085 ns of setup and met hold in
capture. Global routing had no overflow. A single-corner reading of the
global routes found setup at -0.08 ns (two ``detect_stack`` registers),
and in shift and capture four synchronizer first stages of the ADC FIFO
at -0.11 ns and one scan input at -0.14 ns at the fast corner. The
global-route stage now repairs hold in all three modes, and
``flow/hold.tcl`` puts delay cells in front of the endpoints that
``repair_timing`` leaves (RSZ-0064), such as that scan input, whose
capture branch carries 0.33 ns of long-wire buffer.

Detailed routing at 8 threads finished in 37 minutes with four
optimization passes (14,663, 2,096, 20 and 0 violations). It left 16
antenna violations, which one round of diodes and routing cleared::

    Total wire length = 4045564 um  (Metal2 1,175,903, Metal3 1,487,499,
                                     Metal4 936,831, Metal5 445,329)
    [INFO ANT-0002] Found 0 net violations.

First sign-off reading
----------------------

``signoff run`` on that routed database, without the decks, gave the
misses that the routed ECO below is for, and three others:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.60401 ns ... t_real_3[3] to bank_data[3][19]; 7 of 16371 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.12324 ns ... bank_addr[0][9] to A_ADDR[9]; 228 of 16338 endpoints miss
   FAIL  electrical  slew/func/slow: 5 pins over; worst g_bank[3].u_sram.u_macro/A_DIN[45] 0.6446 ns (at most 0.5952)
                 capacitance/func/slow: 9 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
   FAIL  routing top_layer: 56 nets above Metal5: adc_burst on TopMetal2 at 105.000 2715.000 um ...
   FAIL  parasitics  1182 of 64917 loaded nets have no or partial parasitics: _96257__40 ...

The worst setup path runs from a transform lane to the write register of
the farthest burst macro, through an ``o21ai_1`` that drives 147 fF at a
2.2 ns slew: the extracted route is about twice the capacitance that
global routing promised. The parasitics miss and the failures of every
netlist check (``equiv``, ``rtl``, ``structure``, ``crossings``,
``gatesim``, ``power``) came from one cause: the floorplan stage gave the
nets of split tie cells the name of their instance, and Yosys cannot read
a written netlist in which a wire and an instance share a name. The nets
now get their own names.

The 56 nets above Metal5 are the signal ports, whose pins lie on the
bond pads' TopMetal2, the only place where the board connects. No routed
signal wire is above Metal5 (the target check counts the wires). The
``spi_miso`` pad is the kit's tri-state pad, whose tables end at 10 pF, and
its own pin adds 0.35 pF to the board's 10 pF. Both stand in
``signoff/pending``.

Routed ECO
----------

``flow/eco.tcl`` works on the routed database with parasitics that
``flow/extract.tcl`` extracts with the kit's rules. The first version
extracted in the same session, and the ECO's detailed route then stopped
at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2067.74, 1747.51) end=(2067.84, 1745.52), layer Metal2 on net net4101

because ``extract_parasitics`` drops the router's patches from the wires
that it reads. With the extraction in a session of its own, the ECO
repaired 139 slew, 4 fanout and 1 capacitance violations (84 buffers, 60
resizes), one setup endpoint, 473 hold endpoints in ``func`` (345
buffers) and 5 in ``shift``. Only new and resized cells moved, and the
wires of the 598 nets whose connections changed were removed and routed
again: four passes to 0 violations, then 13 antenna violations mended
by one round of diodes. The stage took 27 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Run
   * - synthesis
     - 1
     - release run, 8 threads
   * - floorplan, grid, placement with scan stitching
     - 6
     - release run, 8 threads
   * - clock trees with hold repair in three modes
     - 6
     - release run, 8 threads
   * - global routing with repairs in three modes
     - 32
     - release run, 8 threads (13 on the trial, which repaired hold in one mode)
   * - detailed routing with antenna repair
     - 37
     - trial, 8 threads
   * - extraction and ECO
     - 27
     - trial, 8 threads
   * - GDS with seal ring and fill
     - 2.5
     - trial, 4 workers
