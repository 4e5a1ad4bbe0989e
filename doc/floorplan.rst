Dutar-DDA floorplan
===================

The chip is a square die with 80 pads in one ring, a square core inside it,
and eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros in two columns along
the core's west and east edges. The burst memory sits in the west column
and the stack memory in the east one, both flush with the south edge, so the
transform lanes work in the middle column between them and the northeast
corner stays free for the 250 um keep-out. Every size below is set in the
flow's settings and held by the floorplan check.

Outline
-------

The core is sized from the first synthesis of the full RTL, at 52%
starting utilization. Synthesis gives 0.808 mm2 of standard cells once
ABC's buffers are taken out (57,764 cells, of which 3,659 are those
buffers), and 7,782 flip-flops. Every flip-flop becomes a scan flip-flop in
the floorplan step, which adds 14.5 um2 each, so the cells come to
0.921 mm2 before placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - macros
     - 8 x 784.48 x 336.46 um = 2.112 mm2
   * - standard cells with scan
     - 0.921 mm2
   * - core at 52%
     - (2.112 + 0.921) / 0.52 = 5.832 mm2, 2,415 um square
   * - core, on the grid
     - 2,419.20 um square (80 x 30.24 um), 5.853 mm2, 51.8%
   * - pad ring depth
     - 70 um seal-ring offset + 70 um bond pad + 180 um pad = 320 um
   * - core ring
     - 4.5 um offset + two 5 um rails + 2 um gap = 16.5 um
   * - wiring lane between ring and pads
     - 40 um
   * - die
     - 2,419.20 + 2 x 378.0 = 3,175.20 um square

The core side is a multiple of 30.24 um, the least common multiple of the
site width (0.48 um) and the row height (3.78 um), so that the core is
exactly square. Its lower left corner sits on the site grid at (376.8,
378.0) um, which leaves lanes of 40.3 um (west), 42.7 um (east) and 41.5 um
(north and south) between the core ring and the pads. The die follows from
the review finding that the ring's inner face lies 320 um inside the die
edge, so a die that is only 376 um wider than the core on each side is the
smallest that leaves room for the ring and the lane.

The outline is fixed at RTL freeze. Until then it follows the cell area in
steps of 30.24 um.

Macro columns
-------------

A macro has all its signal pins on one long edge (Metal2, at the bottom in
its own orientation) and its supplies as upright Metal4 stripes across its
whole height. Each column therefore holds two facing pairs. The lower macro
of a pair is mirrored (``MX``) so that its pins face up, and the upper one
is unmirrored (``R0``) with its pins facing down, across a 150 um channel
that holds the read-data registers, hold buffers and, in the stack column,
the read-modify-write adders. The pairs are 60 um apart, pin-free edge to
pin-free edge.

.. list-table::
   :header-rows: 1

   * - Position from the core's south edge
     - Macro
     - Orientation
   * - 0 to 336.46 um
     - bank 0 (lower pair)
     - ``MX``, pins up
   * - 486.46 to 822.92 um
     - bank 1 (lower pair)
     - ``R0``, pins down
   * - 882.92 to 1,219.38 um
     - bank 2 (upper pair)
     - ``MX``, pins up
   * - 1,369.38 to 1,705.84 um
     - bank 3 (upper pair)
     - ``R0``, pins down

The column is 4 x 336.46 + 2 x 150 + 60 = 1,705.84 um tall. The flow finds
the macros by query, sorts them by instance name, and puts those whose name
contains ``burst`` in the west column at x = 0 and those whose name contains
``stack`` in the east column, flush with the east edge. For the stack
memory the lower pair is lane 0 and the upper pair lane 1.

That leaves these regions for the logic (core coordinates):

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - middle column
     - 850.24 um wide, full height
     - engine lanes, twiddle generator, ``detect_stack``
   * - above the burst column
     - 784 x 683 um
     - ``adc_capture``, ``adc_fifo``, close to the ADC pads
   * - band below the keep-out
     - 784 x 433 um
     - ``wf_out``, ``spi_slave``, ``reg_file``
   * - channels
     - 784 x 90 um of rows each
     - read registers, stack adders

