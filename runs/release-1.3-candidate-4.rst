Release 1.3: sign-off of the mended RTL
=======================================

This record gives the release run of 822a274, the first run that took the
RTL of 48c30b0 and d376a9c (README, "RTL after the freeze") through
sign-off on all three layouts, the fix that the metal revision needed
on the way (99b1d71), and the late ECO's sign-off run again alone on the
same build. The run of 6c2e3ae before it is in
:doc:`release-1.3-candidate-3`.

How the run was made
--------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clone of
822a274 beside the specification's limits, started at 22:28 on
24 December 2026. Its build folder, under ``/var/cache``, was a copy of the
build folder of the 6c2e3ae run, and the build takes a file's date from
its content (``scripts/content_mtimes.py``). 822a274 changes only
``flow/eco.tcl`` against that run, so make redid the base from its first
ECO round on, and the late ECO and the metal revision from their start.
Synthesis, placement, the clock tree and routing were the 6c2e3ae run's.
The base's ECO rounds came out as before, and its GDS is byte for byte
the GDS of the 6c2e3ae run (same MD5). The base GDS was written at 23:01
and the late ECO's at 23:31.

The metal revision stopped in its routing stage (below). After 99b1d71,
the clone was brought to that commit, and ``make signoff-metal
SIGNOFF_ARGS=--record THREADS=8`` (the recipe that ``make signoff`` runs
for it) rebuilt the metal revision from its routing stage in the same
build folder at 01:00 and signed it off. Its sign-off waited on the
base's slot, as in every release run (FL-5).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Own checks of ``make signoff``
   * - base ``dda_chip``
     - SIGNOFF OPEN: 28 passed, ``routing:top_layer`` open (the tool row,
       the same 56 bond-pad ports); ``drc`` with the extra rules passed in
       8,055 s and ``lvs`` 25 of 25 in 3,106 s
     - all passed: scan (chains of 1,974 flip-flops each), four-state, em
       (worst 0.679 of the limit), targets, floorplan, clock-tree (118
       gated groups within -0.071 to +0.072 ns at slow and -0.039 to
       +0.034 ns at fast, 8,043 sinks), power-groups
   * - late ECO ``dda_chip_eco``
     - SIGNOFF FAIL: 28 passed, ``routing:top_layer`` open, ``rtl``
       failed (below); ``frozen`` 7 of 7, ``drc`` in 8,460 s and ``lvs``
       passed. Run again alone on the same build (below): SIGNOFF OPEN,
       29 passed, only ``routing:top_layer`` open
     - all passed: scan (1,974, 1,974, 1,974 and 1,982), four-state, em
       (0.680), targets, region (``ECO REGION PASS``, 186 new cells, all
       in the stack channels), clock-tree (-0.072 to +0.072 ns at slow),
       power-groups
   * - metal revision ``dda_chip_metal``
     - SIGNOFF OPEN: 29 passed, ``routing:top_layer`` open; ``frozen`` 12
       of 12, ``rtl`` 7 of 7 in 2,199 s, ``drc`` in 8,956 s and ``lvs`` 25
       of 25 passed
     - all passed: scan (the late ECO's chains), four-state, em (0.680),
       targets, clock-tree (-0.072 to +0.072 ns at slow, -0.040 to
       +0.033 ns at fast), power-groups, the timing comparison and the
       XOR

Figures of the base from sign-off (``runs/signoff.csv`` rows of this
run): setup +0.504 ns at slow, hold +0.075 ns at fast (the worst over
``func``, ``shift`` and ``capture``), 60.36 mW on the workload at typical
(goal 65 mW), static drop 0.80%, 57,845 synthesized cells and 54,062
logic cells, 54.5% of the core, 4.145 m of wire, no DRC or router
violation, latency 13,697 cycles. Setup thus reaches release 1.0.1's aim
of +0.45 ns. The late ECO has the same setup and hold, 60.41 mW, 186
cells added and 434 nets rerouted (at most 200 and 450), and no base cell
removed, resized or moved. The metal revision has the late ECO's setup,
hold and power, 4 nets rerouted and no cell added, removed, resized or
moved.

The late ECO kept every base cell
---------------------------------

822a274 holds every base cell, and every net without a pin of an ECO
cell, as dont_touch through the late ECO's ``repair_design`` and
``repair_timing -setup``. Its first round held 133,477 cells and nets,
found two slew violations and mended them on ECO nets with two buffers;
the second changed nothing. ``frozen`` passed with 7 of 7 items, where the
6c2e3ae run had failed on a base buffer that ``repair_design`` resized
and legalization moved.

The late ECO's ``rtl`` check
----------------------------

The late ECO's ``rtl`` failed after 4,830 s on two items: 351 of 7,884
registers' next states and 12 of 2,288 macro inputs differ from the RTL.
The names it gives are lane 1's sixteen copies of ``select_2``, which
found no partner, the address bits 6 to 9 of lane 1's two stack macros
that they drive, the top bits of the FIFO's Gray pointers and, behind
them, registers of ``detect_stack``, the retracker and the twiddle
generator. Its folder shows that sign-off read the RTL as written first,
as it did for the base and the metal revision (both passed ``rtl`` in this
run, in 2,088 s and 2,199 s), and about 66 minutes later read it again
with Yosys's coarse synthesis, which merges equal registers such as the
``select_2`` copies; the items above come from that second reading. The
candidate run of ec1796d failed the same way on the same registers, on a
machine short of memory, and passed when ``rtl`` ran again alone on the
same build. Here the late ECO's sign-off ran beside the base's drc and
the metal revision's build, with a load average of 8 to 20.

``signoff run signoff/dda_chip_eco.toml --only rtl -j 4`` on the same
build, started at 02:01 beside the metal revision's sign-off and two
strict antenna runs: ``PASS rtl 7 of 7 items passed, 427 s``, with 316 of
26,278 compare points on random cycles. It read the RTL as written only.

A second full sign-off of the late ECO, ``make signoff-eco-run
SIGNOFF_ARGS=--record ECO_THREADS=4`` in the same clone, started at 02:26
beside the metal revision's sign-off. By 03:55, 24 checks had passed
(``frozen``, ``equiv``, ``slack``, ``electrical``, ``power`` and ``lvs``
among them) and ``routing`` was open on the tool row; ``rtl`` had read
the RTL as written only and was still running, and so were ``drc``,
``ir``, ``gatesim`` and ``mutants``. The session landed before it ended,
which stops it, so it gives no verdict.

The late ECO's netlist comes from the patched RTL of the same commit (its
``equiv`` against that synthesis passed), and the metal revision, whose
netlist is the same synthesis with two ID bits moved, passed ``rtl``.
The cause of the second reading is not traced; sign-off's help says only
that either check can take over an hour to fail on a large design.

