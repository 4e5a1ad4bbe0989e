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
taken up at 8527b04 from that stage at 12 threads, with the incremental
pass allowed to leave congestion to the detailed router. Its first
sign-off then stopped every netlist check in Yosys::

    ERROR: Cannot add cell `\u_pad_fe_data0_delay_06577' because a signal with the same name was already created

because the forwarded ports' delay chains were inserted with one name for
each cell and its net. The final stage of c2cfb60 renames such nets (72 of
them), and the run went on from that stage. The stages before global
routing have the same inputs at all three commits, and their databases
were kept. An interrupted synthesis of the same inputs rewrote
``synth.v`` with the same size during the takeover, and the floorplan and
grid were rebuilt from it before the run was stopped, so the dates of
those three files were set back by hand in the clone's build folder so
that the placement built from them stands.

Stage times: synthesis 1 minute, placement with scan stitching 6, clock
trees 6, global routing with its repairs in three modes 32 (8 threads),
detailed routing 33, extraction and ECO 21, GDS 3 (12 threads). The ECO
changed 317 cells and routed 391 nets again.

The sign-off lines as they came, up to the time of this record:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         11 of 11 items passed
   PASS  crossings    14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
   OPEN  slack        56 of 57 items passed
         setup/func/slow_1p08V_125C: -0.37813 ns ... bank_2 to write_data[31]; 6 of 16367 endpoints miss, by 1.156 ns in all
   PASS  corners      15 of 15 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          34 of 34 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   OPEN  routing      5 of 6 items passed
         top_layer: 56 nets above Metal5 (the port pins on the bond pads)
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.97%, VSS 0.66% of the supply)

``rtl``, ``drc``, ``lvs``, ``goals`` and ``record`` had not reported when
this record was written, 35 minutes into the sign-off step, so the run
has no whole report yet.
Hold is met in all three modes at all three corners. The one setup miss
left is the stack select path of the trial, at -0.38 ns on 6 endpoints;
the five that the report shows run from ``bank_2`` of stack lane 0 to its
write data.
The ``lock`` check reads N/A in a clone outside the project's folder,
where the locked limits cannot be found; it passes in the working tree.

The project's own checks on the release database, run beside the
sign-off from the same build folder:

.. code-block:: text

   SCAN PASS 4 chains of 1945 1946 1945 1946 flip-flops, 0101 flush and random shift, seed 1
   EM PASS 895615 segments and vias of VDD, VSS, worst 0.636 of the limit
   targets: 0 failed (starting utilization 51.9%, keep-out clear, signal wires on Metal2 to Metal5,
            pads in ring order, chains 1945/1946/1945/1946 with a lockup latch at each of 4 tree changes,
            53,991 logic cells against the planned 54,000)

DRC and LVS of the release database
-----------------------------------

The release run's own decks ran on its GDS after the landing of ea0921c.
Its main deck found 1,630,336 ``Seal.l`` markers (structures outside the
seal ring) and 4,813 fill-width markers (``M1Fil.a2`` to ``M5Fil.a2``,
``TM2Fil.a1``), and the run was ended by the session's end before the
density deck reported. The GDS's box was -3128 to 3175.2 um: every fill
array lay mirrored at negative coordinates, because ``flow/fill.py`` read
each array from the fill cell's side of its parent instance. The front
end and the wells were clean.

The same database (c2cfb60, ``final.odb`` of the release clone) was
streamed again with the fill of da0cb4d, which takes each array from its
parent and stops the stream if an array leaves the seal ring or enters
the keep-out (box 0 to 3175.2 um, 4.3 million fill shapes in 200 s), and
``signoff run --only drc,lvs -j 6`` read it:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 2873 s
   PASS  drc          3 of 3 items passed, 4157 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 1096 markers inside black boxes, where a bond pad meets its I/O cell
                 (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 591 rules and the density rules; the front end took 14
minutes, the back end 19 and the density deck 44.

Not run
-------

The kit's extra DRC rules have not been run on the chip: a run of the
trial GDS with them was stopped after 40 minutes to free the machine, and
``[decks] extra_rules = false`` leaves them out as a release of over
10,000 cells does. The release run's ``rtl`` passed after this record's
first writing (7 of 7 items; 314 of 25,999 compare points rest on 20,000
random cycles rather than a proof), and its ``lvs`` passed on the GDS with
the misplaced fill.
