Release 1.2
===========

Release 1.2 of Dutar-DDA is 389922e. It gives the late-ECO chip its own
``ID``, 0xDDA2, as a metal-only change on the late-ECO database of release
1.1. Two spare gates of lane 1's stack channel take the change, five nets
are routed again, and no cell is added, removed, resized or moved. The
base chip keeps 0xDDA1, and the base and late-ECO builds are those of
release 1.1, rebuilt unchanged. From this release the late-ECO chip is
handed off as its metal revision, ``dda_chip_metal``.

The release run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of 389922e beside the project's folder, with an empty build
folder and nothing copied or pulled into it, on 23 December 2026. It
started at 05:22 and ended at 07:36 (2 hours 14 minutes). Its last line was:

::

    SIGNOFF RUN: base SIGNOFF OPEN, late_eco SIGNOFF OPEN, metal SIGNOFF OPEN, own checks passed

Verdicts
--------

The base flow ran at 8 threads, the late ECO's layout and sign-off at 6
beside the base sign-off, and the metal revision's stage (6 threads) and
sign-off (6 threads) beside the late ECO's sign-off. Two earlier release
runs of this session, of 31d006e and a0b7717, were stopped during the base
flow, once the development build showed the routing fault and the missing
pending row that "Checks seen to fail" describes.

.. list-table::
   :header-rows: 1

   * - Build
     - Verdict
     - Checks
     - Setup, hold (ns)
     - Power (mW)
     - Own checks
   * - base ``dda_chip``
     - SIGNOFF OPEN
     - 28 passed, ``routing:top_layer`` open
     - +0.152, +0.081
     - 61.20
     - scan, four-state, EM 0.684, targets, clock tree, power by group
   * - late ECO ``dda_chip_eco``
     - SIGNOFF OPEN
     - 29 passed, ``routing:top_layer`` open
     - +0.152, +0.078
     - 61.24
     - the base's and the region check
   * - metal revision ``dda_chip_metal``
     - SIGNOFF OPEN
     - 29 passed, ``routing:top_layer`` open
     - +0.152, +0.078
     - 61.24
     - scan (chains of 1,955, 1,955, 1,955 and 1,964), four-state on the
       twice-patched RTL, EM 0.685, targets, clock tree (7,975 sinks),
       power by group, digest, timing comparison, XOR

The base and late-ECO rows of ``runs/signoff.csv`` equal release 1.1's
row for row. The metal revision's differ from the late ECO's only in the
synthesis (58,377 cells for the twice-patched RTL, 58,382 for the late
ECO's), in hold (+0.078201 ns against +0.078044 ns), in power (61.2394
against 61.2389 mW) and in wire length (4,145,220 against 4,141,720 um).
Its ``frozen`` (12 of 12) and ``goals`` (16 of 16) pass with 0 cells
added, removed, resized or moved and 5 nets rerouted. ``equiv`` passes
against the synthesis of the twice-patched RTL, ``rtl`` against that RTL,
``gatesim`` runs the bench on the metal revision's netlist (24 of 24, so
``ID`` reads 0xDDA2 through the spares), and DRC and LVS pass.

``make -j 3 handoff THREADS=2`` in the same clone, once the metal
revision's GDS was written, built all 37 views and ended with
``LIBERTY CHECK PASSED: 9 files read by Yosys`` and ``HANDOFF COMPLETE: 37
files``. ``make handoff-parasitics`` passed on all nine SPEF files.

Base layers of release 1.1
--------------------------

The release-1.1 late-ECO GDS is not kept, so its base layers were
recorded from a rebuild. ``make signoff SIGNOFF_ARGS=--record THREADS=8``
in a fresh clone of a17c0dd on this machine (02:40 to 04:55) gave a
``runs/signoff.csv`` equal, row for row, to the one that the release-1.1
run recorded. ``scripts/base_layers.py digest`` then wrote
``signoff/late_eco_base_layers.tsv`` from that build's late-ECO GDS: 43
layers, every one but the drawing and fill datatypes of Metal1 to Metal5
and every datatype of Via1 to Via4. The metal pins, texts and the SRAM's
resistor marks on Metal1 to Metal3 stay in the digest.

In the release run, the metal stage checked the rebuilt late-ECO GDS
against that file before it started, and the XOR of the metal revision's
GDS against the rebuilt late-ECO GDS ran after the stream-out:

