Release 1.0.1
=============

Release 1.0.1 of Dutar-DDA is 6115816. It builds the same two chips as
release 1.0 from the same RTL, constraints and flow, and adds what the
project checks around them: well-formed hand-off Liberty read back by a
second reader, the clock-tree and power-by-group figures among the own
checks, bounds on the late ECO's goals, a shorter saturation case with a
directed test for the overflow taken from the operands' top bits, and
proofs that the mutant survivors and the ECO's ``addend_top`` change no
output.

The release run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of 6115816 beside the project's folder, with an empty build
folder and nothing copied or pulled into it, on 22 December 2026. It
started at 14:12 and ended at 15:56 (1 hour 44 minutes; release 1.0 took
4 hours 37 minutes for the same steps on a slower machine). The base flow
ran at 8 threads, and the late ECO's layout and sign-off at 6 beside the
base sign-off. Its last line was:

::

    SIGNOFF RUN: base SIGNOFF OPEN, late_eco SIGNOFF OPEN, own checks passed

Once the ECO's GDS was written, ``make -j 3 handoff THREADS=2`` wrote all
24 hand-off views of both chips in the same clone in 2 minutes, beside the
ECO's sign-off, and ended with:

::

    LIBERTY CHECK PASSED: 6 files read by Yosys
    HANDOFF COMPLETE: 24 files

Verdicts
--------