The late ECO's sign-off run alone
---------------------------------

At 05:20 on 25 December 2026 the next session ran ``make signoff-eco-run
SIGNOFF_ARGS=--record ECO_THREADS=8`` (the recipe that ``make signoff``
runs for the late ECO) in a new clone of 35c5dda, on the same build
folder, with nothing else running. 35c5dda differs from 822a274 in
documents, the proof files and ``flow/metal_route.py`` only, and ``make -n
late-eco`` found nothing to do, so the late ECO's database, netlist and
GDS are those of the run above. It ended::

    SIGNOFF OPEN dda_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

``rtl`` passed 7 of 7 in 2,106 s, with 316 of 26,278 compare points on
random cycles, and its folder shows one reading of the RTL, as written.
``frozen`` passed 7 of 7, ``lvs`` 25 of 25 in 2,922 s, ``drc`` 3 of 3 in 7,658 s,
``mutants`` 2 of 2 and ``routing`` 5 of 6 with only ``top_layer`` open,
the tool row. The load average stayed between 2 and 8 and at least 19 GB
of memory stayed free. The late ECO's own checks after it all passed: scan (1,974, 1,974, 1,974
and 1,982), four-state, em (0.680), targets, region (``ECO REGION
PASS``, 186 new cells), clock-tree (118 gated groups within -0.072 to
+0.072 ns at slow and -0.040 to +0.033 ns at fast, 8,051 sinks) and
power-groups (60.41 mW).
The run wrote the late ECO's figures into ``runs/signoff.csv``; they equal the rows that the failed run had written.

The late ECO's ``rtl`` has now passed each time that it ran with the
machine lightly loaded (alone, and in this run), and failed in both full
release runs in which it ran beside the base's DRC and the metal
revision's build. The cause is not traced: nothing in this run shows why
the loaded runs read the RTL a second time, so ``make signoff`` is
unchanged and this stays a listed weakness of the release run.

The metal revision's route
--------------------------

The metal stage moved ``_92851_/A1`` from ``high[0]`` to ``low[0]`` and
``_92786_/A1`` from ``low[1]`` to ``high[1]``. Its routing session, which
routes the changed nets alone with every other net held as special
wiring, left one Metal2 spacing marker after 60 iterations, between the
new route of ``low[0]`` into ``_92851_/A1`` and ``_43400_`` on the same
gate's B1, and the build stopped (``FAIL 0 antenna ratios violated and 1
routing violations``). The marker's box ran from x = 1699.40 to 1699.58 um,
but ``_43400_``'s Metal2 wire ends at 1699.30 um in the layout (0.28 um
from the new via's Metal2, where 0.21 um is the rule). The router extends
each end of a special wire's box by half its width, so every held wire
stood 0.1 um longer at each end than the wire it stood for. 99b1d71
shortens each held box by half its width at both ends (a box shorter
than twice its width stays whole, which errs on the safe side). The same
routing session then ended with no violation in its first iteration, and
``low[0]`` took the access point at y = 2334.36 um that ``high[0]`` had
used in the late ECO's own route.

