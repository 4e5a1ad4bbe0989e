Late ECO hold repair inside the stack channels
==============================================

The second release-1.1 run (:doc:`release-1.1-first-runs`) failed the late
ECO's region check on two delay cells that the ECO chip's first routed round
had placed for base paths:

::

    outside the ECO region: hold8708 (sg13g2_dlygate4sd3_1) at (1334.40, 1837.08)
    outside the ECO region: hold8709 (sg13g2_dlygate4sd3_1) at (501.12, 748.44)
    ECO REGION FAIL 2 of 184 new cells outside the stack channels

Cause
-----

The ECO's rounds ran the base's hold repair, ``repair_timing -hold`` with a
0.08 ns margin, on the whole chip. The base leaves a few endpoints at positive
slack under that margin (burst bank 0's ``A_DIN[5]`` at +0.040 ns behind
``hold8153``, ``data_0[126]/SCD`` at +0.068 ns), and the resizer buffered them
where they are, outside the channels. ``hold8709`` sits beside ``hold8153``.
The one hold miss that the ECO itself causes is lane 0's ``stored_top[1]``,
whose path runs from ``captured[63]`` on a gated branch through ``_66583_``
and the ECO gate ``late_eco_lane0_stored_top1_load`` to the register on a free
branch.

Fix
---

With ``ECO_HOLD_CELLS`` set, which the late ECO's make rules do for their two
rounds, ``flow/eco.tcl`` runs neither ``repair_timing -hold`` nor the delay
cell mending of the base. It walks the worst hold path of each endpoint below
the margin, from the endpoint back to the launch clock, and where the path
passes a ``late_eco_*`` gate it puts a ``HOLD_DELAY_CELL`` ahead of that
gate's input pin, placed on the gate, for up to four passes. Other endpoints
are left, and one below zero is printed as ``hold violated``. The base's
rounds run the same commands as before.

Run
---

The two ECO rounds, the extraction between them, the final step and the
region check ran on a copy of the release-1.1 ECO patch (``6_patch.odb``
and its two extractions) and the base ``final.odb``, at 4 threads. Round 1
took 11 minutes and round 2 10 minutes. Round 1's selection:

::

    hold: ...g_lane[0].u_lane.stored_top[1]$_SDFF_PP0_/D at -0.002 ns through late_eco_lane0_stored_top1_load/B
    hold: ...u_burst_mem.g_bank[0].u_sram.u_macro/A_DIN[5] at 0.040 ns, no ECO cell on its path, left as signed off
    hold: u_core.u_detect_stack.data_0[126]$_DFF_P_/SCD at 0.068 ns, no ECO cell on its path, left as signed off
    hold mending: hold_eco_8704 (sg13g2_dlygate4sd1_1) ahead of late_eco_lane0_stored_top1_load/B
    hold: ...g_lane[0].u_lane.stored_top[1]$_SDFF_PP0_/D at 0.073 ns through late_eco_lane0_stored_top1_load/B
    hold mending: hold_eco_8705 (sg13g2_dlygate4sd1_1) ahead of late_eco_lane0_stored_top1_load/B

Round 2 put ``hold_eco_8706`` ahead of ``late_eco_lane0_stored_top0_load/B``
(``stored_top[0]`` at +0.066 ns). The shift and capture modes needed none.
The region check then passed, and all 66,984 base cells kept their master,
place and orientation:

::

    ECO REGION PASS 181 new cells, all in the stack channels

Hold slack of the overflow registers' data inputs in functional mode, on
the ECO patch before the rounds and on ``8_eco`` with its own extraction
(shift and capture give the same figures):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before, fast (ns)
     - Before, slow (ns)
     - After, fast (ns)
     - After, slow (ns)
   * - lane 0 ``stored_top[0]/D``
     - +0.062
     - +0.252
     - +0.141
     - +0.455
   * - lane 0 ``stored_top[1]/D``
     - -0.029
     - +0.027
     - +0.134
     - +0.443
   * - lane 1 ``stored_top[0]/D``
     - +0.280
     - +0.725
     - +0.296
     - +0.778
   * - lane 1 ``stored_top[1]/D``
     - +0.227
     - +0.605
     - +0.276
     - +0.741
   * - burst bank 0 ``A_DIN[5]`` (base)
     - +0.040
     - +0.520
     - +0.040
     - +0.520

The "before" column comes from a session of its own on the patch and its
extractions. Round 1's session read lane 0's ``stored_top[1]`` at -0.002 ns
instead, after its electrical and setup repairs, and the cause of that
difference was not found. Both rounds routed to zero violations.

``signoff run signoff/dda_chip_eco.toml --only slack,frozen,goals`` on this
database passed ``slack`` (57 of 57 items) and ``frozen`` (7 of 7), and the
ECO's own goals: 181 cells added, none resized, moved or removed, 419 nets
rerouted. Its other goals failed only because the partial run measured no
area, power or latency. The worst hold is now the base's own residual, as
the base signed it off:

::

    hold/func/fast_1p32V_m40C 0.040433 ns (at least 0), u_core.u_fft_engine.u_burst_mem.bank_data[0][5]$_DFF_P_/Q
        to u_core.u_fft_engine.u_burst_mem.g_bank[0].u_sram.u_macro/A_DIN[5]
    setup_slack_ns=0.15844 hold_slack_ns=0.040423

Not run
-------

The base's round 1 ran again on the release-1.1 ``6_route`` database, at 4
threads instead of 8, as far as its repairs. Its log up to the cell count
matches the release run's line for line, from the electrical repair (49
resized, 53 buffers) and the one hold buffer to ``ECO: 124 cells new, resized
or moved, 232 nets to route again``. It was stopped in detailed routing, and
the base's round 2 was not run.

The stream-out, fill, DRC, LVS and the rest of the ECO's sign-off were not
run on this database.
