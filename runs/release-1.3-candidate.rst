Release 1.3: candidate run of b861c52
=====================================

The first release run of release 1.3 was made on b861c52. It built all
three layouts and ran every check of the ``signoff`` command on them,
with the kit's extra DRC rules, and every own check of ``make signoff``.
Each build failed one rule of the kit's main density deck, ``M1Fil.h``
(Metal1 with its fill at least 25% in every 800 um window), in the same
two windows of the logic column. Everything else passed, but for the
bond-pad tool row. b861c52 is therefore not released; the cause is fixed
on main (ed38cf0) and the release run is to be made again on the fixed
commit. What follows is what this run showed.

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
b861c52 on 23 December 2026, with an empty build folder and nothing copied
or pulled into it. The first invocation (15:25) built the base chip to its
GDS in 62 minutes and started the late ECO. Its base sign-off then read
``N/A lock: there is no ../shared/lock``, because the clone lay in a
folder without the specification's limits beside it. That invocation was
stopped two minutes into the base sign-off (16:29), the limits' folder
was linked beside the clone, and the same command ran again in the same
clone at 16:30. It found the base build up to date (nothing rebuilt; make
reads the inputs' content), resumed the late ECO at its ECO rounds, and
ran every sign-off, with ``lock`` passing on all three builds.

The base GDS is byte for byte the GDS of the integrated development run
(``runs/release-1.3-development.rst``), which ran the same flow at the
same thread count. The late ECO's layout and sign-off ran at 6 threads
beside the base sign-off; the metal revision's sign-off waited on the
base's lock and then ran at 8 threads, so no more than two builds ran
their DRC at once (FL-5). The second invocation ended at 18:59 with
``SIGNOFF RUN FAILED: base late_eco metal (base SIGNOFF FAIL, late_eco
SIGNOFF FAIL, metal SIGNOFF FAIL)``; the own checks of all three builds
passed. The base sign-off ended at 17:29 (DRC 3,640 s), the late ECO's at
17:49 (DRC 4,040 s) and the metal revision's, which started when the
base's ended, at 18:57 (DRC 5,240 s): three and a half hours from the
first start, with the DRC of the extra rules the longest item of each
sign-off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Build
     - Verdict
     - Checks
     - Setup, hold (ns)
     - Power (mW)
   * - base ``dda_chip``
     - SIGNOFF FAIL
     - 27 passed; ``drc`` failed (``M1Fil.h``, two windows);
       ``routing:top_layer`` open
     - +0.277, +0.081
     - 59.71
   * - late ECO ``dda_chip_eco``
     - SIGNOFF FAIL
     - 28 passed; ``drc`` failed (``M1Fil.h``, the same two windows);
       ``routing:top_layer`` open
     - +0.279, +0.081
     - 59.76
   * - metal revision ``dda_chip_metal``
     - SIGNOFF FAIL
     - 28 passed; ``drc`` failed (``M1Fil.h``, the same two windows);
       ``routing:top_layer`` open
     - +0.279, +0.081
     - 59.76

The DRC ran 863 rules on each build (591 in release 1.2): the main deck,
the density deck and the extra rules. The extra rules found nothing on
any build (decks ``extra0`` to ``extra5``, 0 markers), so the filler-space
markers of release 1.2 (``runs/release-1.2-extra-rules.rst``) are gone.
The 1,036 markers where a bond pad meets its I/O cell lie inside the
kit's cells, which sign-off reads as black boxes, and are not counted, as
in release 1.2.

The density failure
-------------------

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Release 1.2
     - b861c52
     - Fill of ed38cf0 on the same layout
   * - (1200, 1600) to (2000, 2400)
     - 25.26%
     - 24.94%
     - 34.72%
   * - (1200, 2000) to (2000, 2800)
     - 25.23%
     - 24.70%
     - 34.40%

The windows cover the logic column between the west and east macros.
Release 1.2 passed them by 0.26 and 0.23 points. The new clock tree uses
buf_8 where release 1.2 used 1,201 more buf_16, and the flow inserts
about half as many hold cells, so there is less cell Metal1 in the logic
column, and the margin went.

The cause is the fill. Its Metal1 passes were meant to put squares into
the 2.5 um band between the rails of the filler cells, but they placed
almost none there (fill made 1.1 and 1.4 points of the two windows).
KLayout's ``fill_region`` hands back the pieces of space that a pass
could not fill at all apart from what its tiles left of the others, and
``flow/fill.py`` passed only the latter on. So the first Metal1 pass, of
4 um squares, dropped every filler band, and the later passes never saw
them. ed38cf0 passes both on. Rebuilt from this run's routed base with
that fix (the GDS stage alone, in a development build), the two windows
read 34.72% and 34.40%. Metal1 fill rose from 214,028 to 422,891 squares;
the other layers are as before but for 57 more TopMetal2 squares.
Sign-off's ``drc`` on that GDS passed, the density deck and the extra
rules included (see the last section for what it did not cover).

Two attempts that changed the patterns first (per-piece origin for the
1.2 um and 1.0 um passes, then 2 um squares and 1 by 2 um bars in the
bands) reached only 25.17% and 25.18% in the first window, which is how
the dropped pieces were found.

Before and after
----------------

Release 1.2's figures are from its release run (the build of 389922e),
this run's from its own reports. Setup, hold, power, cells and wire are
sign-off's (``runs/signoff.csv`` of each run); clock buffers, hold delay
cells and power by group are ``scripts/power_groups.py`` on sign-off's
power table; insertion delay is ``scripts/clock_tree.tcl`` on sign-off's
extraction; hold cells added are the flow's logs (``RSZ-0032``).

.. list-table::
   :header-rows: 1

   * - Figure (base chip)
     - Release 1.2
     - b861c52
   * - setup at slow (ns)
     - +0.152
     - +0.277
   * - hold at fast (ns)
     - +0.081
     - +0.081
   * - clock buffers ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_1`` /
       ``inv_1``
     - 1,214 / 514 / 592 / 237 / 16
     - 13 / 1,629 / 578 / 212 / 16
   * - ``clk`` insertion delay at slow, registers: mean, max (ns)
     - 3.019, 3.690
     - 2.862, 3.661
   * - ``clk`` spread at slow: free registers, gated registers, all
       sinks (ns)
     - 1.001, 0.344, 1.627
     - 1.063, 0.358, 1.882
   * - ``clk`` insertion delay at fast, registers: mean (ns)
     - 1.26
     - 1.16
   * - clock-pin slew at typical, worst (ps; at most 150)
     - 67.9
     - 123.5
   * - hold cells added: clock tree, global route, ECO rounds
     - 596, 570, 37
     - 463, 136, 9
   * - hold delay cells in the layout, their power (mW)
     - 1,357, 0.79
     - 1,131, 0.81
   * - spares (logic cells)
     - 288, in the stack channels
     - 398: the channels' 288 and a group of 11 kinds, two scan
       flip-flops and four ties at each of 10 units
   * - power (mW): all, clock tree, free-running flip-flops, other logic
     - 61.20, 10.34, 15.21, 10.91
     - 59.71, 8.78, 15.34, 10.82
   * - synthesized cells; logic cells in the layout
     - 57,899; 54,480
     - 57,512; 54,230
   * - wire length (m)
     - 4.134
     - 4.128
   * - DRC: main deck, density, extra rules
     - pass, pass, not run
     - pass, ``M1Fil.h`` 2, pass
   * - scan chains
     - 1,955, 1,955, 1,955, 1,956
     - 1,961, 1,960, 1,960, 1,960

The power by group is otherwise within 0.1 mW of release 1.2's: the
forwarded-clock pads 12.37 mW, the burst SRAMs 10.41 mW, the clock gates
0.19 mW. The clock tree's power fell by 1.56 mW with the smaller buffers,
and its clock-pin slew nearly doubled, within its limit.

Clock tree
----------

The stage's own checks on this run's tree (``logs/cts.log``,
``reports/cts_tree.txt``, ``reports/cts_gates.txt``): no clock cell
without a load, no cell joined to a register branch after the builder,
and the 118 gated groups within 0.064 ns of the free registers' mean at
slow and 0.040 ns at fast, on placement estimates corrected by the
global route. Eleven cells exceed the tree's own slew target of 0.2 ns at
their loads (worst 0.482 ns at ``wire6925``, a macro-trunk ``buf_16``);
the register clock pins reach 0.192 ns at worst. One
``sg13g2_dlygate4sd3_1`` (``hold7200``) sits inside the tree.

Setup at slow is +0.277 ns against the aim of release 1.0.1's +0.45 ns,
which is not reached. The worst path at sign-off runs from lane 1's
``t_imag_3[1]`` to ``bank_data[3][4]`` of the burst memory's write
register: its data path takes 8.86 ns, and its launch clock arrives at
2.906 ns against the capture's 2.608 ns at the OCV corners, of which
0.154 ns come back as reconvergence pessimism. At the clock-tree stage the
five worst paths (``reports/cts_worst_clocks.txt``) launched 0.27 to
0.44 ns after they captured: ``detect_stack``'s ``loc_1`` to ``req_read``
and ``req_add``, lane 0's ``t_real_3`` to ``bank_data``. What limits
setup is the lanes' path into the burst write register across about
1.7 mm, and the free registers' spread of 1.06 ns at slow, which puts
some launching registers late; the tree's new sizing moved neither.

Hold repair
-----------

``mend_hold`` works to its margin in ns and ``mend_eco_hold`` read every
path under its margin; neither added a cell in this run (``hold mending:
0 delay cells`` in each round), and the resizer's hold repair added 608
cells against release 1.2's 1,203. Hold at fast is +0.081 ns, as in
release 1.2, and setup keeps +0.277 ns of reserve.

Spares, chains and ID
---------------------

``scripts/check_floorplan.py`` ran on the routed base in ``make
own-checks`` for the first time, and passed: every unit's group
complete, within 100 um of its unit's centre of mass, four ties with 4,
7, 7 and 7 loads and seven free tie pins, the spare flip-flops on
``clk`` and ``scan_en`` in their chains. ``make own-check-faults`` (at
f2627b6, on this run's routed base) caught each of its six seeded faults.
The targets check counts 54,230 logic cells, 398 of them spares, and the
chains within one flip-flop (1,961, 1,960, 1,960, 1,960); the scan shift
simulation passed on the final netlist. No tie cell drives more than
eight functional loads (counted on the development run's database, whose
GDS equals this run's). One tie net (``_88975__29``, eight
``bank_data`` resets) also carries 12 antenna diodes.

The base reads 0xDDA1 in ``gatesim`` on its final netlist.

The late ECO and the metal revision
-----------------------------------

The late ECO added 186 cells (at most 200) and rerouted 447 nets (at most
450; 434 in release 1.2), with no cell removed, resized or moved, all new
cells in the stack channels (``ECO REGION PASS``), and ``frozen`` passed.
Its chains are the base's with the eight new registers in chain 3 (1,961,
1,960, 1,960, 1,968), and the scan flush passed.

The metal stage moved ``_92284_/A1`` from ``high[0]`` to ``low[0]`` and
``_92219_/A1`` from ``low[1]`` to ``high[1]``: four nets, no cell added,
removed, resized or moved, new wires of 5.0 and 6.0 um on Metal2 and
Metal3. Every clock pin moved by 0.1 ps or less, the 82 endpoints behind
coupled nets by 0.3 ps or less, and the 18,063 others stayed within 5 ps.
The XOR against this run's late-ECO GDS found no difference on 43
layers (``BASE LAYER XOR PASS``). Sign-off's ``frozen`` passed (12 of 12,
the base layers among them) and ``goals`` (16 of 16) with 0 cells added,
removed, resized or moved and exactly 4 nets rerouted; ``equiv``,
``rtl`` and ``gatesim`` passed on the metal revision, so ``ID`` reads
0xDDA2 on its netlist. The base-layer digest check did not run, since no
digest of a release-1.3 late-ECO GDS is committed yet.

