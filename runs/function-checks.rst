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

Four survivors remain. Reading the RTL shows that none of them changes an
output, so they stay as listed weaknesses of the draw rather than of the
bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``clock_gate.sv``: clock inverted at the reference-delay gate of
       location 48
     - The register loads half a cycle early with the same
       ``burst_delay``, which only changes at an accepted start, and nothing
       reads it before the first Doppler output several cycles later.
   * - ``detect_stack.sv``: ``loop_coast`` stuck at 0
     - The retracker updates the loop only with a valid best location, and
       that flag is cleared at every loop start and set only by its own
       divisions, so a coast always finds it clear.
   * - ``adc_capture.sv``: ``scaled_odd`` stuck at 0 in ``!scaled_odd``,
       in the load of the burst tag
     - Samples always come in whole even and odd pairs, and the FIFO write
       uses the value loaded at the even sample. ``make proof`` shows this
       from reset for every input sequence (see below).
   * - ``fft_engine.sv``: ``!capture_abort`` stuck at 1 in
       ``capture_ready``
     - The FIFO registers its read at the same edge as the abort, so the
       extra pop is ignored and the pointers are reset; the only other
       effect is one write into burst memory of the aborted burst, which the
       next burst overwrites before any pass reads it.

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

Burst tag proof
---------------

``make proof`` runs SymbiYosys on ``adc_capture`` as written in
``rtl/adc_capture.sv``. A checker bound into the module keeps a copy of the
burst tag that loads at every valid sample, as in the mutant, and asserts at
every FIFO write that the copy equals ``low_burst``. Neither register has a
reset, so both start from the same value, and ``rst_n`` is assumed low in the
first cycle only. On the RTL of commit 05ec0d0 the PDR engine proved the
assertion for every depth in under a second:

.. code-block:: text

   engine_0: Property proved.  Time =     0.03 sec
   DONE (PASS, rc=0)

The proof was also run on patched copies, and each failed as it should:

.. list-table::
   :header-rows: 1

   * - Patched copy
     - Result
   * - the checker's copy loads at odd samples only
     - FAIL, assertion at step 6
   * - the checker without the reset in the first cycle
     - FAIL, assertion at step 1
   * - ``scaled_odd`` also set at the first sample of an echo, which splits
       the pairs
     - FAIL, assertion at step 6
   * - ``sby`` not on the path
     - ``make proof`` stops with ``FAIL proof: sby is not installed``

Note that the proof covers the tag at FIFO writes only. ``fifo_word`` still
differs between writes, which the FIFO never stores. ``make ci`` does not
run the proof.

Not run
-------

Gate-level simulation (no final netlist yet) and every layout, timing and
deck check of a whole run.