The placer is free to arrange the logic within these regions, since the
data flow pulls each unit towards its pads and macros.

Halos and channels
------------------

Rows stop 30 um from every macro edge, so a 150 um channel keeps 90 um of
rows (23 rows) and the 60 um gap between pairs keeps none. The 30 um halo
gives the router room to reach the macro pins from Metal2 and Metal3 and
keeps the cells clear of the macros' Metal1 to Metal4 obstructions.

Every SRAM output is registered in the channel right across the halo from
its pin, because the read takes most of the cycle and the pin may drive at
most 64 fF. Placement by wire length alone pulled the burst banks' read
registers towards the crossbar, 100 um from their pins on average and
254 um at worst, and one such wire reached 69 fF on the routed chip. After
global placement the placement script therefore moves the cell on each
``A_DOUT`` pin, and the register behind it where that cell is the enable
mux, to the first row outside the halo at the pin's x position, and
detailed placement legalizes them there. They then sit 38 um from their
pins on average and 54 um at most.

Each stack channel keeps a strip of five rows (18.9 um by 784 um) along
its middle free of cells, under a hard placement blockage. That is room for
about 2,000 gates in all, where the late ECO puts the saturation logic of
the stack adders right beside them once it removes the blockage. A partial
blockage would have served as well, but the detailed placer stalls on
those.

Spare gates line both long edges of each strip, among the adders' cells.
Right after global placement the placement script puts 16 groups along
each strip, eight in the row below it and eight in the row above, about
98 um apart. Every group holds one each of ``sg13g2_nand2_1``, ``nor2_1``,
``inv_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1`` and
``o21ai_1``, and every fourth group a ``buf_2`` as well. Their inputs are
tied low, eight to an ``sg13g2_tielo`` of the group, and their outputs are
open. All of them are named ``spare_lane<lane>_group<nn>_<cell>`` and are
``dont_touch``, so repair leaves them alone. Detailed placement still
legalizes them, and moves none more than four rows from its strip.
OpenDB refuses to reconnect or move a ``dont_touch`` cell, so the ECO must
clear the flag on each spare that it uses.

From release 1.3 every unit where a metal change is likely has a spare
group of its own as well: ``reg_file``, ``spi_slave``, ``wf_out``,
``fe_cmd``, the retracker, ``adc_capture``, ``adc_fifo``, each engine lane
and ``detect_stack`` (``SPARE_UNITS``). ``flow/spares.tcl`` finds each
unit's centre of mass after global placement from the cells that keep the
unit's name (registers, clock gates and wrapper cells, since synthesis is
flat) and puts the group on the nearest free rows. A group holds the nine
size-1 gates above, a ``buf_4`` and two ``sg13g2_sdfrbpq_1``. Its 25 tied
pins share four tie cells of at most seven loads each, so every tie has a
pin free for a later constant (``SPARE_TIE_LOADS``). The flip-flops are
made before the chains are stitched and join them like any register, with
``CLK`` on ``clk``, ``SCE`` on ``scan_en`` and only ``D`` and ``RESET_B``
on a tie-high cell, because a spare held in reset would cut its chain.
The two flip-flops of a group are one segment of a chain, with a
``sg13g2_dlygate4sd3_1`` ahead of each ``SCD`` and after the pair's
``Q`` (``SPARE_HOLD_CELL``). They become ``dont_touch`` right after the
tree is built, since a ``dont_touch`` flip-flop stops the tree builder,
and hold repair cannot buffer a pin of a ``dont_touch`` cell (RSZ-3009),
which is why the chain path into them carries its own delay. The
``detect_stack`` group lies 74.5 um from its unit's centre of mass, which
falls over a stack macro. ``scripts/check_floorplan.py`` holds each group
within 100 um of its unit, counts its ties and free tie pins, and checks
the flip-flops' pins and chain, and ``--fault`` seeds a fault that must
fail it.

.. list-table::
   :header-rows: 1

   * - Spares
     - Each channel
     - Both channels
   * - logic gates
     - 144
     - 288
   * - ``sg13g2_buf_2``
     - 4
     - 8
   * - ``sg13g2_tielo``
     - 48
     - 96
   * - area
     - 1,807 um2
     - 3,614 um2