The kit's strict antenna deck (``make metal-antenna-deck``) ran on this
run's metal-revision and late-ECO GDS: 10 items on each, the same two
gates of one net at (955.9, 1752.7) and (955.9, 1754.3) um, counted once
for each layer from Metal3 up, at a cumulative ratio of 201.5 up to
Metal3 (limit 200, without a diode). They lie on no net that the metal
revision changes, so they come from the base layout. Release 1.2's
metal GDS had 28 items at three gates, up to a ratio of 250.

Layout picture
--------------

``runs/layout.png`` is this run's routed base database (``make
picture-routed`` in the clone), without the supply nets and the top
metals. The fill of ed38cf0 changes only the GDS, so the picture stands
for the fixed commit's base too.

Hand-off
--------

``make gating-proof`` (``GATING PROOFS PASSED``, the 15 seeded wrong
enables each failing) and ``make freeze-equiv`` (``fft_engine`` proved
equal to its freeze version) passed in the clone after the run. ``make -j
3 handoff THREADS=2`` ended ``LIBERTY CHECK PASSED: 9 files read by
Yosys`` and ``HANDOFF COMPLETE: 37 files`` in 2.5 minutes, and ``make
handoff-parasitics`` passed on all nine SPEF files: the drivers without
parasitics are the 396 open spare outputs, 56 pad pins joined by
abutment and 16 tie nets without loads (the unused cell of each ID
pair).

