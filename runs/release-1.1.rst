Release 1.1
===========

Release 1.1 of Dutar-DDA is a17c0dd. It brings both chips from 74.3 mW to
61.2 mW on the workload at typical, against the specification's goal of
at most 65 mW, with every other target met:

- clock gates on idle register groups: 1,413 flip-flops behind 17 new
  gates, each gated module proved sequentially equal at its outputs to its
  release-1.0 version with the gate modelled (``make gating-proof``);
- a clock tree built for power: ``buf_8`` levels, ``buf_4`` leaves, no
  dummy loads, a level of ``buf_8`` under any clock driver over the fanout
  limit, and the gated branches balanced against the free ones after the
  tree (design review PW-1);
- the 16 mA output pad on the forwarded groups (PW-3).

It also closes the flow points of the release notes: the stage reports
time the forwarded ports one corner a session, the global-route repair
takes the nets that the routed ECO used to repair (:doc:`release-1.1-slew`),
and the late ECO's rounds repair hold only beside the ECO's own gates
(:doc:`late-eco-hold`). The runs before this one are in
:doc:`release-1.1-first-runs`.

The release run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of a17c0dd beside the project's folder, with an empty build
folder and nothing copied or pulled into it, on 22 December 2026. It
started at 21:57 and ended at 23:47 (1 hour 50 minutes). For its first 50 minutes it shared
the machine with the end of the run of 66eedb7 below. The base flow ran at
8 threads, and the late ECO's layout and sign-off at 6 beside the base
sign-off. Its last line was:

::

    SIGNOFF RUN: base SIGNOFF OPEN, late_eco SIGNOFF OPEN, own checks passed

Once the ECO's GDS was written, ``make -j 3 handoff THREADS=2`` wrote all
24 hand-off views of both chips in the same clone beside the ECO's
sign-off, and ended with:

::

    LIBERTY CHECK PASSED: 6 files read by Yosys
    HANDOFF COMPLETE: 24 files

In the same clone, during the ECO's sign-off and after it: ``make proof`` ended ``PROOFS PASSED``;
``make late-eco-mutants`` ended ``ECO MUTANTS PASS 9 of 9 caught``
(``sum_top_ignored`` by the detect_stack unit bench); ``make handoff-parasitics`` found
in each of the six SPEF files 358 driver pins without parasitics and no
loaded, routed net without a ``*D_NET``: 296 spare cells with unconnected
outputs, 56 pad pins joined by abutment (30 input ports, 20 ``pad`` pins
of ``sg13g2_IOPadOut16mA`` and 6 of ``sg13g2_IOPadOut30mA``), and 6
``buf_4`` with a net but no load. Release 1.0.1 had 966, of which 614 were
the tree builder's dummy loads, which release 1.1 leaves out. The six
``buf_4`` are leaf buffers of the ``clk`` tree (``clkbuf_leaf_14``, ``24``
to ``28``): each drove four clock gates and nothing else, the balance
step moved all four one level up, and it leaves the emptied buffer in
place, still clocked.

Verdicts
--------

::

    SIGNOFF OPEN dda_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dda_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item of each chip is ``routing:top_layer``, the tool item of
every release (the 56 signal ports on the TopMetal2 bond pads, which
``scripts/check_targets.py`` stands in for). ``electrical`` passes 28 of
28 items on both, ``goals`` passes on both, the power goal among them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1, base
     - Release 1.1, base
     - Release 1.1, late ECO
   * - power on the workload at typical (mW)
     - 74.330
     - 61.197
     - 61.239
   * - setup slack, worst over modes and corners (ns)
     - +0.452
     - +0.152
     - +0.152
   * - hold slack, worst (ns)
     - +0.061
     - +0.081
     - +0.078
   * - electrical items
     - 28 of 28
     - 28 of 28
     - 28 of 28
   * - bench latency (cycles)
     - 13,697
     - 13,697
     - 13,697
   * - bench runs, simulated time in all (s)
     - 17.8 for 11 runs
     - 15.0 for 11 runs
     - 20.2 for 12 runs
   * - synthesized cells
     - 57,905
     - 57,899
     - 58,382
   * - logic cells in the layout (spares among them)
     - 54,951 (288)
     - 54,480 (288)
     - 54,642 (288)
   * - routed wire length (um)
     - 4,105,692
     - 4,133,650
     - 4,141,719
   * - routed utilization
     - 54.9%
     - 55.0%
     - 55.0%
   * - static drop on VDD
     - 0.95%
     - 0.82%
     - 0.82%
   * - worst electromigration, of the limit
     - 0.928
     - 0.684
     - 0.685
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic
     - 30 of 30, 17 of 20 in control logic
     - 30 of 30, 17 of 20 in control logic
   * - coverage, lines and branches
     - 99.9%, 99.8%
     - 99.9%, 99.2%
     - 99.9%, 99.2%
   * - scan chains (flip-flops)
     - 1,953, 1,953, 1,953, 1,954
     - 1,955, 1,955, 1,955, 1,956
     - 1,955, 1,955, 1,955, 1,964
   * - ECO cells added, removed, resized, moved; nets rerouted
     - not applicable
     - not applicable
     - 190, 0, 0, 0; 434 (at most 200 and 450)