The stack channels take the late ECO as the base layout leaves them. The
two macros of a lane face each other across the channel, so ``A_DIN[i]``
of bank 0 and of bank 1 lie at the same x, from 2,014.9 um for bit 0 to
2,792.6 um for bit 63 in steps of about 11.2 um, 150 um apart. The ECO
removes the lane's strip blockage and puts the forcing gate of each bit in
the strip's middle row at that x, about 75 um from either pin, with one
overflow buffer for up to eight gates in the row below (lower half) or
above (upper half). The overflow registers of a half and their gates go
into the strip's bottom or top row. Each register sits at the channel load
of the bit it copies that lies nearest the write register of bit 31 or
63, and its gates sit beside that write register.

A new register takes its clock from the nearest leaf of the ``clk`` tree
that drives only registers and dummy loads and has fewer than eight
sinks, so the tree gets no new buffer. On the release database of 8e715dc
the five leaves that the eight registers took had 5 to 7 sinks before and
7 or 8 after, and the nearest scan-enable and clear nets had room as well.
Scan chain 3 already holds the write registers of both lanes, so the new
registers join it right after ``write_data[31]`` and ``write_data[63]`` of
their lane. The chain grows by eight registers and keeps its order
otherwise. The trial of the ECO on that database is in the run record
"Late ECO trial on the release database".

Keep-out
--------

The keep-out is the 250 um square at the northeast core corner, from
(2,546.0, 2,547.2) to (2,796.0, 2,797.2) um on the die. It has no rows, a
hard placement blockage and routing obstructions on Metal1 to Metal5, so
neither cells nor signal wires nor Metal1 rails enter it. Only the
TopMetal1 and TopMetal2 straps of the grid cross it. The east pads next to
it are supply pads, and the signal pads of the east edge sit below it,
since their nets cannot cross it on a signal layer.

Power grid
----------

The supply pads feed a core ring on TopMetal1 and TopMetal2, and a mesh of
the same two layers covers the core.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
   * - core ring
     - TopMetal1 (upright), TopMetal2 (across)
     - 5 um rails, 2 um apart, 4.5 um off the core
   * - straps
     - TopMetal1 upright, TopMetal2 across
     - 2.2 um every 75.6 um, alternately VDD and VSS
   * - rails
     - Metal1 along every row
     - 0.44 um
   * - macro straps
     - Metal5 across each macro
     - 2.0 um every 24 um

The rails join the TopMetal1 straps through stacked vias. Over each macro
the Metal5 straps cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), take vias down to them and up to the TopMetal1 straps. Both
macro supplies, ``VDD!`` and ``VDDARRAY!``, are on ``VDD``. The static drop
is judged at sign-off against the specification's 3% limit.

Pads
----

The pads stand at a 90 um pitch (80 um pads and 10 um of filler), because
some supply pads break the kit's rules where they abut another pad. Each
edge carries one pair of core supplies and one pair of I/O supplies at
least. The ADC group takes the upper part of the west edge, next to the
capture unit, the command port is centred on the south edge, and the clock
pad is at the middle of the north edge. On the east edge the waveform and
SPI pads end just below the keep-out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
   * - west
     - 19: ``adc_i[7:0]``, ``adc_q[7:0]``, ``adc_gate``, ``adc_burst``,
       ``adc_clk``
     - 4: VDD, VSS, IOVDD, IOVSS
   * - south
     - 10: ``fe_data[7:0]``, ``fe_strobe``, ``fe_clk``
     - 8: two of each
   * - east
     - 15: ``wf_data[7:0]``, ``wf_valid``, ``wf_clk``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
     - 6: VDD, VSS, two IOVDD, two IOVSS
   * - north
     - 12: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - 6: two VDD, two VSS, IOVDD, IOVSS

Pad-to-lead table
-----------------

The package is an 80-lead ceramic quad flat pack with 20 leads on each
side. Lead 1 is the top lead of the west side, and the leads count
anticlockwise. The bond wires keep the ring order, so the ring is read in
the same direction (west top to bottom, south left to right, east bottom to
top, north right to left) and shifted by one lead. With 23 pads on the
west edge and 21 on the east, the top west pad bonds to the last north
lead, the two bottom west pads to the first south leads, and the top east
pad to the first north lead.

