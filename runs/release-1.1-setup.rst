Worst setup paths of release 1.1
================================

Release 1.1 signs off with a worst setup slack of +0.152 ns at slow, where
release 1.0.1 had +0.452 ns. The release records give the figures but not
the paths. This record names the worst setup paths of the base chip in the
functional and scan shift modes of both releases and traces the fall of
0.30 ns. No layout was run. Every figure is at slow (1.08 V, 125 C) with
the 5% derates and 0.3 ns of setup uncertainty unless it says otherwise,
and comes from one of two runs:

- release 1.1's release run of a17c0dd, mainly its base chip's
  ``final.odb`` and sign-off's slow extraction of it
  (``signoff/dda_chip/parasitics/slow_1p08V_125C.spef`` in that run's build
  folder),
- release 1.0.1's release run of 6115816, the same files of its build
  folder.

How the paths were read
-----------------------

``scripts/worst_paths.tcl`` loads one database, the slow libraries, one
mode's SDC files and one extraction in an OpenROAD session. It lists the
worst endpoints by family (the bits of one bus count as one family, so the
list names distinct paths), then gives the worst path of the first
families, the worst path of each kind of late check, and any named
startpoint and endpoint pair. For each path it splits the slack into the
launch and capture clock latencies, the clock reconvergence credit, the
data path and the library check. The data path is split into cell delay
(output pins, with the delay of the buffers shown apart) and wire delay
(input pins). The distance is the Manhattan distance between the two
cells. The full reports of these paths, with both clock paths expanded,
close the report file.

Each mode and release was one session at 4 threads, run from the project
root with the paths below pointing into the release run's build folder
(``BUILD``):

::

    DATABASE=$BUILD/dda_chip/final.odb \
    LIBERTY="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $BUILD/dda_chip/views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" \
    SDC_FILES=constraints/func.sdc \
    SPEF=$BUILD/signoff/dda_chip/parasitics/slow_1p08V_125C.spef \
    MODE=func CORNER=slow_1p08V_125C REPORT=worst-func.txt \
    PATHS='{u_core.u_fft_engine.g_lane[0].u_lane.t_real_3[0]$_DFF_P_/Q
            u_core.u_fft_engine.u_burst_mem.bank_data[0][26]$_DFF_P_/D} ...' \
    nice -n 19 openroad -threads 4 -exit -no_init scripts/worst_paths.tcl

