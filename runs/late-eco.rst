Late ECO on the release database
================================

The late ECO's flow ran in full on a copy of the release build of 8e715dc
on 21 December 2026, with the flow and sign-off settings of 3594ac4 and the
model patch before fe9bb82 (the single-gate ``saturation`` case). ``make
late-eco`` built the patched synthesis and the ECO database at 6 threads,
and ``signoff run signoff/dda_chip_eco.toml -j 6 --record`` signed it off
with every check. ``make late-eco-own-checks`` ran the project's own checks
on it. The trial before it (:doc:`late-eco-trial`) had left
``equiv`` failing on 99 registers that the patch does not touch, and the GDS,
DRC and LVS not run.

Cause and fix of the equivalence failure
----------------------------------------

``equiv`` matches the ECO netlist with the patched RTL's synthesis register
by register, from start states that agree for registers of the same name.
Two things broke that match, and neither was in the patch's logic.

Yosys merges registers that take the same input at every edge. ``bank_2``
and the sixteen kept copies ``select_2`` of each stack lane all load
``bank_1``, and have no reset. The base synthesis merged ``bank_2`` into
``select_2[14]``, and the patched one, whose module had more cells, into
``select_2[12]``. From a start state in which the two copies differ, the
two netlists load different banks into ``write_bank``, so the check found
``write_bank`` of both lanes different. The RTL patch now loads
``write_bank`` from ``select_2[14]``, which holds the same value as
``bank_2``, so the patched synthesis keeps the base's register.

Yosys also numbers every cell and net without an RTL name, and the
numbers of the patched synthesis differ from the base's. Four registers of
the burst memory's crossbar (the read-bank selects ``select_a_3`` and
``select_b_3``) carry only numbers, and one number named a select register
in one netlist and a logic cell in the other. The check then found the
crossbar's 96 read-word registers and three adder registers of FFT lane 1
different or undecided. ``scripts/eco_names.py`` now gives every numbered
name of the ECO synthesis the prefix ``eco_``, and each numbered register
the base synthesis's name for the register with the same type, clock and
data net:

::

    eco_names: eco_89839_ -> _89919_
    eco_names: eco_89840_ -> _89920_
    eco_names: eco_89841_ -> _89921_
    eco_names: eco_89842_ -> _89922_
    eco_names: 4 numbered names left, 4 registers named after the base

With both changes ``equiv`` passed on the trial's database, in 42 s, and
then on this run's.

.. list-table::
   :header-rows: 1

   * - Reference netlist
     - ``equiv``
   * - patched synthesis as it was (trial 2)
     - FAIL, 99 registers (2 ``write_bank``, 96 crossbar words, 3 FFT adders undecided)
   * - ``write_bank`` from ``select_2[14]`` and base names for numbered registers
     - PASS, 6 of 6 items

The ECO layout
--------------

The edit is that of the trial, and gave the same cells in the same places:

::

    ECO strip y 778.68 to 797.58: 0 cells
    ECO strip y 1663.20 to 1682.10: 0 cells
    lane 0: stored_top[0] at x 2356.32 from _05901_, on clock leaf clknet_leaf_472_core_clk_regs (6 sinks), scan enable net6088
    ...
    late ECO: 178 cells new, 151 base nets reconnected, 0 pins of new cells on nets without global routes

Round 1 routed the edit's nets from 402 violations to none, inserted one
repeater for 16 slew misses and needed no hold cell. Round 2 inserted one
hold buffer. Neither round resized or moved a base cell. Stage times at 6
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - patched synthesis and names
     - 1 min
   * - edit
     - 20 s
   * - extraction, round 1
     - 16 min
   * - extraction, round 2
     - 15 min
   * - final step and GDS
     - 4 min
   * - sign-off, 6 jobs
     - 64 min

The new paths, timed on the sign-off extraction of this run in a session of
their own (slow and fast corners loaded together):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - into the overflow registers
     - +4.354
     - +0.189
   * - from the overflow registers
     - +6.884 (to ``A_DIN[40]``)
     - +0.112 (to a scan input)
   * - into the stack macros' ``A_DIN``
     - +6.884
     - +0.108

Sign-off
--------

The sign-off ended ``SIGNOFF FAIL`` with 29 checks passed and one failed,
``routing:top_layer``: the 56 bond-pad ports of the base, the tool item
that ``signoff/pending`` lists for the base chip. The row for the ECO's
configuration (``dda_chip_eco:routing:top_layer``) was added while the run
was going, so this run did not read it and reported the item as failed.

::

    PASS  equiv        6 of 6 items passed, 440 s
    PASS  frozen       7 of 7 items passed, 654 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  slack        57 of 57 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 2834 s
            note: not a full proof: 314 of 26113 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3801 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 180, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 412, with no bound

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release run of 8e715dc
     - Late ECO, this run
   * - setup slack, worst (ns)
     - +0.452
     - +0.452
   * - hold slack, worst (ns)
     - +0.061
     - +0.058
   * - electrical items
     - 28 of 28
     - 28 of 28
   * - synthesized cells
     - 57,905
     - 57,937
   * - registers
     - 7,814
     - 7,822
   * - cell area (um2)
     - 1,100,232
     - 1,102,380
   * - utilization
     - 54.88%
     - 54.92%
   * - wire length (m)
     - 4.106
     - 4.114
   * - power on the workload (mW)
     - 74.586 (the old ``workload``)
     - 74.371
   * - static drop (VDD)
     - 0.96%
     - 0.95%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.88%, 99.80%
     - 99.88%, 99.80%
   * - cells added, resized, moved; nets rerouted
     - none
     - 180, 0, 0; 412

The 314 compare points of ``rtl`` that rest on random cycles are of the
kinds that the base's release run left (312 of 26,188 there): 204 words of
the ADC FIFO and its read data, 96 outputs of the stack lanes' squarers,
12 capture words of the engine and two more. None is a new register, a
gate of the patch or a macro input.

Own checks on the ECO database:

::

    SCAN PASS 4 chains of 1953 1953 1953 1962 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 906054 segments and vias of VDD, VSS, worst 0.929 of the limit
    ECO REGION PASS 180 new cells, all in the stack channels

The target check first failed on the ECO database, because it looked for
the starting utilization in the ECO's own folder, which has no floorplan
database. It now takes the base's (12c487c) and passes with 24 of 24
items, among them the pad order against the pad-to-lead table and the
four chains (1,953, 1,953, 1,953 and 1,962 flip-flops).

What this run did not cover: the model patch of fe9bb82, whose
``saturation`` case overflows both halves in both lanes, came after it, so
its bench, coverage and mutant figures are those of the single-gate case.
The release run (:doc:`release-1.0`) signs off the ECO with the new case.
