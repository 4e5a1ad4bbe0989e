First runs of release 1.1
=========================

Release 1.1 brings the workload power from 74.3 mW towards the goal of at
most 65 mW with three changes: clock gates on idle register groups in
``detect_stack``, ``stack_lane``, ``fft_engine``, ``retracker``,
``retrack_divider``, ``loop_filter`` and ``wf_out`` (1,413 flip-flops
behind 17 new gates, each module proved equal to release 1.0 by ``make
gating-proof``), a clock tree built for power with the gated branches
balanced against the free ones (design review PW-1), and the 16 mA pad on
the forwarded groups (PW-3). Two ``make signoff SIGNOFF_ARGS=--record``
runs were made in fresh clones beside the project's folder on 22 December
2026. Neither is a release.

First run, 044ddd8
------------------

The run stopped in the clock-tree stage after 12 minutes, on the stage's
own check of the gated branches:

::

    Error: cts.tcl, 411 14 gated groups more than 0.1 ns off the free registers

All 14 groups were late, by 0.10 to 0.20 ns: twelve of detect_stack's
location references, lane 0's two read gates and ``wf_out``'s gate. Each
sat behind a ``dlygate4sd1_1`` that the balance step had put ahead of it
when it was early. After the repairs moved the free registers, the step
could only climb tree buffers for a late gate, and its own delay cell
blocked the climb. 4971ac2 gives such a gate a ``buf_1`` in place of its
delay cell, or removes its ``buf_1``, and climbs only tree buffers. On the
first run's placed database all 118 ``clk`` gates then ended within 0.1 ns.

The same check was seen to fail on a placed design with the balance step
turned off (``GATE_BALANCE_PASSES=0``): 107 of 108 groups more than 0.1 ns
off, the worst 0.46 ns early.

Second run, 4971ac2
-------------------

The run built both chips from the sources to GDS in 1 hour 45 minutes at
8 threads, the late ECO at 6. Its verdicts:

::

    SIGNOFF FAIL dda_chip (not signed off): 26 passed; failed: electrical, goals; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL dda_chip_eco (not signed off): 27 passed; failed: electrical, goals; open: routing; not applicable: rebuilt, levels, faults, record

Its last line was:

::

    SIGNOFF RUN FAILED: base late_eco late_eco:region (base SIGNOFF FAIL, late_eco SIGNOFF FAIL)

On both chips ``goals`` fails only because the pending row of
``power_mw`` had nothing left to hold open: the base chip reads 61.18 mW
and the late-ECO chip 61.22 mW against the goal of at most 65 mW. The rows
are removed after this run.

``electrical`` fails on fanout, in every mode and corner:

::

    fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_core.u_detect_stack.input_gclk/X 32 (at most 8), clkbuf_0_u_core.u_detect_stack.steer_gclk/X 32 (at most 8)

Six of the nine are the root buffers of the largest gated trees, which
drive their leaf buffers directly: ``input_gclk`` and ``steer_gclk`` (128
registers each, 32 leaves), ``peak_gclk``, ``state_gclk`` and the two
``req_sample`` gates (16 leaves each). With leaves of ``buf_4`` the builder
made clusters of about four registers and no level between the root and
the leaves. The other three are trunk buffers of the free tree
(``wire7030``, ``wire7004``, ``max_length7015``, fanout 10 to 15), onto
whose nets the balance step moved late gates. Both causes are in the flow,
and the next run needs a tree level for large gated nets and a fanout
limit on the climb.

Figures of the base chip:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Second run of 1.1
   * - power on the workload at typical (mW)
     - 74.330
     - 61.182
   * - setup slack, worst (ns)
     - +0.452
     - +0.158
   * - hold slack, worst (ns)
     - +0.061
     - +0.040
   * - synthesized cells
     - 57,905
     - 57,899
   * - flip-flops behind clock gates
     - 3,390
     - 4,803
   * - mutants caught
     - 29 of 30
     - 30 of 30, 17 of 20 in control logic
   * - static drop on VDD
     - 0.95%
     - 0.81%
   * - worst electromigration, of the limit
     - 0.928
     - 0.673
   * - electrical items
     - 28 of 28
     - 19 of 28 (fanout)

Power by group
--------------