.. list-table::
   :header-rows: 1

   * - Lead
     - Pad
     - Lead
     - Pad
     - Lead
     - Pad
     - Lead
     - Pad
   * - 1
     - ``adc_burst``
     - 21
     - VDD (west)
     - 41
     - VDD (east)
     - 61
     - IOVDD (east)
   * - 2
     - ``adc_gate``
     - 22
     - IOVSS (west)
     - 42
     - VSS (east)
     - 62
     - IOVSS (north)
   * - 3
     - ``adc_i[7]``
     - 23
     - VDD (south)
     - 43
     - IOVSS (east)
     - 63
     - VSS (north)
   * - 4
     - ``adc_i[6]``
     - 24
     - VSS (south)
     - 44
     - IOVDD (east)
     - 64
     - VDD (north)
   * - 5
     - ``adc_i[5]``
     - 25
     - IOVDD (south)
     - 45
     - ``irq``
     - 65
     - ``scan_out[3]``
   * - 6
     - ``adc_i[4]``
     - 26
     - IOVSS (south)
     - 46
     - ``wf_data[0]``
     - 66
     - ``scan_out[2]``
   * - 7
     - ``adc_i[3]``
     - 27
     - ``fe_data[0]``
     - 47
     - ``wf_data[1]``
     - 67
     - ``scan_out[1]``
   * - 8
     - ``adc_i[2]``
     - 28
     - ``fe_data[1]``
     - 48
     - ``wf_data[2]``
     - 68
     - ``scan_out[0]``
   * - 9
     - ``adc_i[1]``
     - 29
     - ``fe_data[2]``
     - 49
     - ``wf_data[3]``
     - 69
     - ``rst_n``
   * - 10
     - ``adc_i[0]``
     - 30
     - ``fe_data[3]``
     - 50
     - ``wf_data[4]``
     - 70
     - ``clk``
   * - 11
     - ``adc_clk``
     - 31
     - ``fe_strobe``
     - 51
     - ``wf_data[5]``
     - 71
     - ``test_mode``
   * - 12
     - ``adc_q[7]``
     - 32
     - ``fe_clk``
     - 52
     - ``wf_data[6]``
     - 72
     - ``scan_en``
   * - 13
     - ``adc_q[6]``
     - 33
     - ``fe_data[4]``
     - 53
     - ``wf_data[7]``
     - 73
     - ``scan_in[3]``
   * - 14
     - ``adc_q[5]``
     - 34
     - ``fe_data[5]``
     - 54
     - ``wf_valid``
     - 74
     - ``scan_in[2]``
   * - 15
     - ``adc_q[4]``
     - 35
     - ``fe_data[6]``
     - 55
     - ``wf_clk``
     - 75
     - ``scan_in[1]``
   * - 16
     - ``adc_q[3]``
     - 36
     - ``fe_data[7]``
     - 56
     - ``spi_miso``
     - 76
     - ``scan_in[0]``
   * - 17
     - ``adc_q[2]``
     - 37
     - VSS (south)
     - 57
     - ``spi_mosi``
     - 77
     - IOVDD (north)
   * - 18
     - ``adc_q[1]``
     - 38
     - VDD (south)
     - 58
     - ``spi_cs_n``
     - 78
     - VSS (north)
   * - 19
     - ``adc_q[0]``
     - 39
     - IOVSS (south)
     - 59
     - ``spi_sclk``
     - 79
     - VDD (north)
   * - 20
     - VSS (west)
     - 40
     - IOVDD (south)
     - 60
     - IOVSS (east)
     - 80
     - IOVDD (west)

Clock trees
-----------

