Branch coverage of release 1.1
==============================

Sign-off's coverage of the chip testbench fell from 99.8% of branches in
release 1.0.1 (6115816) to 99.2% in release 1.1 (a17c0dd). Line coverage
stayed at 99.9%. The two release runs report:

.. code-block:: text

   release 1.0.1  branches | 99.804 % (at least 90), 1016 of 1018 covered;
                  not rtl/detect_stack.sv:543 (else), rtl/detect_stack.sv:548 (case)
   release 1.1    branches | 99.22 % (at least 90), 1018 of 1026 covered;
                  not rtl/detect_stack.sv:629 (else), rtl/detect_stack.sv:634 (case),
                  rtl/fft_engine.sv:516 (else), rtl/retrack_divider.sv:60 (else) and 4 more

The two arms of detect_stack are the same in both releases. The clock
gates that release 1.1 added above them moved them down by 86 lines, and
the chip testbench has never reached them. The six new misses are the
fall-through ``else`` arms of registers that release 1.1 put behind a clock
gate. We traced all eight on the RTL of a17c0dd, which later commits have
not changed.

Arms behind the new clock gates
-------------------------------

In release 1.0.1 these registers were clocked by ``clk``, so their
``if`` fell through and held its value in every idle cycle. In release 1.1
each register is clocked by a ``clock_gate`` whose enable is the
condition that the register tests, or covers it. The gate's latch takes
the enable while ``clk`` is low and holds it through the high phase. The
gated clock therefore rises only in cycles where the condition is true,
and the fall-through arm is never taken while ``scan_en`` is low. The
chip testbench holds ``scan_en`` low in every case.

``scan_en`` drives every gate's test enable. When it is high the gate is
open and the RTL takes the arm, as release 1.0.1 did. In the netlist
``scan_en`` also selects the scan input of every flip-flop, so the arm's
hold never acts in the chip. The arm is still worth a test, because the
condition is what keeps the register right whenever its gate opens for
another reason, such as a wider or shared enable in a later change.

The gating proofs (verification plan, section "Clock-gating proofs")
leave ``scan_en`` free and compare every register with the ungated
release, so they already reach these arms. Each arm now also has a seeded
line in ``formal/gating/seeds.txt`` that drops its condition, and the
proof must fail on it. The detect_stack unit bench runs once more with
the gates of retracker and wf_out held open by their test enable
(``gates_open``), and the fft_engine bench runs one burst with its output
gate held open. Every output must still match the reference. The gates of
detect_stack itself stay on their enables, because several of its
registers (``burst_delay``, ``data_0``) load on the gate alone.

In three of the six arms the held value is never read, so no output can
show a fault there. Only the proof's register compare catches it:

* ``fft_engine`` loads ``dop_beam``, ``dop_bin`` and ``dop_data`` one cycle
  ahead of ``dop_valid``, and every reader takes them only with
  ``dop_valid``.
* ``retrack_divider`` is read only in the ``done`` cycle, in which the
  retracker loads ``trk_pos`` and the best error. The next ``start``
  reloads ``divisor``, ``remainder`` and ``quotient`` before they are read
  again.
* ``wf_out`` reads ``rest`` only while ``remaining`` is not zero, and
  every word that makes ``remaining`` non-zero loads ``rest`` in the same
  cycle.

The detect_stack arms
---------------------

In ``FINISH`` the sequencer waits until ``frame_open`` falls, which
happens in the cycle after the waveform port raises ``waveform_done`` at
the end of the frame's last byte. The chip never waits there. The
sequencer enters ``ERASE`` at the edge that passes the last word to
``wf_out`` and needs 64 cycles to clear the location before ``FINISH``.
``wf_out`` sends the three remaining bytes one per two cycles and raises
``waveform_done`` 8 cycles after the last word, so ``frame_open`` is low
from cycle 9 and ``FINISH`` starts at cycle 64.
``fwd_phase`` runs freely from reset, so there is no way to stretch this
in the chip. At detect_stack's own ports the wait is reachable whenever
``waveform_done`` comes 64 or more cycles after the last word. The
``finish_wait`` run of the unit bench holds ``fwd_phase`` low for 100
cycles after every last word, and ``FINISH`` then waits 315 cycles in all
with a frame open. The margin agrees with the count: a hold of 55 cycles
gives no wait, and one of 56 cycles gives 7 waiting cycles in all.

