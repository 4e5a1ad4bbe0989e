Late ECO trial on the release database
======================================

The late ECO's flow ran as a trial on the release build of 8e715dc (a
fresh clone at 8 threads) on 21 December 2026. Once the release had
written its ``final.odb``, its whole ``build/dda_chip`` folder was copied
into a scratch clone, and ``make late-eco THREADS=4`` ran there: the
patched copy of the sources and its synthesis, the edit of the routed
database (``flow/late_eco.tcl``), an extraction for each corner, the base
flow's two ECO rounds and its final step. Sign-off ran the subset
``slack,electrical,structure,equiv,frozen`` of
``signoff/dda_chip_eco.toml`` at 4 jobs, and ``make late-eco-region``
checked where the new cells went.

The first run (trial 1) left two repeaters outside the stack channels, so
the register placement was changed and the flow ran a second time from
the same base (trial 2). The flow as committed is that of trial 2. Before
the release's final database was written, the edit and round 1 were
rehearsed on its ``6_route.odb``, which showed that the first round
routes the nets that the edit leaves with global routes only. ``rtl`` ran
on trial 2 as well. The GDS, the decks and the other checks were not run,
and the ECO is not signed off.

Stage times at 4 threads, beside the release run's own GDS and sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial 1
     - Trial 2
   * - patched synthesis
     - 1 min
     - taken from trial 1
   * - edit
     - 22 s
     - 22 s
   * - extraction
     - 33 s
     - 35 s
   * - ECO round 1
     - 21.5 min
     - 19 min
   * - ECO round 2
     - 20.5 min
     - 20.5 min
   * - final step
     - 10 s
     - 10 s
   * - sign-off subset
     - 4.3 min
     - 4.5 min

How the base layout takes the ECO
---------------------------------

The release database needed no change. Both ECO strips were empty under
their blockages, each lane had clock leaves with room beside its write
registers, and the write registers of bits 31 and 63 sit in scan chain 3,
so the new registers follow them there. From trial 2's edit:

.. code-block:: text

   ECO strip y 778.68 to 797.58: 0 cells
   ECO strip y 1663.20 to 1682.10: 0 cells
   lane 0: clear on 4 nets from _05821_, active high
   lane 0 half 1: stored bit on ~_11005_, added bit on _11007_, sum bit on u_core.u_detect_stack.g_lane\[0\].u_lane.g_bank\[0\].u_sram.din\[63\]
   lane 0: addend_top[1] at x 2674.08 from net719, on clock leaf clknet_leaf_464_core_clk_regs (8 sinks), scan enable net6104
   lane 0 half 1: 33 forcing gates, 5 overflow buffers
   lane 0 half 1: chain 3 after u_core.u_detect_stack.g_lane\[0\].u_lane.write_data\[63\]$_SDFF_PP0_
   late ECO: 178 cells new, 151 base nets reconnected, 0 pins of new cells on nets without global routes

The stored bit exists only inverted, as the output of the read-data mux,
so its register loads it through a ``nor2`` with the clear. The added bit
has a net in both halves of both lanes, so no addend mux was built. The
five leaves that took the eight registers had 5 to 7 sinks before and 7
or 8 after. Bit 42 of lane 0 has a hold buffer in front of one macro's
``A_DIN`` only, so its two pins are on different nets and get a forcing
gate each, which gives lane 0's upper half 33 gates.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Base cells resized or moved
     - Nets
   * - edit
     - 178: 8 ``sdfrbpq_1``, 8 register input gates, 12 overflow gates,
       4 ``tiehi``, 17 ``buf_4``, 129 ``nand2b_1`` forcing gates
     - none
     - 150 (trial 1) and 151 (trial 2) base nets reconnected; the new nets get global routes only
   * - round 1, trial 1
     - 8 repeaters on the two added-bit nets of the upper halves (17 slew
       misses)
     - none
     - every new net routed, 0 router and 0 antenna violations
   * - round 2, trial 1
     - 1 hold delay cell, on ``select_2[6]`` of lane 0
     - none
     - 0 router and 0 antenna violations
   * - round 1, trial 2
     - 1 repeater, on lane 1's lower-half overflow net (16 slew misses)
     - none
     - every new net routed, 0 router and 0 antenna violations
   * - round 2, trial 2
     - 1 hold delay cell, on ``select_2[6]`` of lane 0
     - none
     - 0 router and 0 antenna violations