Each of ``clk``, ``adc_clk`` and ``spi_sclk`` gets a tree from OpenROAD's
builder, with a ``sg13g2_buf_16`` root, ``sg13g2_buf_8`` elsewhere, leaf
clusters of at most eight sinks (the kit's fanout limit holds on clock
nets too) and 60 um across, and a buffer every 200 um of trunk. The
``adc_clk`` and ``spi_sclk`` trees start at their clock muxes. The eight
SRAM clock pins are taken off ``clk`` while the register tree is built,
then hang on a trunk of their own from the clock pad, one buffer for each
facing pair of macros, with delay buffers ahead of the pairs nearer the
pad. That trunk places every macro clock pin 0.8 ns ahead of the
registers' mean at slow (``MACRO_CLOCK_LEAD``), which covers the macros'
hold time on data and mask (1.05 ns at slow) and adds to the read margin.
The tree builder does not balance the branches behind clock gates against
the free-running ones; it balances each gate's own subtree and treats the
gate's clock pin like a sink of the main tree.

From release 1.1 the tree is built for power as well as skew. Without a
tree buffer the builder used the root's ``buf_16`` on every level of every
tree, and it put a ``buf_8`` on each leaf cluster. In release 1.0 that was
885 ``buf_16`` and 1,331 ``buf_8``, 15.2 mW in all, of which the 667 leaf
buffers of ``clk`` took 8.2 mW (4.9 mW of it internal). The levels now use
``buf_8`` (``CTS_TREE_BUFFER``) and the leaves ``buf_4``
(``CTS_LEAF_BUFFER``), which drives a cluster of eight flip-flops within
60 um. The builder's 614 dummy loads (134 ``buf_8`` and 480 inverters,
about 1 mW) are left out (``CTS_DUMMY_LOADS``), since the gated branches
are balanced after the tree in any case.

Where a gated net's sinks lie close together, the builder's H-tree
branches are shorter than the buffer distance and it puts no buffer at
them, so the root drives every leaf buffer: in the second run of release
1.1 the roots of ``input_gclk`` and ``steer_gclk`` drove 32 leaves and
four other gated roots 16, against the fanout limit of 8. After the tree
the stage gives every clock driver with more than eight loads
(``CLOCK_FANOUT_LIMIT``) a level of ``buf_8``, one for each group of at
most eight loads, the groups halved across their longer side and each
buffer at its group's centre. The balance step below then treats those
branches like any other.

The gated branches are balanced by a step of ``flow/cts.tcl`` after the
tree. It finds the registers behind each ``clk`` gate by tracing the
gate's output through the tree, and compares their mean arrival at slow
with the free registers' mean. An early gate gets a delay cell ahead of
its clock pin, placed beside it (``sg13g2_dlygate4sd1_1`` while it is more
than 0.3 ns early, ``sg13g2_buf_1`` after that). A late gate behind such
a delay cell gets a ``buf_1`` in its place, or loses its ``buf_1``, and
any other late gate takes its clock from one tree buffer further up its
branch, provided that buffer's input net has room under the fanout limit.
Without that proviso the step hung up to seven late gates on one trunk
net of the free tree. A leaf buffer whose loads all move up stays in
place and drives nothing; release 1.1 has six such ``buf_4``. Each pass treats every gate and times the tree again, until every
group lies within 50 ps (``GATE_BALANCE_WINDOW``). The step runs once after the tree and once more
after the repairs, which move the free registers' mean by about 50 ps.
The stage then fails if any gated group lies more than 0.1 ns from the
free registers (``GATE_BALANCE_LIMIT``) and writes the groups to
``reports/cts_gates.txt``. The check was seen to fail with the step turned
off (``GATE_BALANCE_PASSES=0``: 107 of 108 groups off) and in the first
run of release 1.1, where 14 groups ended late behind their delay cells. The stack read-modify-write loop stays on
free branches: the read-bank selects, ``bank_2`` and the write registers
are free, and the read registers keep their gates, which the step now
aligns with the free registers.

Release 1.3 removes four faults of that tree. The wire-length repair
after the builder acted on every clock net and put 71 repeaters on
register branches, one of them 0.21 ns on lane 0's launching branch. It
now acts on the ``clknet_macro`` trunk nets alone, with ``buf_16``
repeaters, so a register branch changes after the builder only by the
balance cells in front of the gates. The builder's root buffer is
``buf_8``: it gave its root buffer to every forced buffer of the gated
trees, and 1,026 of the 1,211 ``buf_16`` were such leaves. Clock gates
are clustered within 100 um (``CTS_GATE_CLUSTER_DIAMETER``), and branch
points may sit over the macros. The balance step deletes a leaf whose
loads it moved away, and corrects each group by the difference between
the global routes and the placement estimate. The stage fails on a
clock cell without a load, on a cell joined to a register branch after
the builder other than a balance cell, and on a gated group more than
0.1 ns off at slow or at fast (``flow/clock_checks.tcl``), and ``make
cts-checks`` plants each fault. It writes the launch and capture clock
arrivals of the five worst setup paths to ``reports/cts_worst_clocks.txt``.