The sequencer's ``state`` has 4 bits and 13 states. Reset gives
``CLEAR`` and every arm assigns a named state, so encodings 13 to 15
only appear after an upset, and the ``default`` arm sends them to
``IDLE``. The unit bench now forces encoding 13 for one step after the
reset clear and requires ``IDLE`` in the next cycle. Icarus cannot cast to
the sequencer's enum from the bench, so the four-state run leaves out
this step.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 6 22 26 12 22

   * - Module
     - Line
     - Arm
     - Why the chip testbench does not reach it
     - Reachable
     - Test that reaches it
   * - fft_engine
     - 516
     - no Doppler output word (``line_output[DEPTH]`` low)
     - ``u_output_gate`` (enable ``line_output[DEPTH]``) stops the clock in
       every such cycle
     - only with ``scan_en`` high
     - fft_engine bench, ``gates_open`` case; no output can see it, the
       ``fft_engine`` gating proof fails when the condition is dropped
   * - retrack_divider
     - 60
     - idle, neither ``start`` nor ``busy``
     - ``u_step_gate`` (enable ``start | busy``) stops the clock whenever
       the divider is idle
     - only with ``scan_en`` high
     - detect_stack bench, ``gates_open`` run; no output can see it, the
       ``retrack_divider`` gating proof fails when the condition is dropped
   * - retracker
     - 113
     - outside the threshold pass
     - ``u_pass_gate`` (enable ``trk_valid & trk_pass``) stops the clock
       outside the pass
     - only with ``scan_en`` high
     - detect_stack bench, ``gates_open`` run
   * - retracker
     - 185
     - every cycle but ``divide_done``
     - ``u_result_gate`` (enable ``divide_done``) stops the clock in
       every other cycle
     - only with ``scan_en`` high
     - detect_stack bench, ``gates_open`` run
   * - wf_out
     - 70
     - ``fwd_phase`` low, every second cycle
     - ``u_rest_gate`` (enable ``fwd_phase & (...)``) stops the clock in
       every cycle with ``fwd_phase`` low
     - only with ``scan_en`` high
     - detect_stack bench, ``gates_open`` run
   * - wf_out
     - 73
     - ``fwd_phase`` high, no byte left and no word to load
     - the same gate, whose enable needs ``remaining != 0`` or
       ``!gap & word_valid``
     - only with ``scan_en`` high
     - detect_stack bench, ``gates_open`` run; no output can see it, the
       ``wf_out`` gating proof fails when the condition is dropped
   * - detect_stack
     - 629
     - ``FINISH`` with the frame still open
     - ``frame_open`` falls 9 cycles after the last word, ``FINISH``
       begins 64 cycles after it
     - at detect_stack's ports, not in the chip
     - detect_stack bench, ``finish_wait`` run
   * - detect_stack
     - 634
     - ``default``, state encodings 13 to 15
     - no input reaches an unused encoding
     - only by an upset of ``state``
     - detect_stack bench, encoding 13 forced in every Verilator run

A Verilator build of the detect_stack bench with line coverage on gave
these hits on the seven arms in its runs. The normal run reaches only the
``default`` arm, which confirms that a closed gate keeps the others out.

.. list-table::
   :header-rows: 1

   * - Arm
     - ``normal``
     - ``gates_open``
     - ``finish_wait``
   * - detect_stack 629
     - 0
     - 0
     - 315
   * - detect_stack 634
     - 1
     - 1
     - 1
   * - retrack_divider 60
     - 0
     - 50,647
     - 0
   * - retracker 113
     - 0
     - 48,981
     - 0
   * - retracker 185
     - 0
     - 50,759
     - 0
   * - wf_out 70
     - 0
     - 25,383
     - 0
   * - wf_out 73
     - 0
     - 17,593
     - 0

Tests seen to fail
------------------

Each arm was broken in a copy of the RTL with sed, and the unit benches
and the gating proof were run on that copy:

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Arm
     - Change
     - Unit bench
     - Gating proof
   * - detect_stack 629
     - ``if (!frame_open)`` to ``if (1'b1)``
     - ``finish_wait`` fails, "retire_busy fell before the frame ended";
       the other runs pass
     - not applicable
   * - detect_stack 634
     - ``default`` arm keeps ``state``
     - every Verilator run fails, "sequencer stays in unused encoding 13"
     - not applicable
   * - retracker 113
     - ``if (trk_valid & trk_pass)`` to ``if (1'b1)``
     - ``gates_open`` fails on command 1 (delay 994 for 1006) and frame
       bytes; ``normal`` passes
     - fails
   * - retracker 185
     - ``if (divide_done)`` to ``if (1'b1)``
     - ``gates_open`` fails on command 1 (delay 1009 for 1006);
       ``normal`` passes
     - fails
   * - wf_out 70
     - ``else if (fwd_phase)`` to ``else``
     - ``gates_open`` fails on frame 0 byte 1; ``normal`` passes
     - fails
   * - retrack_divider 60
     - ``else if (busy)`` to ``else``
     - every run passes, the value is never read
     - fails, with ``scan_en`` high in the trace
   * - wf_out 73
     - ``else if (!gap && word_valid)`` to ``else``
     - every run passes, the value is never read
     - fails, with ``scan_en`` high in the trace
   * - fft_engine 516
     - ``if (line_output[DEPTH])`` to ``if (1'b1)``
     - every case passes, the value is never read
     - fails

With the condition dropped and ``scan_en`` low, every run passes. For
these six arms the gate alone decides when the register loads, so the
change has no effect on the chip.

The bench also had ``wf_out``'s ``scan_en`` left unconnected. It is now
driven, low except in the ``gates_open`` run.

What this does not change
-------------------------

Sign-off's coverage counts only the chip testbench, which is locked, so
the next release run will again report 1,018 of 1,026 branches. The
arms behind the gates are reached only in RTL with ``scan_en`` high, a
state in which the netlist shifts its scan chains instead. The ``FINISH``
wait and the ``default`` arm are reached by stretching the waveform
port's phase and by forcing the state register, neither of which the
chip can do from its pins.