::

    43 layers in the GDS, 43 in the digest, 0 differ; 194 s, peak memory 362 MB (main), 1037 MB (largest worker)
    BASE LAYER DIGEST PASS
    43 layers compared, 0 differ; 199 s, peak memory 1029 MB (main), 995 MB (largest worker)
    BASE LAYER XOR PASS

Both checks were seen to fail on bad inputs (``make base-layers-test``,
24 cases on a window of the base chip's GDS): an added Activ shape, a
removed GatPoly shape, a changed Metal1 text, an added Metal3 pin and an
instance moved by 5 nm each fail them, and a copy with another hierarchy
and shape order, or with Metal3, Metal2 fill and Via2 shapes added, passes.
The XOR of the base chip's GDS against the late ECO's fails on nine layers,
all inside the ECO strips.

The change
----------

``CHIP_ID`` feeds the read-value mux in front of ``tx_word``, and
synthesis folded the constant into that logic. The stage
(``flow/metal_eco.py``) finds the register ``tx_word[b]`` by name, takes
the cone of combinational cells behind its data input, and simulates the
cone bit-parallel from the cells' Liberty functions on 8,192 vectors: every
one of the 128 frame addresses 16 times, the rest random with ``ADDR_ID``
in a quarter. It finds the load enable (``read_request``) as the one leaf
that holds the register when it is low. No net of the netlist decodes
``ADDR_ID`` alone (200 nets depend only on ``frame_addr``, none is high or
low at 0x00 only), so the added term is found in the cones themselves.

.. list-table::
   :header-rows: 1

   * - Bit
     - Cone
     - Change
     - Found
   * - ``tx_word[0]`` (1 to 0)
     - 238 gates, 55 leaves
     - ``_93180_/B`` (``nand3_1``) leaves ``_42767_`` for a constant 1
     - the only cone pin that drops the term when tied
   * - ``tx_word[1]`` (0 to 1)
     - 214 gates, 54 leaves
     - ``_93098_/B1`` (``o21ai_1``) takes ``and2(_43507_, _42767_)`` in
       place of ``_43507_``, which forces it low at ``ADDR_ID`` only
     - 31 ways through 20 cone pins; the one whose nets into the spare
       its own drivers can take to the spare within 1.5 ns at slow

The constant 1 comes from the spare ``inv_1`` of lane 1's group 01, whose
input stays on its tie. The added term takes the spare ``and2_1`` of group
08, whose two inputs leave their tie net, which then drives six inputs.
Both spares lose ``dont_touch`` and keep their names. ``_42767_`` is the
select in both places: it loses ``_93180_/B`` and gains the ``and2``, so it
still drives five inputs. The stage simulated all 16 ``tx_word`` bits of
the patched netlist on the same vectors: bits 0 and 1 read 0xDDA2's bits
at ``ADDR_ID`` and nothing else changes.

Each spare drives its wire back alone, without a ``buf_2``. The stage
looks up the driver's transition at slow in its Liberty table for the
wire it will get (0.19 pF per mm, the median of the late-ECO database's
signal nets over 600 um in the flow's extraction, pins included, over the
Manhattan length plus 5%). It expected 0.96 ns for the ``and2`` and
1.37 ns for the ``inv``, and a repeater goes in only above 1.5 ns. The
same model ruled out 30 of the 31 ways to add the term, because the
existing drivers of their nets into the spare (``nor2_1``, ``a21oi_1``,
``nand2_1`` with more wire) would have to pull over 1.5 ns.

Wires
-----

The five changed nets were routed in two scratch sessions from the
patched DEF, each with every other net held as special wiring: first the
two nets that the spares drive and the freed tie net (up to Metal4, no
Metal5), then the two nets into the spare (up to Metal5, with Metal4 kept
out of a band around the far gate). Each session ended with no routing
violation and no antenna violation, and the wires were spliced into the
patched database (``reports/metal_wires.tsv``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Length (um)
     - By layer (um)
     - Vias
   * - ``_42767_`` (select)
     - ``_92346_`` (``inv_1``)
     - 5
     - 999.4
     - Metal2 10.9, Metal3 4.3, Metal4 655.1, Metal5 326.1
     - 24
   * - ``_43507_`` (into the ``and2``)
     - ``_93097_`` (``nand2_1``)
     - 1
     - 736.8
     - Metal2 4.6, Metal3 1.4, Metal4 446.9, Metal5 282.7
     - 8
   * - ``metal_id1_and2``
     - ``spare_lane1_group08_and2_1``
     - 1
     - 754.6
     - Metal2 7.1, Metal3 291.4, Metal4 456.1
     - 8
   * - ``metal_id0_high``
     - ``spare_lane1_group01_inv_1``
     - 1
     - 1,090.3
     - Metal2 2.2, Metal3 434.8, Metal4 652.7
     - 8
   * - ``spare_lane1_group08_low1`` (tie, two pins freed)
     - ``spare_lane1_group08_tie1``
     - 6
     - 18.9
     - Metal2 10.5, Metal3 7.7
     - 12

The first session held 67,124 nets with 1.94 million shapes, among them
113,762 patches of the detailed router that the wire iterator does not
give and that the session reads from the DEF. Its detailed route went from
8 violations to none, the second's from 4 to none.

Timing before and after
-----------------------

The stage timed the late-ECO database and the metal revision at slow and
at fast, each on the flow's extraction of its own routes, one corner a
session (``reports/metal_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - setup through ``_93098_/B1``, the new path (ns)
     - +3.803
     - +1.411
     - 
     - +6.792
   * - hold through ``_93098_/B1`` (ns)
     - 
     - +3.047
     - 
     - +1.042
   * - worst slew on the changed nets (ns)
     - 
     - 1.021
     - 
     - 0.357
   * - ``tx_word[0]`` setup, hold (ns)
     - +1.280, +0.716
     - +1.282, +0.716
     - +6.715, +0.259
     - +6.715, +0.259
   * - ``tx_word[1]`` setup, hold (ns)
     - +0.975, +0.753
     - +0.975, +0.753
     - +6.640, +0.269
     - +6.640, +0.269
   * - largest clock arrival change (ps)
     - 
     - 1.5
     - 
     - 0.5

The figures before the change are those of the late-ECO database, which
the plan reads: +3.803 ns through ``_93098_/B1`` and +3.048 ns through the
select's driver ``_92346_/Y``. After it, the worst path through
``_93098_/B1`` runs from the select through the spare ``and2`` (+1.411 ns),
so the detour to lane 1 and back cost that path 1.64 ns. The worst setup
of ``tx_word[1]`` is on another path and did not move. The worst
slew is at the ``and2``'s A input, at the end of ``_43507_``: 1.021 ns
against the plan's estimate of 1.40 ns.

Every clock pin (7,975) kept its arrival within 1.5 ps at slow and 0.5 ps
at fast. Every endpoint that neither the changed nets nor their coupled
neighbours reach (16,992) stayed within 5 ps. The new wires couple to 201
nets, up to 22 fF on one, and 1,129 endpoints lie behind those nets. The
largest move among them is the retracker divider's ``divisor[28]`` to
``divisor[31]``, 136 ps less setup slack at slow (4.61 to 4.48 ns), and the
least slack among them is 0.36 ns at slow and 0.11 ns of hold at fast.
The plan asked for no change beyond the extraction's noise at any
endpoint. That cannot hold for a net that a new wire runs beside, so the
comparison judges those endpoints by their slack and lists them, and
holds only the others to the noise. ``make metal-compare-test`` shows the
comparison failing on a clock arrival 10 ps later, an unreached endpoint
10 ps worse in setup or in hold, a reached endpoint or a coupled one below
zero, a changed net's slew at 1.6 ns and an endpoint timed on one side
only.

What the spares served
----------------------

The change used two of the 296 unused spares and none of the eight
``buf_2``. Every spare lies in the stack channels, and the lane 1 strip is
the nearest to ``reg_file``, so every connection runs about a millimetre
there and back: 3.6 mm of new wire for two gates, 1.1 mm of it for a
constant. What the spare plan could not serve, as input to the next
full-layer release:

- A change whose nets into the spares have weak drivers. The spares' own
  outputs hold a millimetre within the slew target, but a net that a
  ``nor2_1`` or an ``a21oi_1`` drives does not, and no spare lies near the
  logic to repeat it. Here only one of 31 ways passed.
- Any change of state: the plan has no spare flip-flop, so a new register,
  a pipeline stage or a reset value cannot be made in metal.
- Timing-critical logic: the detour cost the new path 1.64 ns (3.05 to
  1.41 ns of setup at slow from the select), which only a path with about
  2 ns to spare can give.
- Constants near the logic: there is no tie cell or spare outside the
  channels, so even a constant costs a millimetre of wire and a spare.
- Antenna protection: no diode can be added, so each long net must reach
  its far gate from its top layer, which took two routing sessions and
  keep-outs here.

A full-layer release would put a few spare groups, with tie cells, a
``buf_4`` and a pair of scan flip-flops, beside the register file and the
other control blocks.

Checks seen to fail
-------------------

- The stage's routing and antenna checks failed the first development
  runs: a held clock net's Metal2 over a spare ``buf_2``'s output (a
  short the router could not clear in 60 iterations), and a
  ``nor2_1``-driven select whose Metal4 leg to the spare left the local
  gates at a ratio of 262 against 200 at Metal4 before the driver joined
  on Metal5.
- Sign-off's ``routing`` check and the DRC's M2.b found a Metal2 spacing
  fault (``_42767_`` 0.17 um from ``_42830_``) on a development build
  whose held nets had lost the router's patches; the fix holds them, and
  the fixed development build passed ``routing`` (but for the tool item)
  and ``drc``.
- On the release run's build, the scripts of ``make metal-compare-test``
  and ``make metal-plan-test`` ended ``METAL COMPARE TEST PASS`` (seven
  changed tables failing, the tables as built and a coupled endpoint 20 ps
  worse passing) and ``METAL PLAN TEST PASS`` (the plan as built passing,
  the dropped pin left on its net failing the 16-bit check, and a ninth
  input on the freed tie failing the fanout check). Both targets came
  after 389922e and were run from the later commit's scripts.
- Sign-off's ``frozen`` failed on the development build while its
  ``layers`` listed Metal1 to Metal5, which are the layers it holds, not
  the ones it frees.
- The development sign-off ended FAIL rather than OPEN on
  ``routing:top_layer``, because ``signoff/pending`` had no row for
  ``dda_chip_metal``; the row was added before the release run.

Open points of release 1.1
--------------------------

- The worst setup paths of release 1.1 are named in
  :doc:`release-1.1-setup`: lane 0's ``t_real_3`` into the burst write
  register, with 0.27 of the 0.30 ns fall on the clock behind a wire-length
  repeater. The plan's claim that the stack's read-modify-write loop is
  the tightest path is no longer true; it ranks 22nd (+1.433 ns).
- The eight branch-coverage misses are traced in
  :doc:`release-1.1-coverage`.
- ``make gating-proof`` and ``make freeze-equiv`` ran in the release
  clone at the start of the release run: ``GATING PROOFS PASSED`` (the
  seven gated modules proved, the 15 seeded wrong enables each failing as
  they must), and ``fft_engine`` proved equal to its freeze version.
- The known defects of the flow stay as they are, since this release
  must rebuild release 1.1 exactly: ``mend_hold`` passes its margin in
  seconds, six ``buf_4`` clock leaves drive nothing, the gated branches are
  balanced at slow only, and the tree's 1,214 ``buf_16`` are not sized
  down.

What was not run or is open
---------------------------

- ``routing:top_layer`` stays a tool item for all three builds
  (``signoff/pending``), the same 56 bond-pad ports.
- The kit's strict antenna deck (``make metal-antenna-deck``) ran on the
  metal revision's GDS of the development build, whose DEF and wires equal
  the release run's (compared file for file), since the release window had
  no room for its 40 minutes. It reports 28 items at three gates: two
  inputs of the burst memory's banks 0 and 2 (cumulative ratios 207 and
  250 up to Metal3) and one gate at (1768, 2545) um (134), all on nets
  that the metal revision does not touch, so they come from the late-ECO
  layout of release 1.1. None lies on a changed net. The run on the
  late-ECO GDS for comparison was stopped for time and is not recorded,
  and the first run on the metal GDS lost its report, because the target
  gave the deck relative paths; the target now passes absolute ones.
- The plan's wording for the timing comparison (no change beyond the
  extraction's noise at any endpoint) is not met for the 1,129 endpoints
  behind coupled nets, which are judged by their slack instead.
- The slew model of the plan is an estimate (0.19 pF per mm); the
  extracted slews are below it (1.021 ns where it expected 1.40 ns).
- The kit's extra DRC rules are not run (over 10,000 cells).