::

    SIGNOFF OPEN dda_chip (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dda_chip_eco (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record

Each chip has two open items, both on ``signoff/pending``. ``routing`` is
the ``top_layer`` tool item of release 1.0 (the 56 signal ports on the
TopMetal2 bond pads). ``goals`` is ``power_mw``, the power goal that the
specification's limits gained after release 1.0:

::

    fail power_mw: 74.33 (at most 65)
    fail power_mw: 74.371 (at most 65)

Every other goal of the ECO passes, the new bounds among them (180 cells
added of at most 200, none removed, resized or moved, 412 nets rerouted of
at most 450). ``record`` wrote the same 30 figures to ``runs/signoff.csv``
as release 1.0, so the file did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base chip
     - Late-ECO chip
   * - setup slack, worst over modes and corners (ns)
     - +0.452
     - +0.452
   * - hold slack, worst (ns)
     - +0.061
     - +0.058
   * - bench latency (cycles)
     - 13,697
     - 13,697
   * - bench runs, simulated time in all (s, ``rtl_simulation_s``)
     - 17.8 for 11 runs
     - 18.5 for 12 runs (``saturation`` 4.2)
   * - synthesized cells
     - 57,905
     - 57,937
   * - routed wire length (um)
     - 4,105,692
     - 4,114,255
   * - routed utilization
     - 54.9%
     - 54.9%
   * - power on the workload at typical (mW)
     - 74.330
     - 74.371
   * - static drop on VDD
     - 0.95%
     - 0.95%
   * - worst electromigration, of the limit
     - 0.928
     - 0.929
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic
     - 29 of 30, 17 of 20 in control logic
   * - coverage, lines and branches
     - 99.9%, 99.8%
     - 99.9%, 99.8%
   * - ``rtl`` compare points on random cycles
     - 312 of 26,188
     - 314 of 26,113, none of the patch
   * - cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 180, 0, 0, 0; 412

The base flow repeated release 1.0 exactly: the synthesized netlist (MD5
``6c5cdb40``), the wire lengths, the timing figures and the power agree
to the last digit that sign-off prints. The ECO's twelve bench runs took
18.5 s against the 40 s that sign-off allows all runs together, and sign-off
printed no note on their time. The same runs took 45 s in the release run
of release 1.0. The shorter ``saturation`` case simulates 4.2 ms where it
simulated 4.9 ms, and the base's eleven unchanged runs took 17.8 s here
against 30.5 s there, so most of the difference is the machine.

The ECO's mutant draw numbers the four survivors 21, 92, 98 and 99. They
are the same four changes as the base draw's 21, 92, 97 and 98, and
``make proof`` proves each to change no output
(:doc:`function-checks`).

Own checks
----------

Base chip:

::

    SCAN PASS 4 chains of 1953 1953 1953 1954 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 903358 segments and vias of VDD, VSS, worst 0.928 of the limit
    targets: 24 items pass, 0 failed
    CLOCK TREE PASS: 7943 sinks (slow and fast)
    power groups: 74.330 mW, as sign-off reads

Late-ECO chip:

::

    SCAN PASS 4 chains of 1953 1953 1953 1962 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 906054 segments and vias of VDD, VSS, worst 0.929 of the limit
    targets: 24 items pass, 0 failed
    ECO REGION PASS 180 new cells, all in the stack channels
    CLOCK TREE PASS: 7951 sinks (slow and fast)
    power groups: 74.371 mW, as sign-off reads

Power by group
--------------

``scripts/power_groups.py`` sorts sign-off's table of instance power on
the workload at typical into these groups. A clock-tree cell is a buffer
or inverter whose input is on a clock net. This is the starting point of
the power work of release 1.1.

.. list-table::
   :header-rows: 1

   * - Group
     - Base cells
     - Base (mW)
     - ECO cells
     - ECO (mW)
   * - flip-flops on free-running clocks
     - 4,423
     - 20.769
     - 4,431
     - 20.802
   * - flip-flops on gated clocks
     - 3,390
     - 0.256
     - 3,390
     - 0.256
   * - latches
     - 5
     - 0.003
     - 5
     - 0.003
   * - clock gates
     - 117
     - 0.166
     - 117
     - 0.166
   * - clock-tree buffers and inverters
     - 2,720
     - 15.199
     - 2,720
     - 15.204
   * - pads of the two forwarded clocks
     - 2
     - 15.825
     - 2
     - 15.825
   * - other pads
     - 78
     - 0.428
     - 78
     - 0.428
   * - SRAM, burst memory
     - 4
     - 10.412
     - 4
     - 10.412
   * - SRAM, stack
     - 4
     - 0.133
     - 4
     - 0.133
   * - hold delay cells
     - 1,422
     - 0.415
     - 1,423
     - 0.415
   * - other logic
     - 54,886
     - 10.724
     - 55,057
     - 10.726
   * - fill and antenna cells
     - 184,671
     - 0
     - 186,746
     - 0
   * - all
     - 251,722
     - 74.330
     - 253,977
     - 74.371

The clock tree is 885 ``buf_16``, 1,331 ``buf_8``, 8 ``buf_1``, 219
``inv_1``, 113 ``inv_2`` and 164 ``inv_4``. Of the flip-flops' 20.8 mW,
19.5 mW is internal power, almost all of it at the clock pin. The
forwarded-clock pads' 15.8 mW is mostly the switching of the 10 pF board
loads.

Clock tree
----------

Insertion delay of ``clk`` (ns, late rising arrival at the clock pin) from
``scripts/clock_tree.tcl`` on the base chip's final database with
sign-off's extraction. The late-ECO chip reads the same to within 6 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow min / mean / max
     - Fast min / mean / max
   * - registers on free branches
     - 4,226
     - 2.818 / 3.086 / 3.805
     - 1.174 / 1.280 / 1.589
   * - registers behind gates
     - 2,334
     - 2.121 / 2.533 / 3.585
     - 0.894 / 1.066 / 1.558
   * - clock gates
     - 101
     - 1.618 / 1.862 / 2.754
     - 0.678 / 0.775 / 1.205
   * - SRAM macros
     - 8
     - 2.068 / 2.219 / 2.518
     - 0.883 / 0.965 / 1.141

The floorplan document explains the spread in its section "Clock trees".

What was not run or is open
---------------------------

- ``routing:top_layer`` stays open for both chips as a tool item; the
  target check counts routed signal wires on Metal2 to Metal5 only.
- ``goals:power_mw`` is open on both chips at 74.33 and 74.37 mW against
  the goal of at most 65 mW, until the power recovery of release 1.1.
- The kit's extra DRC rules are not run on this die (``decks.extra_rules =
  false``, over 10,000 cells).
- ``make proof``, ``make late-eco-mutants`` and ``make handoff-parasitics``
  are not part of ``make signoff`` and ran in the same clone after it.
  ``make proof`` ended ``PROOFS PASSED`` with all nine proofs done in 4
  minutes, and ``make late-eco-mutants`` with ``ECO MUTANTS PASS 9 of 9
  caught`` (``sum_top_ignored`` by the detect_stack unit bench). ``make
  handoff-parasitics`` found in each of the six SPEF files 966 driver pins
  without parasitics and no loaded, routed net without a ``*D_NET``: 614
  clock-tree dummy loads and 296 spare cells with unconnected outputs, and
  56 pad pins joined by abutment.
- ``make late-eco-picture`` was not run. The layout is that of release 1.0
  (the same wire lengths), so the pictures in ``runs/`` stand.
- Both chips read ID 0xDDA1.
