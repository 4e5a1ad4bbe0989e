Release 1.0
===========

Release 1.0 of Dutar-DDA is fe9bb82: the base chip as frozen and the
late-ECO chip with saturating stack accumulators, both built and signed
off from that commit.

The release run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of fe9bb82 beside the project's folder, with an empty build
folder and nothing copied or pulled into it, on 21 December 2026. It took
4 hours 37 minutes. The base flow ran from synthesis to GDS at 8 threads, the base
sign-off ran at 8 jobs while the late ECO was built on the base's
``final.odb`` at 6 threads, and the ECO's sign-off ran after both. Its last
line was:

::

    SIGNOFF RUN: base SIGNOFF OPEN, late_eco SIGNOFF OPEN, own checks passed

Once the ECO's GDS was written, ``make -j 3 handoff THREADS=2`` wrote
every hand-off view of both chips in the same clone (24 files in 3 minutes: GDS, LEF, netlist, three SPEF, three Liberty models and three SDC for each chip) while the
base sign-off ran, and ``make late-eco-picture`` drew
``runs/layout-eco.png`` and ``runs/late-eco-channel.png`` from the ECO
database.

Verdicts
--------

::

    SIGNOFF OPEN dda_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dda_chip_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item of each is ``routing:top_layer``, the tool item of
``signoff/pending``. The ECO's ``frozen`` check passed against the base's
``final.odb`` (ports, pins, pin order, outline, placement and clock tree,
with the overflow registers' leaves as the one exception), and its
``equiv`` and ``rtl`` checks proved the ECO netlist equal to the patched
synthesis and to the patched RTL. ``record`` wrote both chips' main figures
to ``runs/signoff.csv``.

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
   * - synthesized cells
     - 57,905
     - 57,937
   * - logic cells in the layout (target check)
     - 54,951
     - 55,108
   * - routed utilization
     - 54.9%
     - 54.9%
   * - power on the workload at typical (mW)
     - 74.3
     - 74.4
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
     - 314 of 26,113 points on random cycles, none of the patch
   * - cells added, resized, moved; nets rerouted
     - not applicable
     - 180, 0, 0; 412

The base chip's figures equal those of the release run of 8e715dc
(:doc:`closure`) in all but 18 of its 107 figures. The latency (13,697
against 13,699 cycles), the power (74.330 against 74.586 mW) and the static
drop (0.952% against 0.957%) come from the ``workload`` case as changed
after that run, and with it the mutant check now catches 29 of 30 over all
modules where it caught 28 (:doc:`function-checks`). The base flow repeated
exactly: the synthesized netlist, the routed wire lengths and every timing
and layout figure are the same. The late-ECO chip's layout equals that of the run
record :doc:`late-eco`, and its bench, coverage and mutant figures are
those of the new ``saturation`` case.

Own checks
----------

Base chip:

::

    SCAN PASS 4 chains of 1953 1953 1953 1954 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 903358 segments and vias of VDD, VSS, worst 0.928 of the limit
    targets: 24 items pass, 0 failed

Late-ECO chip:

::

    SCAN PASS 4 chains of 1953 1953 1953 1962 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 906054 segments and vias of VDD, VSS, worst 0.929 of the limit
    targets: 24 items pass, 0 failed
    ECO REGION PASS 180 new cells, all in the stack channels

What was not run or is open
---------------------------

- ``routing:top_layer`` is open for both chips as a tool item
  (``signoff/pending``): sign-off counts the 56 signal ports on the
  TopMetal2 bond pads as nets above Metal5. The target check counts the
  routed signal wires on Metal2 to Metal5 only, on both databases.
- The kit's extra DRC rules are not run on this die (``decks.extra_rules =
  false``, over 10,000 cells).
- The bench does not catch two changes of the saturation logic, which
  ``eco/README.md`` lists, and the four mutant survivors of the signoff
  command's draw change no output (``runs/function-checks.rst``).