``scripts/clock_tree.tcl`` reads the final database with sign-off's
extraction, one corner a session, and prints the insertion delay (the late
rising arrival at each clock pin, from the clock port) by clock and kind of
sink. It runs among ``make signoff``'s own checks for both chips and fails
when a register, clock gate or macro has no clock or no arrival, when a
clock has no sink, or when an extraction is missing. It was seen to fail on
constraints without ``clk`` (6,669 sinks without a clock) and on a missing
extraction. From release 1.3 it also fails on a clock buffer without a
load, on a wire-length repeater on a register branch, and on a gated group
of ``clk`` whose registers' mean arrival lies more than
``GATE_BALANCE_LIMIT`` (0.1 ns) from the free registers' mean at the
session's corner. On release 1.3's candidate base (b861c52) the last
failed at slow, 50 of 118 groups at -0.101 to -0.169 ns, and passed at
fast (-0.071 to +0.015 ns). The clock-tree stage balances the groups on
global routes, and the extracted wires give the gated branches less delay
than those routes. So from 8141425 each base ECO round (``flow/eco.tcl``)
times the groups on the extraction that it reads and moves each gate one
step where that brings its group nearer: a ``buf_1`` trim buffer ahead of
a gate whose group is more than 0.06 ns early at slow
(``GATE_ECO_INSERT``), or the removal of a late gate's own trim buffer. On
the routed base of ec1796d the first round put in 98 trim buffers and the
second took 4 out, and the check passed on the final database: -0.075 to
+0.065 ns at slow, -0.038 to +0.047 ns at fast (the development record,
section "Gated groups re-balanced in the ECO rounds"). The figures below are from the database of the release run of
fe9bb82 (release 1.0). The release run of 6115816 (release 1.0.1) read the
same figures on its rebuilt database. Release 1.1's tree, with the gated branches
balanced, is in the run record "Release 1.1", section "Clock tree": the
``clk`` sinks spread over 1.63 ns at slow there, against 2.19 ns here.

.. list-table:: Insertion delay on ``clk`` in ns (min / mean / max)
   :header-rows: 1

   * - Sinks
     - Count
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - registers, free-running
     - 4,226
     - 2.818 / 3.086 / 3.805
     - 1.174 / 1.280 / 1.589
   * - registers behind a clock gate
     - 2,334
     - 2.121 / 2.533 / 3.585
     - 0.894 / 1.066 / 1.558
   * - clock gates
     - 101
     - 1.618 / 1.862 / 2.754
     - 0.678 / 0.775 / 1.205
   * - SRAM clock pins
     - 8
     - 2.068 / 2.219 / 2.518
     - 0.883 / 0.965 / 1.141
   * - all
     - 6,669
     - 1.618 / 2.873 / 3.805 (spread 2.187)
     - 0.678 / 1.197 / 1.589 (spread 0.912)

The ``clk`` registers spread over 1.68 ns at slow. Three causes account
for it:

- Gated branches arrive 0.55 ns earlier on average. A gate with a small
  group, such as one of detect_stack's reference registers (about ten
  registers), has its clock pin at 1.83 ns and two ``buf_16`` levels below
  it, so its registers see the clock at 2.12 ns. A gate with a large group,
  such as a stack lane's read gate over 64 ``captured`` registers, sits
  deeper at 2.97 ns and has four levels below it, so its registers see
  3.58 ns.
- A few free leaves lie far from their tree node. The latest registers
  are the ``clk`` side of the ADC FIFO (91 registers, mean 3.54 ns): their
  leaf lies about 570 um from its level-7 node, and the two long-wire
  buffers that repair placed on that wire add 0.67 ns.