Sign-off counted the same against the base's ``final.odb`` (trial 1:
``cells_added`` 187, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 414; trial 2: 180, 0, 0, 0 and 412).
No base cell moved or changed size, so the clock tree and every base
placement are as signed off.

Slack
-----

The chip's worst paths do not pass through the ECO. Sign-off read the
same worst setup as the release's own sign-off of 8e715dc, and hold
within 3 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (8e715dc)
     - Trial 1
     - Trial 2
   * - setup, func, slow (ns)
     - +0.452
     - +0.452
     - +0.452
   * - hold, func, fast (ns)
     - +0.061
     - +0.061
     - +0.058
   * - hold, func, slow (ns)
     - +0.263
     - +0.263
     - +0.263

The new paths, read in an OpenROAD session with ``constraints/func.sdc``
on the parasitics that sign-off extracted for trial 2 at each corner, keep
a wide margin. The worst of each kind (trial 1 read within 0.04 ns of
these):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - into the new registers
     - +4.354
     - +0.499
     - +7.734
     - +0.189
   * - from the new registers (to ``A_DIN`` and the next scan input)
     - +6.884
     - +0.339
     - +8.562
     - +0.112
   * - into the stack macros' ``A_DIN``
     - +6.884
     - +0.360
     - +8.562
     - +0.108

The worst setup into a new register starts at the stack's state register
and runs through the clear. The worst setup from one ends at ``A_DIN[40]``
of lane 1, through the overflow gates and a forcing gate. The worst hold
from one is the scan path to the next register of chain 3, and into
``A_DIN`` it is the old write path through the forcing gate.

Sign-off
--------

Trial 1, ``signoff run signoff/dda_chip_eco.toml -j 4 --only
slack,electrical,structure,equiv,frozen``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   PASS  frozen       7 of 7 items passed, 152 s
         note: clock_tree: frozen.except allows 8 changes
   FAIL  equiv        5 of 6 items passed, 249 s
         fail registers: 99 of 7822 registers' next states differ from the synthesised netlist:
              u_core.u_detect_stack.g_lane[0].u_lane.write_bank, u_core.u_detect_stack.g_lane[1].u_lane.write_bank,
              u_core.u_fft_engine.u_burst_mem.lane0_a[0], ... and 94 more
   PASS  electrical   28 of 28 items passed, 252 s
   PASS  slack        57 of 57 items passed, 252 s
   figures: period_ns=10 setup_slack_ns=0.45222 hold_slack_ns=0.061065
   SIGNOFF FAIL dda_chip_eco (not signed off): 4 passed; failed: equiv

Trial 2, the same command with its own output folder, gave the same
verdicts and the same 99 registers in ``equiv``. Its worst hold moved by
3 ps, on a path of the ADC FIFO that the ECO does not touch:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   PASS  frozen       7 of 7 items passed, 148 s
   FAIL  equiv        5 of 6 items passed, 262 s
   PASS  electrical   28 of 28 items passed, 265 s
   PASS  slack        57 of 57 items passed, 266 s
   figures: period_ns=10 setup_slack_ns=0.45222 hold_slack_ns=0.058161
   SIGNOFF FAIL dda_chip_eco (not signed off): 4 passed; failed: equiv

Equivalence
-----------

