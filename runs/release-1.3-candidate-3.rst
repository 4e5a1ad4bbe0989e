Release 1.3: layout of the repaired sequencer, queue and threshold
==================================================================

Four faults of the RTL lost or garbled data on legal input: a dropped
burst start's echoes completed the partial burst that it met, a further
abort lost its retirements, a ``THRESHOLD`` write mixed two values in one
level, and two commands a few cycles apart lost the first or mixed both in
one command frame. 48c30b0 and d376a9c mend them (README, "RTL after the
freeze"), so the base chip has to be laid out again, and the late ECO and
the metal revision made again on the new base. This record gives the
function checks of the repair and the layout runs made in the session
that wrote it. No run of it reached sign-off.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - locked bench (``make bench``)
     - 48c30b0, d376a9c
     - 16 of 16 runs pass, latency 13,697 cycles; the stage "loop: start
       during an aborted stream", open before the repair, passes
   * - coverage and mutants (``signoff run --only
       lock,design,bench,coverage,mutants``)
     - d376a9c with the unit benches of b2a0c90
     - lines 99.19%, branches 98.84%; mutants 29 of 30 and 17 of 20 in
       control logic
   * - unit benches (``make unit``)
     - b2a0c90
     - pass; each new test fails on the RTL before the repair
   * - ``make proof``, ``make freeze-equiv``, ``make gating-proof``
     - e74dbad, 3e4a822
     - pass, with the repair applied to the old references; 15 of 15
       seeds fail their proofs; the new ``abort_queue`` task passes
   * - ``.ci/run`` in a clean clone, empty HOME
     - b2a0c90
     - pass, 27 min 36 s

Coverage went down from 99.9% of lines and 99.2% of branches, since the
locked bench never sends two commands a few cycles apart: ``fe_cmd``'s
queued path (lines 42, 43, 47, 68 and 70) is reached only by its unit
bench. The mutant draw's one new survivor, ``level_product[10]`` stuck at
1 in the retracker, needs a level whose low bits decide the crossing,
which the bench's powers never give. The ``detect_stack`` unit bench now
retires a weak burst whose level does, and it fails on a copy of the RTL
with that stuck-at. The other three survivors are those of earlier
draws.

Layout runs
-----------

All runs were ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clone
beside the specification's limits, with the build folder under
``/var/cache``.

The first run, of 48c30b0, was stopped at global routing to take in
d376a9c, whose ``fe_cmd`` change came from reading for other values that
a unit reads over several cycles.

The second run, of d376a9c, started at 16:57 with an empty build folder.
Detailed routing ended at 18:36 after 47 minutes. Figures on the way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow
     - Hold at slow, fast
   * - clock tree
     - +0.113 ns
     - +0.092 ns, +0.050 ns
   * - global route
     - +0.103 ns
     - +0.134 ns, +0.052 ns

Synthesis gave 57,877 cells (57,512 for ec1796d). Detailed routing wrote
4.143 m of wire with no violation and no antenna violation. The first ECO
round found the gated groups at -0.198 to +0.033 ns at slow on the
extraction and put trim buffers in front of 85 early gates. The second
round stopped with ``GRT-0703`` ("No segment was found in the routing
that connects to the pin position") in ``remove_buffers``, on the trim
buffer of ``g_ref[10]``'s gate (0.070 ns late, step 0.138 ns).

Run again on the same database with the error caught, the round showed
that the resizer had already joined the buffer's two nets and
disconnected the buffer: only the merge of the nets' global routes
failed, and the buffer stayed in the block with its power pins alone.
The joined net was routed with the 27 other changed nets (detailed
routing 0 violations, no antenna violation), three other late gates lost
their trim buffers without an error, seven early gates got one, and the
groups came out at -0.080 to +0.084 ns at slow and -0.049 to +0.044 ns
at fast. 6c2e3ae accepts ``GRT-0703`` only when the buffer is out of both
nets, and deletes such buffers after the repairs; any other error still
stops the round.

The third run, of 6c2e3ae, went on in the second run's build folder at
19:59, so only the ECO rounds and the stages after them ran again.

State at landing
----------------

The session had to land before the sign-offs ended, and the landing stops
the run. The base chip's sign-off started at 20:38 and the late ECO's at
about 21:05; the metal revision was being built and its sign-off had not
started. What had ended by 21:40:

.. list-table::
   :header-rows: 1

   * - Build
     - Checks ended
   * - base ``dda_chip``
     - 26 passed: lock, design, size, structure, bench (16 of 16), equiv,
       crossings, antenna, placement, coverage, grid, parasitics,
       electrical (28 of 28), slack (57 of 57), corners, macros, clocks,
       constrained, exceptions, sdc, gatesim (22 of 22), power, ir,
       mutants, rtl (7 of 7), lvs (25 of 25); ``frozen`` not applicable.
       routing, drc, goals and the rest had not ended
   * - late ECO ``dda_chip_eco``
     - 20 passed; ``frozen`` FAILED (below); gatesim, power, ir, rtl,
       routing, drc, lvs, goals and the rest had not ended
   * - metal revision ``dda_chip_metal``
     - not started

Timing of the base, read from sign-off's reports of ``clk`` in the
functional mode: setup +0.504 ns at slow; hold +0.075 ns at fast and
+0.263 ns at slow, the worst over the functional, shift and capture
modes. Setup thus reaches release 1.0.1's
+0.45 ns aim on this layout, where the candidates of b861c52 and ec1796d
reached +0.277 ns; the record's verdict waits for sign-off's own figure
at the end of a run. The instances of sign-off's power table add up to
60.36 mW (goal 65 mW).

The gated groups, checked with ``scripts/clock_tree.tcl`` on sign-off's
extraction of the base's final database (the own check that ``make
signoff`` runs after sign-off, run by hand here): ``CLOCK TREE PASS`` at
both corners, 118 groups within -0.071 to +0.072 ns of the free registers
at slow and -0.039 to +0.034 ns at fast, 8,043 sinks. The candidates of
b861c52 and ec1796d had 50 groups over 0.1 ns at slow.

The late ECO moved a base cell
------------------------------

The late ECO's ``frozen`` check failed on one item: ``fanout633`` (was
1968.96 926.1 MX, is 1968.96 929.88 R0). In the late ECO's first round,
``repair_design`` found three slew violations within the repair's margin
on the patched database, resized ``fanout633`` from ``sg13g2_buf_1`` to
``sg13g2_buf_4`` (a base cell), and inserted one buffer; legalization then
moved the resized cell one row. The late-ECO rounds restrict hold repair
to paths through the ECO's own cells but leave ``repair_design`` free on
every net, which earlier layouts never exercised. The late ECO must
resize and move no base cell, so its rounds have to hold the base cells
(and the base nets, so that a repair buffer does not land outside the
stack channels) out of ``repair_design``.

The commit after this run holds every base cell and every net without a
pin of an ECO cell as dont_touch during the late ECO's ``repair_design``
and ``repair_timing -setup``, and releases them after. Its first round,
run by hand on this run's patched database (``6_patch``, 4 threads), held
133,477 cells and nets, fixed two slew violations on ECO nets with two
buffers and resized nothing. Against ``6_patch``, no base cell changed
master, place or orientation (only new cells and fillers differ),
detailed routing ended with 0 violations and no antenna violation, and
``flow/late_eco_region.tcl`` gave ``ECO REGION PASS 186 new cells, all in
the stack channels``. The second round, sign-off and the slew of the base
net left to the margin were not run on it.

Not run
-------

The sign-offs that had not ended, every own check after them (the
clock-tree check above apart), the metal revision, ``make handoff``,
``make handoff-parasitics``, the strict antenna deck and the late-ECO
digest.
