First sign-off readings of the routed chip
==========================================

Three readings of the routed chip were taken on the trial route of
:doc:`scan-route-eco`: ``signoff run`` without the function group (which
CI runs) and without the decks before the ECO, and the timing, electrical
and routing checks after each of two versions of the ECO. ``make signoff``
from a clean checkout, the release run, was still running when this
record was written.

Trial route, before the ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - size, placement, antenna, grid, macros, corners, clocks, constrained, exceptions, sdc
     - pass
     -
   * - slack
     - fail
     - setup -0.60 ns at slow (7 endpoints); hold -0.12 ns at fast (228
       endpoints), -0.08 ns at slow, in all three modes
   * - electrical
     - fail
     - 5 macro inputs over their 0.6 ns slew, 9 pins over their
       capacitance, ``spi_miso`` among them
   * - routing
     - fail
     - ``top_layer``: the 56 signal ports on the bond pads' TopMetal2
   * - parasitics, equiv, rtl, structure, crossings, gatesim (final), power, ir
     - fail or error
     - the written netlist could not be read (a tie net named like its
       instance), since mended in the floorplan stage

The target check on this database passed every item but the one for a
falling-edge register after a rising-edge one, which the stitcher now
avoids. The electromigration check, run on sign-off's current files of a
copy with the tie nets renamed, passed with the worst segment at 0.63 of
its limit (a 0.26 um Metal1 cell pin), and the IR check of that copy
read 0.97% on ``VDD`` and 0.67% on ``VSS`` against 3%.

After the first ECO
-------------------

.. code-block:: text

   FAIL  slack        56 of 57 items passed
         setup/func/slow_1p08V_125C: -1.5571 ns ... bank_2 to write_data[31]; 54 of 16371 endpoints miss
   FAIL  electrical   capacitance/func/slow: 5 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04),
                      fanout7948/X 398.4 fF (at most 300)
   FAIL  routing      top_layer: 56 nets above Metal5 (the port pins on the bond pads)
         figures: wire_length_um=4.053e+06 setup_slack_ns=-1.5571 hold_slack_ns=0.052304

Hold was met in every mode at every corner, and the ECO's rerouted nets
left no router violation, open or short. Setup got worse: a fanout buffer
of the smallest size that the ECO's slew repair had inserted on a stack
select net met 398 fF on its route, so its output slewed in 2.5 ns. The
ECO had timed that new net on placement estimates (EST-0027: no
parasitics for new nets), so its setup repair saw nothing. The ECO now
leaves the smallest buffer out.

After the ECO without the smallest buffer
-----------------------------------------

The same route through the ECO of 8527b04 (68 minutes at 6 threads, of
which three rounds of antenna diodes took half):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 28 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
   FAIL  slack        56 of 57 items passed
         setup/func/slow_1p08V_125C: -0.51685 ns ... bank_2 to write_data[31]; 13 of 16371 endpoints miss, by 3.484 ns in all

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup, slow (ns)
     - Setup misses
     - Worst hold (ns)
     - Electrical items failing
   * - route, before the ECO
     - -0.60
     - 7
     - -0.12 (fast)
     - 12
   * - first ECO
     - -1.56
     - 54
     - +0.05
     - 12
   * - ECO without the smallest buffer
     - -0.52
     - 13
     - met
     - 9, all the ``spi_miso`` pad

Hold is met in every mode at every corner, and only the ``spi_miso``
pad's load is over a limit. The five worst setup paths, all that the
report lists, run from the select register ``bank_2`` of stack lane 0 to
its write data, through a fanout tree that placement built from
smallest-size buffers and through nets that the ECO added and timed
without parasitics. The other eight misses were not read. The next fix is a second ECO round on a fresh extraction, so
that the setup repair sees the new nets' routes, and a fanout tree of
larger buffers for the select nets at placement.

Release run
-----------

``make signoff`` started at 7905a95 in a fresh clone at 8 threads. Its
global routing stopped with GRT-0116 (congestion in the incremental pass
after the hold repairs, where the first pass had none), and the run was
taken up again at 8527b04 from that stage at 12 threads, with the
incremental pass allowed to leave congestion to the detailed router. The
stages before global routing have the same inputs at both commits, and
their databases were kept. Synthesis took 1 minute, placement with scan
stitching 6, the clock trees 6 and global routing with its repairs in the
three modes 32.

Detailed routing took 30 minutes at 12 threads and left no violation.
At 00:12 the run had started its ECO stage, which took 68 minutes on the
trial, so its GDS and sign-off come after this record.

Not run
-------

DRC and LVS have not been read on any routed GDS of the chip. A DRC run
of the trial GDS with the kit's extra rules was stopped after 40 minutes
to free the machine, and the density deck alone had run for over an hour
on another trial GDS, so the decks need a run of their own. The function
group (bench, coverage, mutants) and gatesim, equiv, rtl, power and the
scan shift simulation have not run on a routed netlist that they can
read. The release run's sign-off had not started when this record was
written.