Branch coverage fell from 99.8% to 99.2%: 8 of 1,026 branches are not
reached (``coverage/uncovered.txt`` of the run), two in detect_stack and
six fall-through ``else`` arms in fft_engine, retrack_divider, retracker
and wf_out. The two of detect_stack were not reached in release 1.0.1
either. The six belong to registers behind the new clock gates, whose
enables stop the clock in every cycle where the arm would be taken
(:doc:`release-1.1-coverage`). The requirement is 90%.

Power by group
--------------

``scripts/power_groups.py`` on the base chip's final database, from
sign-off's instance power on the workload at typical (mW, cells in
brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1
     - Release 1.1
     - Change
   * - flip-flops on free-running clocks
     - 20.769 (4,423)
     - 15.212 (3,018)
     - -5.557
   * - flip-flops on gated clocks
     - 0.256 (3,390)
     - 0.490 (4,803)
     - +0.234
   * - latches
     - 0.003 (5)
     - 0.002 (4)
     - -0.001
   * - clock gates
     - 0.166 (117)
     - 0.192 (134)
     - +0.026
   * - clock-tree buffers and inverters
     - 15.199 (2,720)
     - 10.340 (2,573)
     - -4.859
   * - pads of the two forwarded clocks
     - 15.825
     - 12.365
     - -3.460
   * - other pads
     - 0.428
     - 0.348
     - -0.080
   * - SRAM, burst memory and stack
     - 10.545
     - 10.545
     - 0
   * - hold delay cells
     - 0.415 (1,422)
     - 0.793 (1,357)
     - +0.378
   * - other logic
     - 10.724
     - 10.910
     - +0.186
   * - all
     - 74.330
     - 61.197
     - -13.133

The clock tree is now 1,214 ``buf_16``, 514 ``buf_8``, 592 ``buf_4``, 237
``buf_1`` and 16 ``inv_1``, where it was 885 ``buf_16``, 1,331 ``buf_8``, 8
``buf_1`` and 496 inverters. The balance step put 224 ``buf_1`` (0.42 mW)
and 80 ``dlygate4sd1_1`` (0.25 mW) on the gated branches; the former count
in the clock tree, the latter among the hold delay cells, where they are
about two thirds of that group's rise. The ``buf_16`` are the roots and
long-wire buffers of the trees; they were not resized in this release, and
they are the next place to look for power. ``other pads`` includes the
``spi_miso`` and scan-output pads; the forwarded data pads are on the
16 mA pad as well.

Clock tree
----------

Insertion delay of ``clk`` from ``scripts/clock_tree.tcl`` on the base
chip's final database with sign-off's extraction (ns, min / mean / max,
sinks in brackets):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.0.1, slow
     - Release 1.1, slow
     - Release 1.0.1, fast
     - Release 1.1, fast
   * - registers on free branches
     - 2.818 / 3.086 / 3.805 (4,226)
     - 2.689 / 3.068 / 3.690 (2,821)
     - 1.174 / 1.280 / 1.589
     - 1.115 / 1.269 / 1.550
   * - registers behind gates
     - 2.121 / 2.533 / 3.585 (2,334)
     - 2.822 / 3.002 / 3.167 (3,747)
     - 0.894 / 1.066 / 1.558
     - 1.172 / 1.252 / 1.340
   * - clock gates
     - 1.618 / 1.862 / 2.754 (101)
     - 2.064 / 2.439 / 2.614 (118)
     - 0.678 / 0.775 / 1.205
     - 0.857 / 1.009 / 1.072
   * - SRAM macros
     - 2.068 / 2.219 / 2.518
     - 2.088 / 2.242 / 2.506
     - 0.883 / 0.965 / 1.141
     - 0.902 / 0.969 / 1.131
   * - all ``clk`` sinks, spread
     - 2.187
     - 1.627
     - 0.912
     - 0.692

The gated registers now arrive 66 ps ahead of the free ones at slow and
17 ps at fast, where they arrived 0.55 and 0.21 ns ahead. Each gated
group's mean lies within 0.088 ns of the free registers' at slow and
within 0.045 ns at fast in the clock-tree stage (``reports/cts_gates.txt``;
the stage check allows 0.1 ns at slow). Six gated roots got a level of
``buf_8`` in that stage (16 or 32 loads each before). The ``clk``
registers still spread over 1.0 ns on free branches: the ADC FIFO's
``clk`` side (91 registers, up to 3.69 ns) and detect_stack's and
fft_engine's far leaves, the distance effect that the floorplan document
describes in its section "Clock trees".

Stage reports
-------------

