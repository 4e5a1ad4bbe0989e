Release 1.3: development runs
=============================

Release 1.3 lays the base chip out again with four flow changes and the
``ID`` cells. Each change was first run on its own, from release 1.2's
databases (the build of 389922e) or, for the ``ID`` cells, from a new
synthesis, and then all of them together in one development run of the
integrated flow. None of these runs went through sign-off beyond the
checks named below, and the release run has not been made.

Clock tree
----------

On release 1.2's placement, at eight threads and with the stage's own
figures on placement estimates (CTS) and on the global routes (GRT):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - New tree
   * - setup at slow, CTS / GRT (ns)
     - +0.061 / +0.103
     - +0.170 / +0.210
   * - hold at fast, functional, CTS / GRT (ns)
     - +0.047 / +0.093
     - +0.050 / +0.096
   * - hold buffers at CTS
     - 596
     - 414
   * - ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_1`` in the trees
     - 1,211 / 513 / 592 / 237
     - 13 / 1,635 / 581 / 230
   * - clock buffers without a load
     - 6
     - 0
   * - wire-length repeaters on register branches
     - 71
     - 0

The 1,026 ``buf_16`` that were not trunk buffers were the builder's forced
leaves of the gated trees, which take its root buffer. With ``buf_8`` as
the root buffer they hold the tree's slew target of 0.2 ns, and with
``buf_4`` they reached 0.27 ns. The fanout split after the builder stays
for six gated roots with 16 or 32 loads. The builder's own option for it
(``-branching_point_buffers_distance 100``) added about 600 buffers and
0.36 ns of insertion delay.

On the five worst setup paths at global route the launch clock now runs
-0.17 to +0.11 ns against the capture clock, where it cost 0.13 to 0.27 ns
before. What limits setup is the data path: lane 0's ``t_real_3`` to
``bank_data`` (1.7 mm with a ``buf_1`` fanout chain) and
``detect_stack``'s ``loc_1`` to ``req_read`` and ``req_add``. The aim of
+0.45 ns at sign-off is not reached on this evidence.

``make cts-checks`` on the stage's database passed as built and caught
each planted fault:

::

    1 cells joined register branches (wire_planted7505)
    1 clock cells drive nothing
    gate offsets ... slow +0.622, fast +0.343
    CTS CHECKS PASS: the database passes and 3 of 3 planted faults are caught

``scripts/clock_tree.tcl`` on release 1.2's final database now fails, as
it must, on 77 faults of the tree's structure: the six empty leaves and 71
``wire*`` and ``max_length*`` repeaters.

Spare groups
------------

Each unit's group sits within 4.4 um of its unit's centre of mass, except
``detect_stack``'s, whose centre falls over a stack macro: its group lies
74.5 um away. Every group has 25 tied pins on four ties with 4, 7, 7 and 7
loads, so seven tie pins are free. The chains hold 1,961, 1,960, 1,960
and 1,960 flip-flops, 7,841 in all. On release 1.2's flow otherwise, the
placement, tree and global-route figures stayed within 0.04 ns of release
1.2's, with 193 more cells at placement.

The first tree run stopped in hold repair (RSZ-3009): the resizer cannot
buffer the ``SCD`` pin of a ``dont_touch`` spare flip-flop. The two
flip-flops of a group are therefore one segment of a chain with a
``sg13g2_dlygate4sd3_1`` ahead of each ``SCD`` and after the pair, 30
delay cells in all. The worst hold at those 30 pins was then +0.298 ns,
and no later stage mended hold there.

The scan shift simulation passed on the tree stage's netlist and on the
final netlist, and failed as it must with ``--spare-reset``
(``spare_adc_fifo_flop1`` held in reset stops chain 0). The floorplan
check failed as it must with each of ``--fault far``, ``tie``, ``enable``
and ``chain``.

ID cells and the metal revision
-------------------------------