What was not run or is open
---------------------------

- The fixed fill has been through DRC on the base and the late ECO only.
  Sign-off's ``drc`` (``signoff run --only drc -j 6``) on the GDS rebuilt
  with ed38cf0's fill from the development build, whose routed base
  database gives this run's GDS byte for byte, passed on the base (3 of 3
  items, 4,035 s) and on the late ECO (3 of 3 items, 3,962 s), with no
  marker in the main, density or extra-rule decks but the 1,036 bond-pad
  markers that are not counted. The metal revision's GDS with the new fill
  was not run, and no build with it has been through the rest of
  sign-off.
- ``routing:top_layer`` stays a tool item for all three builds
  (``signoff/pending``), the same 56 bond-pad ports.
- The setup aim of +0.45 ns is not reached (above).
- The gated groups are held within 0.1 ns at the clock-tree stage only,
  and release 1.3 asks for it on the chip. Measured after the run on the
  final database with sign-off's extraction, one corner a session, with
  ``flow/clock_checks.tcl``'s group offsets: at fast all 118 groups lie
  within -0.071 to +0.015 ns of the free registers' mean (1.184 ns), but
  at slow 50 groups arrive more than 0.1 ns early, -0.101 to -0.169 ns
  against a mean of 2.929 ns (25 in ``reg_file``, 21 in
  ``detect_stack``, 2 in the retracker, one each in ``fft_engine`` and
  ``wf_out``). Every offset at slow is negative (-0.008 to -0.169 ns):
  the free registers' mean arrives 0.100 ns earlier than the tree stage
  estimated (3.029 ns), and the gated groups moved less. This run's own
  clock-tree check did not hold the groups. From 908baea on,
  ``scripts/clock_tree.tcl`` does, and it fails on this database at slow
  with these 50 groups and passes at fast, so until the flow is fixed
  ``make signoff`` will report ``clock-tree`` failed on all three builds.
- The ID pairs sit beside the gate that reads each bit, not beside the
  ``tx_word`` registers (``runs/release-1.3-development.rst``).
- The late ECO's digest of release 1.3 is not taken, since this run is
  not the release.
