Function checks at the trial netlist
====================================

``make ci`` at commit 7c85e09, from a clean checkout with an empty build
folder, ran the model self-test, ``signoff run --only
lock,design,bench,mutants``, the flow through placement, the early sign-off
run and the floorplan check in 11 minutes at 8 threads, and passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 235 s
   figures: bench_latency_cycles=13699

The ``lock`` check read N/A in that checkout because the locked limits sit
outside the repository; it passes in the working tree.

Coverage
--------

From RTL freeze on, ``make ci`` also runs the ``coverage`` check. At commit
05ec0d0 it passed, with the two points left over both in the frame state
machine of ``detect_stack``: ``FINISH`` never waited for an open frame, and
the ``default`` arm cannot be reached.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 330 s
   lines     99.881 % (at least 90), 1683 of 1685 covered
   branches  99.804 % (at least 90), 1016 of 1018 covered

The whole ``make ci`` took 23 minutes in that checkout at 4 threads, on a
shared machine, and passed. The ``signoff run`` step took 11 minutes of it,
against 8 minutes without the coverage check, because the coverage runs
alongside the bench and the mutants.

Mutants
-------

The first mutant run on the full RTL caught 27 of 30 mutants over all
modules and 16 of 20 in control logic. Two of the survivors then got better
tests: the gain clamp at 0 (the ``abort`` case now drives ``G`` below zero)
and the SPI clock mux (``test=spi`` now runs the SPI and ADC domains on
``clk`` in test mode). The same draw then gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - first bench
     - 27 of 30
     - 16 of 20
   * - with the loop run
     - 27 of 30
     - 17 of 20
   * - with the new cases and the test-mode step
     - 29 of 30
     - 17 of 20

Four survivors remain. None of them changes an output, and each reason is
proved by ``make proof`` (see Proofs below), so they stay as listed
weaknesses of the draw rather than of the bench. The numbers are those of
the release run's draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
     - Proof
   * - 21, ``clock_gate.sv``: clock inverted at the reference-delay gate of
       location 48
     - The register loads half a cycle early with the same
       ``burst_delay``, which only changes at an accepted start, and nothing
       reads it at the edge where the design loads it.
     - ``ref_gate_timing``, PDR, PASS in 0.65 s; ``core_control`` task
       ``ref_gate``, k-induction, PASS in 113 s
   * - 92, ``detect_stack.sv``: ``loop_coast`` stuck at 0
     - The retracker updates the loop only with a valid best location, and
       that flag is cleared at every loop start and set only by its own
       divisions, so a coast always finds it clear.
     - ``core_control`` task ``loop_coast``, k-induction, PASS in 8 s
   * - 97, ``adc_capture.sv``: ``scaled_odd`` stuck at 0 in
       ``!scaled_odd``, in the load of the burst tag
     - Samples always come in whole even and odd pairs, and the FIFO write
       uses the value loaded at the even sample.
     - ``adc_capture_reset``, PDR, PASS in 0.03 s
   * - 98, ``fft_engine.sv``: ``!capture_abort`` stuck at 1 in
       ``capture_ready``
     - The FIFO read side is held in the abort cycle, so the extra pop is
       ignored and the pointers are reset. The only other effect is one
       write into burst memory of the aborted burst, which the next burst
       overwrites before any pass reads it.
     - ``fifo_abort``, PDR, PASS in 0.11 s; ``fft_engine_capture_abort``,
       k-induction, PASS in 208 s; ``core_control`` task
       ``capture_abort``, k-induction, PASS in 27 s

On the netlists after 62327f7 the draw of all modules also left survivor
29, ``detect_stack``'s ``fresh[61]`` stuck at 1 at an input of the OR in
the next-state logic of ``fresh``. That OR forms the value loaded at the
end of a retire erase, so the mutant sets ``fresh[61]`` whenever any
location is cleared, and location 61 then reloads its reference delay at
the next Doppler start. ``case=workload`` now catches it. Its second burst
retires locations 62, 63 and 0 and its last burst retires 61 to 63, so
location 61 stacks all three bursts at different delays across that clear,
and its waveform frame differs under the mutant. The mutant check of a
clone of cd01952 with the new case (4 jobs) then read 29 of 30 over all
modules and 17 of 20 in control logic, with survivors 21, 92, 97 and 98,
and the bench, coverage (lines 99.881%, branches 99.804%) and the model
tests passed. The change moves the last burst's window delay from 9027 to
9026, so the bench latency is 13,697 cycles where the release run of
8e715dc read 13,699.

Proofs
------

``make proof`` runs every proof below with SymbiYosys, one after the other,
and fails unless each one passes. A proof passes only when it is complete.
PDR proves its property for every depth, and k-induction needs both its
20-step base case and its induction step to pass, so an undecided induction
(``UNKNOWN``) fails the target as well. The two proofs of the late ECO
(``stack_lane_overflow`` and ``power_square_limit``) read its RTL, which
``make proof`` builds first into ``build/eco/rtl``, and are described in
the ECO's README.