With ``id_cells`` the bench passed 16 of 16 runs, coverage and mutants
passed, ``make unit``, ``make four-state``, ``make gating-proof`` and
``make freeze-equiv`` passed, and sign-off's ``equiv`` and ``rtl`` passed
on a full base build (``rtl`` with 312 of 26,188 points on random cycles).
The gate that reads each bit lies 108 to 254 um from its ``tx_word``
register, so the pairs are placed beside that gate, within 2 um of it,
rather than beside the register, where each tie net would have run 124 to
264 um.

On that base, built with release 1.2's clock tree and the gate-balance
limit raised to 0.6 ns on the command line (13 gated groups arrived 0.24
to 0.54 ns late with the old tree), the late ECO and the metal stage ran
to GDS. The plan moved ``_92284_/A1`` from ``high[0]`` to ``low[0]``
(4.1 um) and ``_92219_/A1`` from ``low[1]`` to ``high[1]`` (2.4 um): four
nets, no cell added, removed, resized or moved. The one routing session
left no routing or antenna violation, and the new wires are 5.0 and 5.5 um
on Metal2 and Metal3. Every clock pin moved by less than 0.1 ps and every
endpoint by less than 5 ps, the 14 endpoints behind the 7 coupled nets
included, and the XOR against the same run's late-ECO GDS found no
difference on 43 layers. ``make metal-compare-test`` passed its 11 cases
on that build, and ``tests/metal/plan_test.sh`` failed as it must on each
seeded fault on the placed base. Sign-off's ``frozen``, ``goals``,
``equiv`` and ``rtl`` were not run on that metal revision.

Hold repair
-----------

On release 1.2's late-ECO database the new hold walk read 7 paths under
0.08 ns at two endpoints (the old walk read 2) and added the same three
delay cells as the release. With ``ECO_HOLD_PATHS=1`` it stopped as it
must. The base flow's ``mend_hold`` now works to the stage's margin, and
its effect is in the integrated run below.

Integrated development run
--------------------------

All of the above together, at commit 9cde341 of the integration (equal to
main at 9678da9 but for documents), in an empty build folder at eight
threads. The clock-tree settings came in after placement. The placed
database was therefore kept (``make -t place``), since none of those
settings reaches placement, and the flow ran from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup +0.05 ns, 3.105 mm2 of cells, 53%; floorplan check passes
   * - clock tree (estimates)
     - setup +0.152 ns, hold +0.115 / +0.051 ns at slow / fast,
       +0.003 ns at fast in capture; 118 gated groups within 0.064 ns at
       slow and 0.040 ns at fast; no clock cell without a load and no
       cell joined to a register branch; macro pins 0.79 ns ahead of the
       registers' mean
   * - global route
     - setup +0.127 ns, hold +0.283 / +0.096 ns; no overflow; 135 hold
       buffers, ``mend_hold`` added none
   * - detailed route
     - 4.128 m of wire, no routing or antenna violation
   * - ECO rounds (extracted)
     - worst ``clk`` setup +0.28 ns; 9 hold buffers in the first round,
       ``mend_hold`` added none

Sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` on the
final database, without the other checks::

    PASS  power, slack (57 of 57), clocks (21 of 21), electrical (28 of 28)
    figures: power_mw=59.714 setup_slack_ns=0.27651 hold_slack_ns=0.081274

Setup at slow rose from release 1.2's +0.152 ns to +0.277 ns, short of
the aim of +0.45 ns, and the power fell from 61.20 to 59.71 mW (clock
tree 9.20 mW). The clock-pin slew was 123 ps. The scan shift simulation
passed on the final netlist (chains of 1,961, 1,960, 1,960 and 1,960, 0101
and random flushes), and ``scripts/check_targets.py`` passed with 54,230
logic cells, 398 of them spares. The floorplan check is written for the
placed database and stops on the routed one (it reads a wire's box as a
plain object), so it did not run on the final database.

The three worst setup paths at the clock-tree stage launch 0.27 to
0.44 ns after they capture (``detect_stack``'s ``loc_1`` to ``req_read``
and ``req_add``, lane 0's ``t_real_3`` to ``bank_data``). That skew is
what stands between this run and the aim, and it is what the next run
must take on.

The late ECO ran on this base with its own scripts: 185 new cells, and
the hold walk added none. Sign-off's ``frozen`` (7 of 7), ``slack``,
``clocks`` and ``electrical`` passed on it, with setup +0.279 ns and hold
+0.081 ns. The metal revision then ran to its GDS, with its timing
comparison and its XOR against the same run's late-ECO GDS passing. Its
sign-off was not run, and no build's DRC, LVS or full sign-off was run.

Gated groups re-balanced in the ECO rounds (8141425)
----------------------------------------------------

The candidate run's final database read 50 of the 118 gated ``clk``
groups 0.101 to 0.169 ns ahead of the free registers at slow on sign-off's
extraction, and ``scripts/clock_tree.tcl`` fails on that. The clock-tree
stage balances the groups on global routes; the extraction of the routed
wires gives the gated branches less delay than those routes did. The
flow's own extraction of the routed base reads the same: -0.169 to
-0.008 ns at slow and -0.072 to +0.014 ns at fast, with the free
registers' mean at 2.929 ns (slow) and 1.184 ns (fast).

8141425 makes each base ECO round (``flow/eco.tcl``) time the groups on
the extraction it reads, before its repairs, and move each gate by one
step where the step brings its group nearer: a ``buf_1`` trim buffer ahead
of the gate's clock pin when the group is more than 0.06 ns early at slow
(``GATE_ECO_INSERT``), and the removal of a gate's own trim buffer when
the delay from the buffer's input to the gate's clock pin, taken off the
offset, leaves a late group nearer. The late ECO's rounds leave the tree
alone. Two faults were met on the way, each stopping the round with
``EST-0104`` (inconsistent parasitics state): an insertion after a removal
by ``delete_instance`` and ``delete_net`` in the same pass, and
``repair_design`` after such removals. The insertions now come first, and
the resizer's ``remove_buffers``, given the one buffer by name, takes a
trim buffer out.

The development run took the routed base of the release run of ec1796d
(its ``6_route`` database and extraction, copied to a development build
folder) and ran the two ECO rounds and the final stage with 8141425's
``flow/eco.tcl`` at 6 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Gated groups, offset from the free registers' mean (ns)
     - Moves
   * - first round, on the route's extraction
     - slow -0.169 to -0.008, fast -0.072 to +0.014
     - 98 trim buffers in
   * - second round, on the first round's extraction
     - slow -0.056 to +0.113, fast -0.038 to +0.054
     - 4 trim buffers out (0.132 to 0.154 ns each)
   * - final database, sign-off's extraction (``scripts/clock_tree.tcl``)
     - slow -0.075 to +0.065, fast -0.038 to +0.047
     - ``CLOCK TREE PASS`` at both corners, 0 groups over 0.1 ns

One trim buffer moved its group by 0.08 to 0.19 ns at slow (0.11 ns in
the middle) and 0.04 to 0.07 ns at fast. The second round added 16 hold
buffers (the delayed groups' registers capture later).

Sign-off on that final database, ``--only parasitics, routing, slack,
clocks, electrical`` (not the rest)::

    PASS  parasitics, electrical (28 of 28), slack (57 of 57), clocks (21 of 21)
    routing: open on the top_layer tool row only
    figures: wire_length_um=4.1298e+06 setup_slack_ns=0.2772 hold_slack_ns=0.080633

Setup and hold are as in the candidate run (+0.277 and +0.081 ns). This
run's ECO rounds ran at 6 threads, the flow's at 8, so its layout is not
the one that a release run of 8141425 will make, and its power, DRC, LVS,
the late ECO and the metal revision on it were not run. The log of the
first round was overwritten by a stopped restart, so its hold-buffer
count is not known.