The rebuilt metal revision routed ``high[1]`` in 8.0 um and ``low[0]`` in
6.0 um on Metal2 and Metal3, with no routing or antenna violation, and
added, removed, resized or moved no cell. Its timing comparison against
the late ECO, on the flow's extraction of each, passed: every clock pin
moved by 0.1 ps or less, the two ``tx_word`` endpoints that the changed
nets reach kept their slack, and the 1,386 endpoints behind nets coupled
to them moved by 3.7 ps at most at slow and 1.4 ps at fast (5 ps
allowed). The XOR against the late ECO's GDS found no difference on the
43 layers outside the metals (``BASE LAYER XOR PASS``).

Other checks of this run
------------------------

- ``make handoff``: ``HANDOFF COMPLETE: 37 files``, with the Liberty
  check passed on 9 files.
- ``make handoff-parasitics``: passed on all nine SPEFs. Each leaves 72
  driven nets without ``*D_NET`` (56 pins joined by abutment at the pads
  and 16 tie nets without loads, the unused cell of each ID pair) and 396
  unconnected spare-cell outputs.
- The kit's antenna deck made strict (``make metal-antenna-deck``): 10
  items on the metal revision's GDS and 10 on the late ECO's, the same two
  gates of one net at (705.76, 1590.0) and (705.76, 1591.8) um, counted
  once for each layer from Metal3 up, at a cumulative ratio of 206.2 up to
  Metal3 (limit 200, without a diode; ratios up to 220 may stand). The
  net is none that the metal revision changes, so the items come from the
  base layout. The target ran the two decks one after the other here, and
  its late-ECO run was stopped as a duplicate of a run by hand of the same
  deck on the same GDS, started earlier, whose count is the one given.
- Pictures: ``make picture-routed``, ``make late-eco-picture`` and ``make
  metal-picture`` from this run's databases (``runs/layout.png``,
  ``runs/layout-eco.png``, ``runs/late-eco-channel.png``,
  ``runs/layout-metal.png``).
- The clock tree is the 6c2e3ae run's. At its stage
  (``reports/cts_tree.txt``) 11 cells exceed the tree's own slew target
  of 0.2 ns at their loads (worst 0.393 ns at a macro-trunk ``buf_16``),
  one ``sg13g2_dlygate4sd3_1`` (``hold7420``) sits in the tree, and the
  register clock pins reach 0.150 ns at worst; sign-off's ``electrical``
  passed 28 of 28 on all three builds.

Function checks after the run's commit
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - late ECO function sign-off (``signoff run
       signoff/dda_chip_eco.toml --only lock,design,bench,coverage,mutants
       -j 4``)
     - 822a274 (366bfcf records it)
     - lock 2/2, design 14/14, bench 17/17, lines 99.194%, branches
       98.844%, mutants 29 of 30 and 17 of 20; the ECO's ``detect_stack``
       unit bench fails on survivor 4 (``level_product[10]`` stuck at 1)
   * - ``make proof``
     - 971baea
     - ``PROOFS PASSED``, with the new ``command_queue`` and
       ``command_queue_cover`` tasks

The locked bench cannot reach ``fe_cmd``'s queued path, which is why
coverage stays below release 1.2's. Its stimulus player ends each command
before it starts the next, so an ADC reset, a ``CTRL`` write over SPI
that acts about 240 cycles after it starts, comes at the earliest some 600
cycles after the start that it should follow, while the queue needs the
second command within about 9 cycles of the first. A case written for
it from the model (the start of one burst aborting another, then an ADC
reset aborting the new burst) passed but covered nothing new and did
not fail on the ``fe_cmd`` before d376a9c, so it was not added. A
throwaway copy of the chip bench that sends the ``CTRL`` write and the
start echo together reached the queued path with the reset 1 to 8 cycles
after the accept, and both frames came out right; on the old ``fe_cmd``
it failed at two of the three spacings tried. That copy is not part of
the repository.

Not run
-------

``make late-eco-digest``, since this run is not a release; CI on the
commits after 822a274 (the stop's CI runs it on the landing). No release
run has signed off the three builds in one ``make signoff``: the late
ECO's sign-off that ended OPEN is the run alone above.