Burst tag (97)
~~~~~~~~~~~~~~

A checker bound into ``adc_capture`` keeps a copy of the burst tag that
loads at every valid sample, as in the mutant, and asserts at every FIFO
write that the copy equals ``low_burst``. Neither register has a reset, so
both start from the same value, and ``rst_n`` is assumed low in the first
cycle only. The proof covers the tag at FIFO writes only. ``fifo_word``
still differs between writes, which the FIFO never stores.

The transform and stack control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs of 21, 92 and 98 run on ``formal/core_control.sv``, which
connects ``fft_engine``, ``detect_stack``, ``retracker`` and ``fe_cmd`` as
``dda_core`` does and leaves every input from the other blocks free, so it covers any
behaviour of the rest of the chip. Burst memory data, stack data and the
location references are cut, so they may take any value in every cycle,
which includes their real values.
``rst_n`` is low in the first cycle and free after it. k-induction needs
fifteen invariants of the burst sequence (``formal/core_control_invariants.sv``),
which are proved with each task. The main ones are that a retire runs only
after its own burst's Doppler start, that no burst is accepted or aborted
until the retire ends, and that divisions and a valid best location occur
only inside a retire.

Location 48 reference (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~

We prove this in two steps. ``ref_gate_timing`` runs with both clock edges
(``multiclock on``) on the cell's latch model. It compares a register behind
a gate whose clock input is inverted with one behind the gate as written,
both fed by flip-flops on the rising edge. In the low half of every cycle
the mutant's register holds what the design's loads at the next rising
edge, and in the high half the two are equal. The mutant's reference
therefore differs from the design's only at a rising edge where the gate is
open. Task ``ref_gate`` then shows that nothing samples reference 48 at such
an edge. ``valid_1`` is low, so no stacking request takes ``lane_delta``.
The divider is idle, so no division completes while ``trk_delta`` holds the
value taken at that edge. Lane 1's ``add_2`` is low three edges later, so
the masks taken from the reference never reach a write. ``scan_en`` is
assumed low, because in scan shift both gates pass every edge.

Loop coast (92)
~~~~~~~~~~~~~~~

Task ``loop_coast`` proves that ``loop_start`` and ``loop_coast`` are never
high together with ``best_valid``. The loop filter reads its ``track`` input
only at a loop start, so ``!loop_coast & best_valid`` equals ``best_valid``
whenever it is read.

Capture abort (98)
~~~~~~~~~~~~~~~~~~

The mutant changes ``fft_engine`` in three places, the FIFO pop, the
capture write and the read slot, and three proofs cover them.

.. list-table::
   :header-rows: 1

   * - Proof
     - What it shows
   * - ``fifo_abort``
     - ``adc_fifo`` with the abort register of ``dda_core`` and its write
       side cut. ``read_held`` is high in every cycle of ``capture_abort``,
       and the cycle after a held one always has both pointers at zero,
       ``fifo_valid`` low and ``fifo_data`` unchanged, whatever
       ``fifo_pop`` was.
   * - ``fft_engine_capture_abort``
     - ``fft_engine`` against the mutant, which ``make proof`` makes from
       ``rtl/fft_engine.sv`` with ``sed`` and checks for exactly two changed
       lines. Memory data is cut in both. Status and Doppler outputs,
       sequencer and scheduler registers and the macros' command pins are
       equal, except ``fifo_pop`` in an abort cycle and one write at the
       macros two edges after a capture that only the mutant makes, into a
       bank that the design leaves idle in that cycle.
   * - ``core_control`` task ``capture_abort``
     - The word of that write is written again before any pass reads it.
       One word, chosen freely and then held, stands for every word.

Abort and command queues
~~~~~~~~~~~~~~~~~~~~~~~~

Two more tasks on the same model belong to no mutant. ``abort_queue``
shows that no abort writes a valid entry of ``detect_stack``'s abort
queue, and ``command_queue`` that no command reaches ``fe_cmd`` while it
holds one that it has not sent yet, so no command is overwritten.
``command_queue`` assumes three rules of the ADC side, and
``command_queue_cover`` reaches a command held behind a busy frame. Both
are described, with the inputs on which they were seen to fail, in the
verification plan's section "Abort and command queues".

Results
~~~~~~~

``make proof`` in a clone of 5498044 with these proofs added passed in
6 min 9 s, with at most two solver processes at a time, on a shared machine
with a load average of about 4. PDR times are the engine's, k-induction
times the whole run's.

.. code-block:: text

   [build/formal/adc_capture_reset] engine_0: Property proved.  Time =     0.03 sec
   [build/formal/adc_capture_reset] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0)
   [build/formal/adc_capture_reset] DONE (PASS, rc=0)
   [build/formal/fifo_abort] engine_0: Property proved.  Time =     0.11 sec
   [build/formal/fifo_abort] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0)
   [build/formal/fifo_abort] DONE (PASS, rc=0)
   [build/formal/fft_engine_capture_abort] summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:28 (208)
   [build/formal/fft_engine_capture_abort] summary: successful proof by k-induction.
   [build/formal/fft_engine_capture_abort] DONE (PASS, rc=0)
   [build/formal/ref_gate_timing] engine_0: Property proved.  Time =     0.65 sec
   [build/formal/ref_gate_timing] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   [build/formal/ref_gate_timing] DONE (PASS, rc=0)
   [build/formal/stack_lane_overflow] engine_0: Property proved.  Time =     0.04 sec
   [build/formal/stack_lane_overflow] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   [build/formal/stack_lane_overflow] DONE (PASS, rc=0)
   [build/formal/power_square_limit] engine_0: Property proved.  Time =     0.82 sec
   [build/formal/power_square_limit] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:03 (3)
   [build/formal/power_square_limit] DONE (PASS, rc=0)
   [build/formal/core_control_loop_coast] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:08 (8)
   [build/formal/core_control_loop_coast] summary: successful proof by k-induction.
   [build/formal/core_control_loop_coast] DONE (PASS, rc=0)
   [build/formal/core_control_ref_gate] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:53 (113)
   [build/formal/core_control_ref_gate] summary: successful proof by k-induction.
   [build/formal/core_control_ref_gate] DONE (PASS, rc=0)
   [build/formal/core_control_capture_abort] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:27 (27)
   [build/formal/core_control_capture_abort] summary: successful proof by k-induction.
   [build/formal/core_control_capture_abort] DONE (PASS, rc=0)
   PROOFS PASSED

