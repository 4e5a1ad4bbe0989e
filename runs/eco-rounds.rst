ECO rounds on the routed release database
=========================================

The first release run (c2cfb60) left setup 0.38 ns short at the slow
corner, on paths from stack lane 0's select register ``bank_2`` to its
write data. The route before its ECO, read with the extracted
parasitics in an OpenROAD session, had the same path at +0.89 ns
(+0.24 ns on global-route estimates), so the ECO itself lost the time.
Every variant below starts from that run's ``6_route.odb`` and its
extraction, and was read by ``signoff run --only slack,electrical`` on
the written ``final.odb``.

Diagnosis
---------

- The ECO read the SPEF and nothing else, so every net that its repairs
  created had no parasitics at all (``EST-0027: no estimated parasitics.
  Using wire load models``). Its slew and fanout repair split the 11
  loads of an inverter on the select net (``_58702_``) and gave 9 of them
  a new fanout buffer, ``fanout8201``, of size 2; on its route that
  buffer met 386 fF, slewed in 1.2 ns and took 1.05 ns.
- 8de0568 gave every net the global routes' estimate before reading the
  SPEF over it. ``repair_design`` then stopped::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_96446_/Y' and net 'core_spi_miso_en' at grid (2790000, 2444400): found route to 1 pins, expected 2

  so f4afc98 takes the placement estimate in its place. New nets are
  then timed, but on Steiner estimates below their routes: the same
  buffer of size 2 was chosen again.
- f4afc98 also leaves buffers of sizes 1 and 2 out of the ECO. The split
  then took a ``sg13g2_buf_4`` (352 fF, 0.58 ns).
- The ECO read the select path at +0.36 ns where sign-off read
  -0.02 ns. Sign-off times the slow corner with the kit's nominal
  extraction's capacitance times 1.12 (fast: 0.88), and the ECO read the
  nominal SPEF at both corners. 1865224 writes one SPEF for each corner,
  scaled the same way (``adjust_rc``; on two nets 0.0351 pF nominal,
  0.0394 pF slow, each scaling taken from the extracted values), and adds
  a second ECO round on the extraction of the first one's routes.

Readings
--------

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup, slow (ns)
     - Setup misses
     - Hold (ns)
     - Electrical items failing
   * - release run (SPEF only, size 1 left out)
     - -0.378
     - 6
     - met
     - 9, all the ``spi_miso`` pad
   * - global-route estimate under the SPEF (8de0568)
     - stopped by RSZ-0074
     -
     -
     -
   * - placement estimate under the SPEF, size 1 left out
     - -0.605
     - 14
     - +0.032
     - 9 ``spi_miso``; ``A_DOUT[61]`` of burst bank 1 at 66.1 fF (at most 64) in 3 modes
   * - placement estimate, sizes 1 and 2 left out (f4afc98)
     - -0.023
     - 1
     - +0.032
     - 9 ``spi_miso``; ``A_DOUT[61]`` at 69.1 fF in 3 modes
   * - the last, then a second round on its extraction scaled per corner, with the SRAM output buffers (19532c8)
     - +0.142
     - 0
     - +0.036
     - 9, all the ``spi_miso`` pad

The second round of the last row changed 124 cells and routed 183 nets
again: 66 slew and 2 capacitance repairs, 3 setup endpoints (one cell
sized up), 45 hold buffers, and the buffers on ``A_DOUT[61]`` (69.1 fF)
and ``A_DOUT[62]`` (54.8 fF). Its first round was the nominal one of
f4afc98, so it is not the flow of 19532c8 as a whole, whose first round
already reads the scaled extraction; that flow's trial is below.

The sign-off lines of the f4afc98 reading:

.. code-block:: text

   FAIL  slack        56 of 57 items passed
         setup/func/slow_1p08V_125C: -0.023201 ns (at least 0), ...bank_2$_DFF_P_/Q to ...write_data[31]$_SDFF_PP0_/D;
         1 of 16367 endpoints miss, by 0.0232 ns in all
   FAIL  electrical   19 of 28 items passed
         capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04),
         u_core.u_fft_engine.u_burst_mem.g_bank[1].u_sram.u_macro/A_DOUT[61] 69.12 fF (at most 64)

The SRAM output's net is the same in the route and after the ECO (one
``sg13g2_mux2_1`` load), so its route grew when the ECO's detailed
routing moved it; the first round cannot see that, and the second round
reads it from the new extraction. A second round on the nominal
extraction and without the SRAM output buffers (the working tree between
f4afc98 and 1865224) read -0.050 ns on the same path and left
``A_DOUT[61]`` at 69.1 fF: it changed only 19 cells, since on the nominal
extraction it saw the path at +0.36 ns.

Trial of the flow of 19532c8
----------------------------

The release run's build folder (f4afc98) was copied to a scratch clone
and taken up from its routed database with ``make signoff THREADS=6``:
extraction for each corner (40 s), ECO round 1 (32 minutes: 214 slew, 5
fanout and 1 capacitance repairs, 85 cells resized, 133 buffers, 108
hold buffers; 453 cells new, resized or moved and 560 nets routed again),
extraction, ECO round 2 (34 minutes: the buffers on burst bank 1's
``A_DOUT[61]`` at 70.2 fF and ``A_DOUT[62]`` at 57.5 fF; 34 cells and 52
nets), final database, GDS and the whole sign-off. Round 1 ran with the
ECO script of 1865224, which lacks the SRAM output buffers, and round 2
with that of 19532c8, which was pulled in while round 1 ran; a clean run
of 19532c8 would also buffer SRAM outputs in round 1 where one is over
the limit there.

.. code-block:: text

   PASS  design, size, structure, crossings, placement, equiv, antenna, coverage, bench, parasitics, corners,
         grid, constrained, clocks, exceptions, sdc, power, gatesim, macros, ir, mutants, lvs, rtl, drc, goals
   OPEN  electrical   19 of 28 items passed
         capacitance/*: 1 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04) at slow, and the same pad
         at typical and fast, in every mode
   FAIL  slack        57 of 58 items passed
         fail pending/setup/*: nothing fails under the pending row dda_chip:slack:setup/*: remove the row
   OPEN  routing      5 of 6 items passed      (top_layer, the tool item)
   ERROR record       runs/signoff.csv has no row for dda_chip: run once with --record, and commit it
   figures: ... cell_area_um2=1.0938e+06 wire_length_um=4.0532e+06 power_mw=74.762 period_ns=10
            setup_slack_ns=0.18935 hold_slack_ns=0.033509 ...
   SIGNOFF FAIL dda_chip (not signed off): 25 passed; failed: slack, record; open: routing, electrical

Setup is met at every corner and in every mode: +0.189 ns at slow in
``func``, against -0.023 ns in the release run. Hold is met everywhere,
worst +0.034 ns. Only the ``spi_miso`` pad is over a limit. The two
failures come from the scratch clone's project files, not from the
layout. Its pending list still held the setup row. Its clone of 19532c8
had no ``runs/signoff.csv``, which was committed later from the release
run. The setup row is removed. Stage times at 6 threads, beside the
sign-off of another run: ECO rounds 32 and 34 minutes, GDS 5, sign-off
76.

The project's own checks on the trial's database all passed:

.. code-block:: text

   SCAN PASS 4 chains of 1945 1946 1945 1946 flip-flops, 0101 flush and random shift, seed 1
   FOUR-STATE PASS (3997 clk cycles checked)
   EM PASS 898215 segments and vias of VDD, VSS, worst 0.634 of the limit
   targets: 0 failed

``make signoff`` there ended ``SIGNOFF RUN FAILED: signoff``, for the
verdict above.