- Most free registers sit at 17 to 19 levels from the pad and arrive
  between 2.8 and 3.2 ns.

The SRAMs sit earlier on purpose, at the macro lead above. The ``adc_clk``
registers spread 0.44 ns at slow, from the free ones (2.16 to 2.23 ns) to
the FIFO's gated write side (2.53 to 2.59 ns). The ``spi_sclk`` registers
spread 0.77 ns, because the 16 falling-edge registers behind the clock
inverter arrive that much after the others.

The forwarded clocks ``fe_clk`` and ``wf_clk`` are generated clocks on
output ports. With both corners loaded, OpenSTA gives them the slow
corner's latency at the fast corner as well, so a stage session reads the
fast hold at their data ports as about -4.5 ns where a session with the
fast corner alone reads +0.5 ns. From release 1.1 the stage figures
(``cts_slack.txt``, ``grt_slack.txt``, the hold reports and the ECO
rounds' printout) leave those two path groups out, and
``flow/forwarded.tcl`` times the ports one corner a session on the clock
tree and global route databases (placement estimate) and on both
extractions (``reports/*_forwarded.txt``, ``make forwarded``, part of
``make signoff``), as sign-off does. The ports stay out of hold repair in
every stage, and their data pads' delay chain is sized in such sessions.

Hold repair in the test modes cannot see the functional timing of the
paths it lengthens. The scan input of chain 0 reaches the ADC FIFO's
first scan register, which is bound in functional mode by the crossing
limit of 10 ns from ``clk`` to ``adc_clk``, and which in shift sees the ADC
tree behind the ``clk`` trunk and the clock mux, 4.8 ns late at slow. The
window between that hold at fast and that bound at slow is narrower than
one ``dlygate4sd3_1`` (about 0.7 ns at slow): on the clock-tree database
of 57bdc6a the global-route repair's eighth such cell met hold with
0.24 ns to spare and left setup at -0.16 ns. From release 1.1 the
test-mode repairs at global route leave that cell out
(``TEST_HOLD_COARSE_CELL``) and take the finer delay cells.

Routing layers
--------------

Signals route on Metal2 to Metal5 (Metal1 holds the cell pins and rails),
and the grid uses TopMetal1 and TopMetal2 with Metal5 only over the
macros. The tracks on Metal1 to Metal5 are laid at 0.48 um across and
0.42 um up, on the cells' own grid rather than the platform's.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed database and fails on any
of these:

- the core is not square or not the flow's size, or the utilization of
  cells and macros lies outside 48% to 60%;
- a cell, a row, or a Metal1 to Metal5 shape lies in the keep-out, or its
  blockage or an obstruction is missing, or a cell lies in an ECO strip;
- a kind of spare gate is missing beside an ECO strip, or a spare lies more
  than 20 um from its strip, is not ``dont_touch``, has an input that is not
  tied low or an output that drives a net;
- a pad is not on its edge, an edge has the wrong number of pads or lacks a
  supply pair;
- a macro is out of its column, not flush with its edges, not fixed, or has
  its pins away from its channel, or a channel is narrower than 150 um;
- a macro lies outside the core, off the manufacturing grid, or on another
  macro;
- a supply pin is not on a supply net of its kind;
- a signal port has no pad, a signal wire lies above Metal5, or a supply
  wire lies off the grid's layers;
- a flip-flop is not a scan flip-flop, a chain misses flip-flops or the
  four chains differ by more than 5%.

``scripts/check_targets.py`` holds the routed database to the same targets
and to those that only routing shows. It measures the starting utilization
on the floorplan database, checks that the keep-out holds no cell and no
Metal1 to Metal5 wire, via or pin, that every pad is on its edge in the
order of the pad-to-lead table, that both macro columns face their
channels, and that signal wires lie on Metal2 to Metal5 only. It traces
each chain from its ``scan_in`` pad through the scan inputs to its
``scan_out`` pad, and fails on a chain that misses or repeats a register,
on a change of clock tree without a lockup latch, on a falling-edge
register after a rising-edge one, on a chain that ends on a
synchronizer's first stage, and on a cell count more than 10% away from
the planned 54,000. Every item was seen to fail on an edited copy of a
database.