The proofs were also run on patched copies, and each failed. A failed
induction is a failure of the proof, because the 20-step base case cannot
reach a burst from reset (the stack clear alone takes 1024 cycles).

.. list-table::
   :header-rows: 1

   * - Proof
     - Patched copy
     - Result
   * - ``adc_capture_reset``
     - the checker's copy loads at odd samples only
     - FAIL, assertion at step 6 (commit 05ec0d0)
   * - ``adc_capture_reset``
     - the checker without the reset in the first cycle
     - FAIL, assertion at step 1 (commit 05ec0d0)
   * - ``adc_capture_reset``
     - ``scaled_odd`` also set at the first sample of an echo, which splits
       the pairs
     - FAIL, assertion at step 6 (commit 05ec0d0)
   * - ``ref_gate_timing``
     - ``burst_delay`` from a flip-flop on the falling edge
     - FAIL, assertion at step 7
   * - ``core_control``, all three tasks
     - no reset in the first cycle
     - FAIL, base case at step 0, first on ``echo_count <= 64``
   * - ``core_control`` task ``loop_coast``
     - ``fft_engine`` accepts a start during a retire (``retire_busy``
       removed from ``start_drop``)
     - induction fails on the two invariants of a running retire
       (``UNKNOWN``, rc 4)
   * - ``core_control`` task ``ref_gate``
     - the gate of every reference opens at ``doppler_done`` instead of
       ``doppler_start``
     - induction fails on the idle divider (``UNKNOWN``, rc 4)
   * - ``core_control`` task ``capture_abort``
     - the checker's stray write goes to the echo before the one being
       captured
     - induction fails on the invariant that a stale word lies in an echo
       not yet captured, with the stray word in echo 37 while echo 38 is
       captured (``UNKNOWN``, rc 4)
   * - ``fifo_abort``
     - ``read_held`` taken from the write side's release alone, without the
       ADC reset
     - FAIL, assertion at step 2
   * - ``fft_engine_capture_abort``
     - a mutant that also ignores ``capture_abort`` in the start decision
     - FAIL, assertion at step 2 (``start_dropped`` or ``start_refused``
       differs)
   * - ``stack_lane_overflow``
     - addend limit raised to 2^31 + 1
     - FAIL, assertion at step 1
   * - ``power_square_limit``
     - limit lowered to 2^31 - 1
     - FAIL, assertion at step 2
   * - all
     - ``sby`` not on the path
     - ``make proof`` stops with ``FAIL proof: sby is not installed``

A capture that is blind to ``write_hits_capture`` as well as to the abort
also passes ``capture_abort``. The abort flushes the passes in the same
cycle, so the write-back that the check guards against is cancelled.

The proofs rest on a few readings of the RTL that they do not check. The
loop filter uses ``track`` only at an update. ``ref_delay[48]`` reaches
only ``lane_delta`` of lane 1, whose users are the stacking request, the
masks and ``trk_delta``. The data path of burst memory computes the same
words from the same commands and stored data. ``make ci`` does not run the
proofs.

Not run
-------

Gate-level simulation (no final netlist yet) and every layout, timing and
deck check of a whole run.