``equiv`` proved every macro input (2,288, the forced ``A_DIN`` bits
among them), every output, clock and reset, and the next state of the
eight new registers. It failed on registers that the patch does not touch,
because the patched RTL's synthesis made other choices than the base's
where the design has equal registers:

- ``bank_2`` of each stack lane equals all 16 ``select_2`` copies, and
  synthesis merges it into one of them. In lane 0 the base netlist took
  ``select_2[14]``, the patched synthesis ``select_2[12]``. The copies
  have no reset, so they may differ in the first cycle, and the next
  state of ``write_bank``, which reads the merged register, cannot be
  proved equal.
- ``select_a_3`` and ``select_b_3`` of the burst memory lose their names in
  synthesis and become ``_89919_`` to ``_89922_`` in the base netlist but
  ``_89831_`` to ``_89834_`` in the patched one. The 96 read words
  ``lane0_a``, ``lane0_b`` and ``lane1_a`` behind them then differ as
  well.
- Three adder registers in the FFT engine's lane 1 were left undecided,
  since ABC restructured that unit differently (19,924 cells against
  20,023).

None of this is a fault of the ECO netlist. The patched synthesis is an
independent run, so the register choices will differ again in any future
ECO. Listing the registers as ``[[retimed]]`` did not change the result
(tried on a rehearsal database). Either the reference netlist must keep
the base synthesis's register choices, for example the base ``synth.v``
with the patch's cells added by the same script, with ``rtl`` tying it to
the patched RTL, or ``bank_2`` and the burst memory's select registers
need names and a reset that synthesis keeps. Both change the plan and are
for the ECO's sign-off issue to decide.

``rtl``, run on trial 2 with its own output folder, proved the ECO
netlist against the patched RTL:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 320 s
         note: not a full proof: 313 of 26212 compare points rest on 20000 random cycles
               (u_core.u_detect_stack.g_lane[0].u_lane.u_square_high.power[10], ... and 310 more)

The release's own ``rtl`` left 312 of 26,188 points to random cycles.
Here they are registers of the ADC FIFO, the squarers and the FFT
engine's capture, and none is a new register or a macro input, so the
saturation logic is proved against the patched RTL as well as against its
synthesis in ``equiv``.

ECO region
----------

``make late-eco-region`` compares the ECO database with the base and
fails on any new cell, fill aside, outside the two stack channels. It
failed on trial 1:

.. code-block:: text

   outside the ECO region: wire8367 (sg13g2_buf_4) at (1971.84, 1379.70)
   outside the ECO region: wire8366 (sg13g2_buf_8) at (1975.20, 1470.42)
   ECO REGION FAIL 2 of 187 new cells outside the stack channels

The added bit of each upper half comes from an ``o21ai`` in the middle
column, west of the channel (lane 1's at 1,969 by 1,372 um), and trial 1
placed its register beside ``write_data[63]``, 600 to 900 um away.
Round 1 buffered that new branch with repeaters along the wire, two of
them in the middle column. Trial 2 takes each bit from the copy of its net
(through the tree's buffers) that has a load inside the channel nearest
the write register, and places the register at that load's x. From trial
2:

.. code-block:: text

   ECO REGION PASS 180 new cells, all in the stack channels

Round 1 of trial 2 added a single repeater, on an overflow net in the
strip, where trial 1 had needed eight on the added bits' long branches.

The check was also seen to fail on an edited copy of a database in which
one forcing gate had been moved to (1,000, 1,000) um.

Failed or not checked
---------------------

- ``equiv`` fails, for the reasons above. ``rtl`` passes.
- The GDS was not written, so ``drc``, ``lvs``, ``routing``, ``antenna``
  and the rest of sign-off were not run on the ECO.
- The scan shift simulation on trial 2's netlist and chain file passed
  (``SCAN PASS 4 chains of 1953 1953 1953 1962 flip-flops, 0101 flush
  and random shift, seed 1``).
- The bench on the patched RTL is the one recorded with the patch; it was
  not run again here.
