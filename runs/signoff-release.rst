Release run of f4afc98: the whole sign-off report
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
the repository with an empty build folder, from the RTL to GDS and
through every check of ``signoff run signoff/dda_chip.toml`` and the
project's own checks. It started at 8de0568. While it was in detailed
routing, f4afc98 was pulled into the clone: it changed only
``flow/eco.tcl`` (placement estimates under the extraction, ECO buffers
of size 4 and up) and the ``unit`` target of the Makefile, so the
stages up to the routed database have the same inputs at both commits,
and the ECO, the final database, the GDS and the sign-off ran at f4afc98.
No date was set by hand and no stage was taken up from another run.

Stage times (8 threads): synthesis 1 minute, floorplan and grid under 1,
placement with scan stitching 5, clock trees 5, global routing with its
repairs 28, detailed routing with antenna rounds 37, extraction 1, ECO
27 (328 cells new, resized or moved, 384 nets routed again), final
database and GDS 6, sign-off 73, own checks 8. In all 3 hours 12 minutes.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN dda_chip (not signed off): 25 passed; open: routing, slack, electrical;
           not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF RUN PASSED

The last line is the Makefile's of f4afc98, which printed PASSED whenever
the command exited 0; since e3ef67f it carries the command's verdict
(``SIGNOFF RUN: SIGNOFF OPEN, own checks passed``). ``lock`` is not
applicable in a clone outside the project's folder, where the locked
limits are not found. ``record`` wrote the run's 15 figures to
``runs/signoff.csv``, which is committed from this run.

The checks as they reported:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 286 s
   PASS  crossings    14 of 14 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 375 s
   PASS  antenna      1 of 1 items passed, 413 s
   PASS  placement    3 of 3 items passed, 429 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  parasitics   3 of 3 items passed, 503 s
   OPEN  electrical   19 of 28 items passed, 505 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04),
              u_core.u_fft_engine.u_burst_mem.g_bank[1].u_sram.u_macro/A_DOUT[61] 69.12 fF (at most 64)
         (the same two pins in shift and capture at slow; the spi_miso pad alone at typical and fast)
   OPEN  slack        56 of 57 items passed, 513 s
         fail setup/func/slow_1p08V_125C: -0.023201 ns (at least 0), u_core.u_detect_stack.g_lane[0].u_lane.bank_2$_DFF_P_/Q
              to u_core.u_detect_stack.g_lane[0].u_lane.write_data[31]$_SDFF_PP0_/D; 1 of 16367 endpoints miss, by 0.0232 ns in all
   PASS  corners      15 of 15 items passed, 516 s
   PASS  grid         11 of 11 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 959 s
   PASS  constrained  26 of 26 items passed, 960 s
   PASS  clocks       21 of 21 items passed, 960 s
   PASS  sdc          34 of 34 items passed, 961 s
   OPEN  routing      5 of 6 items passed, 1078 s
         fail top_layer: 56 nets above Metal5: adc_burst on TopMetal2 at 105.000 2715.000 um, ... and 51 more
   PASS  macros       7 of 7 items passed, 1194 s
   PASS  gatesim      22 of 22 items passed, 1272 s
   PASS  power        5 of 5 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  rtl          7 of 7 items passed, 2198 s
   PASS  lvs          25 of 25 items passed, 3053 s
   PASS  drc          3 of 3 items passed, 4408 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 1096 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_latency_cycles=13699 synth_cells=56899 die_area_um2=1.0082e+07 core_area_um2=5.8525e+06
            cell_area_um2=1.0918e+06 wire_length_um=4.0517e+06 power_mw=74.702 period_ns=10
            setup_slack_ns=-0.023201 hold_slack_ns=0.032365 timed_endpoints=54450 exceptions=20
            excepted_endpoints=7450 max_delays_ns=10 multicycles=3

The project's own checks on the same database:

.. code-block:: text

   SCAN PASS 4 chains of 1945 1946 1945 1946 flip-flops, 0101 flush and random shift, seed 1
   FOUR-STATE PASS (3997 clk cycles checked)
   EM PASS 896881 segments and vias of VDD, VSS, worst 0.635 of the limit
   targets: 0 failed (53991 logic cells, 288 of them spares, against the planned 54000;
            keep-out clear; signal wires on Metal2 to Metal5 only: Metal2 1178 mm, Metal3 1506 mm,
            Metal4 938 mm, Metal5 430 mm; pads in ring order; 4 chains with a lockup latch at each tree change)

The misses
----------

- **Setup, -0.023 ns on one endpoint.** The path of the first release
  run, from stack lane 0's ``bank_2`` through the ECO's fanout split,
  now a ``sg13g2_buf_4``. The ECO read it at +0.36 ns on the nominal
  extraction; sign-off's slow corner has 1.12 times its capacitance
  (:doc:`eco-rounds`). Next: extraction scaled per corner and a second
  ECO round (1865224), then the SRAM output buffer (19532c8).
- **Electrical: burst bank 1's A_DOUT[61] at 69.1 fF against 64.** The
  net to its one mux was routed again by the ECO's detailed routing and
  grew. It was over the limit only after the ECO, and the pending row
  for ``capacitance/*`` of ea0921c named the ``spi_miso`` pad alone, so
  this item stood under a row that did not name it; the row now names
  both. Next: 19532c8 buffers such outputs beside the pin.
- **Electrical: the spi_miso pad at 10.35 pF.** The kit's tri-state pad
  has delay tables to 10 pF only, and its own pin adds 0.35 pF to the
  board's 10 pF. No pad of the kit with a tri-state output has larger
  tables; the item stays pending.
- **Routing, top_layer.** Sign-off counts the 56 signal ports, whose
  pins lie on the bond pads' TopMetal2, as nets above Metal5. Tried
  again with signoff 1.6d on the release database of c2cfb60 and here:
  the same 56. It stays a tool item; the target check counts routed
  signal wires on Metal2 to Metal5 only.