The shift mode reads ``constraints/test.sdc constraints/shift.sdc``. The
libraries are those of the flow's stages (the SRAM view is the run's own
copy with the capacitance limit mended). The constraint files are the same
in 6115816 and a17c0dd (``git diff 6115816 a17c0dd -- constraints`` is
empty), so one clone serves both databases. The routed and first-ECO
databases (``6_route.odb``, ``7_eco.odb``) were read the same way with the
flow's own extraction of each (``6_route.slow.spef``, ``7_eco.slow.spef``).
The fast hold margins quoted below come from short sessions of the same
kind at fast (fast libraries, sign-off's fast extraction), with
``report_checks -path_delay min`` to the ``bank_data`` and macro ``A_DIN``
pins. Without the extraction the script stops with ``WORST PATHS FAIL: no
extraction at ...`` and exit code 1, which was seen once with a misspelled
SPEF name.

The script reads the same figure as sign-off in each case:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Sign-off, ``report.json``
     - ``scripts/worst_paths.tcl``
   * - release 1.1, ``setup_slack_func_slow_1p08V_125C_ns``
     - 0.152299
     - 0.15230
   * - release 1.1, ``setup_slack_shift_slow_1p08V_125C_ns``
     - 3.835696
     - 3.83570
   * - release 1.0.1, ``setup_slack_func_slow_1p08V_125C_ns``
     - 0.452218
     - 0.45222
   * - release 1.0.1, ``setup_slack_shift_slow_1p08V_125C_ns``
     - 3.294946
     - 3.29495

They agree to the last digit that sign-off writes, and the endpoints are
the ones of sign-off's own items.

Functional mode
---------------

Both releases' worst setup path is the same path family: the output of a
butterfly lane 0 product register (``t_real_3``) through the rounding adder,
the halving saturation and the burst memory's write-word and bank
multiplexers to a bank's write-data register (``bank_data``) beside its
macro, about 1.7 mm away. In release 1.0.1 the worst endpoint was bank 1,
in release 1.1 it is bank 0, with bank 1 second at +0.158 ns. The worst
families:

.. list-table::
   :header-rows: 1

   * - Rank
     - Release 1.1 (a17c0dd)
     - Slack (ns)
     - Release 1.0.1 (6115816)
     - Slack (ns)
   * - 1
     - lane 0 ``t_real_3`` to ``bank_data[0]``
     - +0.152
     - lane 0 ``t_real_3`` to ``bank_data[1]``
     - +0.452
   * - 2
     - lane 0 ``t_real_3`` to ``bank_data[1]``
     - +0.158
     - lane 0 ``a_3`` to ``bank_data[3]``
     - +0.588
   * - 3
     - detect_stack ``loc_1`` to ``req_read``
     - +0.396
     - lane 0 ``a_3`` to ``bank_data[2]``
     - +0.590
   * - 4
     - detect_stack ``loc_1`` to ``req_add``
     - +0.405
     - detect_stack ``loc_1`` to ``req_mask_low[0]``
     - +0.669
   * - 5
     - ``scan_in[0]`` to an ADC FIFO word's ``SCD`` (bounded crossing)
     - +0.466
     - detect_stack ``loc_1`` to ``req_mask_high[0]``
     - +0.670
   * - 6
     - lane 0 ``a_3`` to ``bank_data[3]``
     - +0.589
     - detect_stack ``loc_1`` to ``req_read``
     - +0.734

Lane 0's path to ``bank_data[0]``, which release 1.0.1 read at +0.882 ns
(11th), is now the worst. The detect_stack paths run from ``loc_1``
through the reference-delay table and the gate sum to the stack requests
(``req_read``, ``req_add``). In release 1.1 ``loc_1[2]`` and ``req_read[0]``
are 510 um apart, where they were 135 um apart in release 1.0.1, and that
path lost 1.28 ns, nearly all of it in the data path. The stack lanes'
read-modify-write registers (``write_data``) first appear 22nd in release
1.1, at +1.433 ns from lane 1's ``mask_low_2``, and are not among the
first 32 families of release 1.0.1, so they had more than +1.663 ns.

The worst paths in detail, in ns and um. The slack is the period plus the
capture latency and the reconvergence credit, less the uncertainty, the
setup time, the launch latency and the data path.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Launch latency
     - Capture latency
     - Reconvergence credit
     - Data arrival
     - Required
     - Data path (cells, of which buffers, wires)
     - Setup time
     - Stages, distance
   * - 1.1: ``t_real_3[0]`` to ``bank_data[0][26]``
     - +0.152
     - 3.194
     - 2.676
     - 0.214
     - 12.116
     - 12.268
     - 8.922 (8.735, 3.119, 0.187)
     - 0.322
     - 39, 1,660
   * - 1.1: ``t_real_3[0]`` to ``bank_data[1][26]``
     - +0.158
     - 3.194
     - 2.866
     - 0.214
     - 12.306
     - 12.464
     - 9.112 (8.919, 3.114, 0.193)
     - 0.316
     - 39, 1,620
   * - 1.1: ``loc_1[2]`` to ``req_read[0]``
     - +0.396
     - 2.983
     - 2.630
     - 0.243
     - 11.828
     - 12.224
     - 8.845 (8.751, 2.870, 0.094)
     - 0.348
     - 38, 510
   * - 1.1: ``a_3[2]`` to ``bank_data[3][5]``
     - +0.589
     - 3.227
     - 2.863
     - 0.262
     - 11.855
     - 12.443
     - 8.627 (8.431, 2.324, 0.196)
     - 0.382
     - 36, 979
   * - 1.0.1: ``t_real_3[2]`` to ``bank_data[1][26]``
     - +0.452
     - 3.001
     - 2.796
     - 0.172
     - 11.894
     - 12.347
     - 8.893 (8.672, 2.919, 0.221)
     - 0.321
     - 39, 1,724
   * - 1.0.1: ``a_3[0]`` to ``bank_data[3][4]``
     - +0.588
     - 3.174
     - 2.838
     - 0.259
     - 11.805
     - 12.393
     - 8.631 (8.405, 2.307, 0.226)
     - 0.404
     - 33, 1,103
   * - 1.0.1: ``loc_1[0]`` to ``req_mask_low[0][1]``
     - +0.669
     - 2.975
     - 2.722
     - 0.214
     - 11.630
     - 12.299
     - 8.655 (8.542, 2.763, 0.113)
     - 0.337
     - 41, 510

The lane-to-bank data path is a carry chain of about 20 gates after the
register, one or two size-1 fanout buffers, the multiplexer gates, the
crossbar's ``a22oi_1`` and a chain of six or seven ``buf_4`` repeaters to
the bank. Wire delay proper is about 0.2 ns. The distance shows up as
buffer delay instead (2.9 to 3.1 ns).

Other kinds of late check in the functional mode, release 1.1 (1.0.1 in
brackets): the bounded crossing from ``scan_in[0]`` to the ADC FIFO
+0.466 ns (+0.833), output ``irq`` +1.443 (+1.379), recovery from the core
reset synchronizer +4.393 (+3.460), and the latch check of the scan
lock-up latch +9.768 (+9.878).

Scan shift mode
---------------

The shift mode's setup figure is a recovery check: ``rst_n`` reaches every
register through the synchronizers' bypass, bounded to 10 ns with the clock
latency ignored. In release 1.1 the worst is ``rst_n`` to fft_engine's
``range_echo[1]`` reset pin, +3.836 ns, through 10 stages (5.824 ns, of
which 4.467 ns in buffers, 0.138 ns in wires, 1,476 um). In release 1.0.1
it was ``rst_n`` to reg_file's ``g_shadow[8].pair_data[5]``, +3.295 ns,
through 12 stages (6.369 ns, 5.349 ns in buffers, 706 um). That endpoint
reads +4.560 ns in release 1.1 and ``range_echo[1]`` read +5.645 ns in
release 1.0.1. Shift setup therefore rose by 0.54 ns, a different reset
buffer tree in each run and nothing to do with the functional fall.

.. list-table::
   :header-rows: 1

   * - Kind of check, shift mode
     - Release 1.1
     - Release 1.0.1
   * - recovery from ``rst_n``, bounded (the mode's figure)
     - +3.836 (``range_echo[1]``)
     - +3.295 (``g_shadow[8].pair_data[5]``)
   * - output setup (``spi_miso``)
     - +5.732
     - +5.763
   * - ``rst_n`` to an antenna diode, bounded
     - +6.843
     - +6.233
   * - register setup (``scan_in[2]`` to the SPI ``shift_out`` ``SCD``)
     - +15.943
     - +15.700
   * - scan lock-up latch
     - +24.744
     - +24.884

Cause of the fall
-----------------

Each change is given as its effect on slack (ns). The first column compares
the two worst paths, the others hold one startpoint and endpoint pair:

.. list-table::
   :header-rows: 1

   * - Effect on slack
     - Worst to worst
     - ``t_real_3[2]`` to ``bank_data[1][26]`` (1.0.1's worst)
     - ``t_real_3[0]`` to ``bank_data[0][26]`` (1.1's worst)
   * - launch latency (3.001 to 3.194)
     - -0.193
     - -0.193
     - -0.193
   * - capture latency
     - -0.119 (2.796 to 2.676)
     - +0.070 (2.796 to 2.866)
     - -0.077 (2.753 to 2.676)
   * - reconvergence credit (0.172 to 0.214)
     - +0.042
     - +0.042
     - +0.042
   * - data path
     - -0.029 (8.893 to 8.922)
     - -0.168 (8.893 to 9.061)
     - -0.812 (8.110 to 8.922)
   * - setup time
     - -0.001
     - +0.005
     - +0.002
   * - slack
     - -0.300 (+0.452 to +0.152)
     - -0.243 (+0.452 to +0.209)
     - -1.038 (+1.190 to +0.152)

Worst to worst, 0.27 of the 0.30 ns is clock: the launch is later and the
new worst endpoint captures earlier. Held to one pair, the data path grew
as well, and bank 0 became the worst because its data path grew the most.

**Launch latency grew by 0.19 ns on lane 0's ``t_real_3`` registers**
(and by 0.11 ns on its ``a_3`` registers). In release 1.0.1
``t_real_3[0]`` and ``bank_data[0][26]`` sat under different halves of the
``clk`` register tree (``clkbuf_1_1_*`` and ``clkbuf_1_0_*``) and shared
the path only to ``clkbuf_0_core_clk_regs``. In the rebuilt tree of
release 1.1 both sit under ``clkbuf_1_0_2`` (hence the larger credit), but
the launching branch carries a wire-length repeater that the capturing
branch does not, and ends in a ``buf_4`` leaf where 1.0.1 had a
``buf_8``. From the expanded clock paths (late, ns):

::

    release 1.1, launch (t_real_3[0])
       0.15111    1.69971 ^ clkbuf_1_0_2_core_clk_regs/X (sg13g2_buf_8)
       0.16181    1.86601 ^ max_length7034/X (sg13g2_buf_8)
       0.04236    1.90838 ^ clkbuf_2_1_0_core_clk_regs/A (sg13g2_buf_8)
       ...
       0.17712    3.19192 ^ clkbuf_leaf_61_core_clk_regs/X (sg13g2_buf_4)
    release 1.1, capture (bank_data[0][26]), from the same clkbuf_1_0_2
       0.12991   11.62075 ^ clkbuf_2_0_0_core_clk_regs/X (sg13g2_buf_8)
       ...
       0.14753   12.67598 ^ clkbuf_leaf_479_core_clk_regs/X (sg13g2_buf_4)
    release 1.0.1, launch (t_real_3[0])
       0.10985    1.25743 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_16)
       0.12463    1.38886 ^ clkbuf_1_1_0_core_clk_regs/X (sg13g2_buf_8)
       ...
       0.14677    3.00119 ^ clkbuf_leaf_216_core_clk_regs/X (sg13g2_buf_8)

Below ``clkbuf_0_core_clk_regs`` the launching branch has 12 buffers and
1.981 ns in release 1.1 against 11 and 1.744 ns in release 1.0.1. The
wire-length repeater ``max_length7034`` and its wire add 0.21 ns, the
``buf_4`` leaf 0.03 ns, and the root, which is faster, gives back
0.045 ns. The registers' mean latency hardly changed (3.09 and 3.07 ns on
free branches, :doc:`release-1.1`). These two groups simply sit at
opposite ends of the spread. Launch minus capture on the worst path is
0.518 ns, where it was 0.206 ns on release 1.0.1's worst path.

The clock-tree stage log has one wire-length repair of clock nets, the
``repair_clock_nets -max_wire_length`` of the macro trunk
(``MACRO_TRUNK_WIRE``, 400 um). It acts on every clock net, and in release
1.1 it runs after the tree builder and the first gate balance:

::

    release 1.1
    [WARNING RSZ-0065] max wire length less than 1780u increases wire delays.
    [INFO RSZ-0047] Found 43 long wires.
    [INFO RSZ-0048] Inserted 96 buffers in 43 nets.
    release 1.0.1
    [INFO RSZ-0047] Found 22 long wires.
    [INFO RSZ-0048] Inserted 46 buffers in 22 nets.

The databases hold 16 ``max_length`` buffers in release 1.1 and 6 in
release 1.0.1. In release 1.0.1 the one on this path's clock sits on the
root trunk and is shared by every register. The tree builder never saw
these buffers, and the second gate balance moves only the gated groups, so
a free branch that gets one stays about 0.2 ns late.

**Capture latency did not shrink as a rule.** ``bank_data[1]`` captures
0.070 ns later than in release 1.0.1 and ``bank_data[0]`` 0.077 ns
earlier.

**The data path grew by 0.17 to 0.81 ns on a fixed pair.** The logic is
the same chain in both releases, with one more ``buf_1`` and one more
``nand2`` in release 1.1. The difference is mostly in the buffering and
loads that placement and repair gave it. On ``t_real_3[0]`` to
``bank_data[0][26]``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0.1
     - Release 1.1
     - Change (ns)
   * - ``t_real_3[0]`` clock to output
     - 0.665 (87 fF)
     - 0.547 (50 fF)
     - -0.118
   * - carry chain to its fanout net
     - 3.204
     - 3.325
     - +0.121
   * - fanout buffers on that net (``buf_1``, 8 loads each)
     - one, 0.301
     - two in series, 0.666
     - +0.365
   * - multiplexer gates and the first repeater pair
     - 1.670
     - 1.809
     - +0.139
   * - crossbar ``a22oi_1`` into the repeater chain
     - 0.236 (13 fF)
     - 0.452 (35 fF)
     - +0.216
   * - repeaters to the bank (``buf_4``)
     - 6, 1.755 with wires
     - 7, 1.848 with wires
     - +0.093

The ``a21oi`` in front of the crossbar gate makes up the rest of the
0.812 ns. On bank 1 the crossbar gate of the same bit reads 0.616 ns in
release 1.1.

**Before the routed repair the path failed.** On the routed database
(``6_route.odb`` with the flow's own extraction) release 1.1 read
-0.119 ns on ``t_real_3[2]`` to ``bank_data[1][26]``, and +0.0002 ns on
``t_real_3[2]`` to ``bank_data[0][26]``. The base's first ECO round
(``eco.log``) repaired it to its 0.15 ns margin:

::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 2 out of 2 (100.00%) violating endpoints...
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
    ------------------------------------------------------------------------------------------------------------------------------
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.119 |       -0.2 |       -0.1 |      2 | u_core.u_fft_engine.u_burst_mem.bank_data\[1\]\[26\]$_DFF_P_/D
           7* |       0 |       3 |        0 |      0 |     2 |    +0.0% |    0.176 |        0.0 |        0.0 |      2 | u_core.u_fft_engine.u_burst_mem.bank_data\[0\]\[26\]$_DFF_P_/D
        final |       0 |       3 |        0 |      0 |     2 |    +0.0% |    0.176 |        0.0 |        0.0 |      0 | u_core.u_fft_engine.u_burst_mem.bank_data\[0\]\[26\]$_DFF_P_/D
    ------------------------------------------------------------------------------------------------------------------------------
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.

It sized ``t_real_3[2]`` to ``sdfrbpq_2`` and the first repeater to
``buf_8`` (0.33 ns on that path). After the round's routing and
extraction the path reads +0.152 ns on the ECO database and on
``final.odb`` alike. Release 1.0.1's routed database read +0.463 ns, and
its round found no setup violation. The global-route stage of release 1.1
named a detect_stack path at +0.103 ns as its worst, so the lane-to-bank
path read more than that on the estimate and lost over 0.22 ns between
that report and the routed extraction. Release 1.1's +0.152 ns is thus
the ECO margin reached by repair, not a layout that had 0.15 ns to spare.

What a full-layer release would change
--------------------------------------

The path has about 8 ns of setup slack on the far side of ``bank_data``
(``bank_data[0][26]`` to the macro's ``A_DIN[26]`` reads +7.994 ns), so the
time can be taken from the clock, from the data path, or both:

- Clock. Keep the 400 um wire-length repair to the macro trunk's own nets,
  or balance the free branches again after it, so that no register branch
  carries a repeater that its neighbours lack. Putting lane 0's output
  registers and the bank write registers under one branch of equal depth
  does the same for this path. Either wins back up to the 0.31 ns of
  launch-to-capture skew that the rebuild added.
- Useful skew. Delaying the ``bank_data`` clocks on purpose would also
  work, because their macro side has the slack, but at fast their hold
  margins are +0.354 ns on ``D`` (functional) and +0.107 ns on ``SCD``
  (shift), so a delay of more than about 0.05 ns at fast needs hold cells
  on the scan inputs. The worst hold of the chip, ``bank_data[1][11]`` to
  ``A_DIN[11]`` at +0.081 ns, would gain the same amount.
- Data path. The net at the end of the carry chain reaches its 15 loads
  through two ``buf_1`` in series (0.67 ns). One ``buf_4`` or ``buf_8``
  there saves about 0.3 ns. The crossbar's ``a22oi_1`` drivers into the
  long wires read 0.45 to 0.62 ns and would take a size-2 gate or a
  repeater beside them. ``SETUP_MARGIN`` of 0.1 ns at placement, clock
  tree and global route does not cover the 0.2 ns or more that this path
  loses between the estimate and extraction, so a larger margin on these
  paths would keep the routed repair from being the step that closes them.
- Floorplan or RTL. Placing the lanes' output stage nearer the burst memory
  column shortens the 3.1 ns of repeaters, and registering the write word
  once more near the banks splits the 1.7 mm over two cycles. Both change
  the layout everywhere, and the extra register adds a cycle of latency
  that the specification and the bench must accept.

None of this fits a metal revision, because the paths are set by cells
and the clock tree, which a metal revision keeps.

Not established
---------------

- That ``max_length7034`` comes from the macro trunk's clock-net repair
  rests on its name and on that repair being the only one in the stage
  log that reports long wires. Its insertion was not seen on its own, and
  where the other 80 of the 96 buffers went was not traced.
- The fanout net at the end of the carry chain was taken from the path
  reports (eight loads on each ``buf_1``). Which RTL signal it is (the
  halving saturation's select is likely) was not checked in the netlist.
- The shift, capture and fast figures other than those above were not
  read, and the capture mode was not traced (sign-off gives it the shift
  mode's figure, +3.836 ns).
- The fast-corner hold margins quoted for the clock delay were read with
  the flow's fast libraries, sign-off's fast extraction and one session a
  mode. The effect of a delay on them is an estimate, not a run.
- The late-ECO chip was not traced. Sign-off gives it the same +0.152 ns.