From ``scripts/power_groups.py`` on the base chip of the second run,
against release 1.0.1 (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1
     - Second run of 1.1
   * - flip-flops on free-running clocks
     - 20.769 (4,423)
     - 15.215 (3,018)
   * - flip-flops on gated clocks
     - 0.256 (3,390)
     - 0.490 (4,803)
   * - clock gates
     - 0.166 (117)
     - 0.193 (134)
   * - clock-tree buffers and inverters
     - 15.199 (2,720)
     - 10.346 (2,587)
   * - pads of the forwarded clocks
     - 15.825
     - 12.365
   * - other pads
     - 0.428
     - 0.348
   * - SRAM, burst and stack
     - 10.545
     - 10.545
   * - hold delay cells
     - 0.415 (1,422)
     - 0.920 (1,329)
   * - other logic
     - 10.724
     - 10.758
   * - all
     - 74.330
     - 61.182

The script counts the balance step's ``dlygate4sd1_1`` cells as hold delay
cells and its ``buf_1`` cells (268) in the clock tree. The tree still has
1,215 ``buf_16``: every gated tree's root and levels take the root buffer,
which costs little while the gate is shut but sets the fanout above.

Clock tree
----------

``clk`` at slow (ns, min / mean / max):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.0.1
     - Second run of 1.1
   * - registers on free branches
     - 2.818 / 3.086 / 3.805 (4,226)
     - 2.681 / 3.047 / 3.597 (2,821)
   * - registers behind gates
     - 2.121 / 2.533 / 3.585 (2,334)
     - 2.814 / 3.007 / 3.161 (3,747)
   * - clock gates
     - 1.618 / 1.862 / 2.754 (101)
     - 2.064 / 2.449 / 2.608 (118)
   * - SRAM macros
     - 2.068 / 2.219 / 2.518
     - 2.105 / 2.288 / 2.663

The gated registers now arrive 40 ps ahead of the free ones on average,
where they arrived 0.55 ns ahead, and the spread of all ``clk`` sinks fell
from 2.19 to 1.53 ns.

Own checks of the base chip
---------------------------

::

    SCAN PASS 4 chains of 1955 1955 1955 1956 flip-flops, 0101 flush and random shift, seed 1
    FOUR-STATE PASS (3997 clk cycles checked)
    EM PASS 905779 segments and vias of VDD, VSS, worst 0.673 of the limit
    targets: 0 failed
    CLOCK TREE PASS: 7967 sinks (slow and fast)
    power groups: 61.182 mW, as sign-off reads

Late-ECO chip
-------------

The late ECO was rebuilt on the new base with the same scripts and the
regenerated RTL patch (only its line numbers moved). ``frozen``, ``equiv``,
``rtl``, ``slack``, ``drc`` and ``lvs`` pass, and the goals read 184 cells
added (at most 200), none removed, resized or moved, and 427 nets rerouted
(at most 450). Setup is +0.158 ns and hold +0.068 ns. ``electrical`` fails
on the same nine buffers of the base. The project's region check fails:

::

    outside the ECO region: hold8708 (sg13g2_dlygate4sd3_1) at (1334.40, 1837.08)
    outside the ECO region: hold8709 (sg13g2_dlygate4sd3_1) at (501.12, 748.44)
    ECO REGION FAIL 2 of 184 new cells outside the stack channels

Two hold cells of the ECO's repair rounds went onto paths far from the
stack channels, which the plan does not allow. Its other own checks pass:
scan (chain 3 holds 1,964 flip-flops with the 8 new ones), four-state, EM
(0.673 of the limit) and the clock tree (7,975 sinks).


What was not run or is open
---------------------------

- ``make handoff`` was not run on these databases.
- ``make gating-proof``, ``make proof`` and ``make freeze-equiv`` passed
  on the merged RTL before the runs, and ``make ci`` passed on it.
- The stage reports still show hold at fast of about -4.5 ns on the
  forwarded ports, from the generated clocks' latency with both corners
  loaded; sign-off times them right.
- ECO round 1 on the routed base found 101 slew violations (132 in release
  1.0.1). On release 1.0.1's routed base, 42 input pins exceed the 1.5 ns
  limit after extraction, 118 exceed 1.35 ns (the global-route repair's
  margin) and 256 exceed 1.2 ns (the ECO's margin), the worst at
  burst_mem's read registers behind the SRAM outputs. The cause of the
  difference between the routes and the global routes is not yet traced.