The stage figures leave the forwarded clocks' groups out, and
``flow/forwarded.tcl`` times the forwarded ports one corner a session.
Worst hold at fast:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stage report, forwarded groups left out
     - Forwarded ports, fast corner alone
   * - clock tree
     - +0.047 ns
     - +0.460 ns (``wf_data[3]``)
   * - global route
     - +0.093 ns
     - +0.469 ns (``wf_data[5]``)
   * - routed, extracted
     - not printed by the stage
     - +0.408 ns (``fe_data[5]``)
   * - after ECO round 1, extracted
     - not printed by the stage
     - +0.408 ns (``fe_data[5]``)

Sign-off reads the forwarded ports within their budgets in every mode and
corner. The stage sessions used to print about -4.5 ns there.

ECO rounds on the base
----------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Second run (4971ac2)
     - Run of 66eedb7
     - Release run
   * - round 1 slew violations found
     - 101
     - 97
     - 15
   * - round 1 cells resized, buffers added
     - 49, 53
     - 47, 52
     - 6, 8
   * - round 1 cells new, resized or moved; nets routed again
     - 124; 232
     - not read
     - 56; 79
   * - round 2 slew violations found
     - 7
     - 11
     - 3 (no cell changed)

Own checks
----------

Base chip:

::

    SCAN PASS 4 chains of 1955 1955 1955 1956 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 908973 segments and vias of VDD, VSS, worst 0.684 of the limit
    targets: 0 failed
    CLOCK TREE PASS: 7967 sinks (slow and fast)
    power groups: 61.197 mW, as sign-off reads

Late-ECO chip:

::

    SCAN PASS 4 chains of 1955 1955 1955 1964 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 911729 segments and vias of VDD, VSS, worst 0.685 of the limit
    targets: 0 failed
    ECO REGION PASS 190 new cells, all in the stack channels
    CLOCK TREE PASS: 7975 sinks (slow and fast)
    power groups: 61.239 mW, as sign-off reads

Late ECO
--------

The late ECO was built on the release base with the same scripts and the
patches of ``eco/``. The edit placed 186 cells in the two stack
channels. Round 1 added one repeater, and its hold walk found lane 0's
``stored_top[1]`` at -0.034 ns and ``stored_top[0]`` at +0.050 ns, both
through the ECO's own gates, and put three ``dlygate4sd1_1`` beside those
gates. Round 2 changed nothing; it left one base path below the 0.08 ns
margin as signed off (a scan input of lane 1's ``captured[1]`` at
+0.078 ns). The ECO's goals read 190 cells added, none removed, resized or
moved, and 434 nets rerouted, all within their bounds, and ``frozen``,
``equiv`` and ``rtl`` pass. ``rtl`` passes with 314 of 26,113 compare
points resting on random cycles, as sign-off notes.

Run of 66eedb7
--------------

The commit before the global-route slew margin, 66eedb7, was run the same
way in /work/rel16 from 20:59 to 22:49 (1 hour 50 minutes): both chips
ended ``SIGNOFF OPEN`` with only ``routing:top_layer`` open, every own
check passed, the region check with 181 new cells, and the power read
61.045 mW (base) and 61.086 mW (ECO), setup +0.162 ns and hold +0.081 ns
on the base. It showed that the fanout, hold-region and report changes
close both chips. The release is a17c0dd because the slew margin of
:doc:`release-1.1-slew` went in after it; that change costs 0.15 mW on the
base (234 more buffers at global route) and the routed ECO's first round then
found 15 slew violations where it found 97.

What was not run or is open
---------------------------

- ``routing:top_layer`` stays open on both chips as a tool item (signoff
  1.6d, the same 56 ports).
- The kit's extra DRC rules are not run on this die (over 10,000 cells).
- ``mend_hold`` in ``flow/hold.tcl`` passes its margin to
  ``find_timing_paths -slack_max`` in seconds where the command takes
  nanoseconds, so it only mends endpoints below zero, not those between
  zero and the margin. Fixing it changes the base's ECO rounds; it was
  left for a later release.
- The late ECO's hold walk looks only at each endpoint's worst path and
  finds the ECO's registers by the ``late_eco_`` gates on their paths (the
  eight new registers keep their RTL names); every hold path of the ECO in
  this run passes such a gate.
- The tree's ``buf_16`` were not sized down, and the balance step's delay
  cells keep the gated groups balanced at slow only (within 0.045 ns at
  fast in this run).
- The balance step leaves a leaf buffer in place when it moves all of
  that buffer's loads (clock gates) one level up: six ``buf_4`` on ``clk``
  drive nothing in this release. They cost little power but are dead
  cells; the step should remove such a buffer, which needs another run
  of the flow and was left for a later release.
- ``make gating-proof`` and ``make freeze-equiv`` were not run again in
  the release clone; the RTL has not changed since they passed before the
  first runs of release 1.1.
- Both chips read ID 0xDDA1.
