Slew misses of the routed ECO's first round
===========================================

In the second run of release 1.1 (4971ac2) the first ECO round on the
routed base found 101 slew violations, resized 49 cells and put 53 buffers
on 68 nets; release 1.0.1 found 132. The global-route stage repairs slew
on the global routes' estimate with a margin of 10% of ``MAX_SLEW``
(1.5 ns), and the ECO round on the extraction with 20%, so the ECO repairs
every net over 80% of its limit (1.5 ns, or 0.595 ns on an SRAM input).
This record traces those nets on that run's databases and tests the fix on
copies of its clock-tree database. All figures are at slow, pad pins left
out.

What the ECO repairs
--------------------

Read with its slow and fast extraction, the routed database has 105 nets
over 80% of their limit; 96 of them are among the nets that the round
resized or buffered. Grouped by kind (median values):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Drivers
     - Route
     - Route / global route
     - Wire capacitance, estimate to extraction
     - Worst slew, estimate to extraction
     - At global route: up to 80% / 80 to 90% / over 90%
   * - unnamed logic
     - 42
     - ``o21ai_1``, ``inv_1``, ``nand2_1``
     - 534 um
     - 0.99
     - 101 to 126 fF
     - 1.11 to 1.32 ns
     - 30 / 10 / 2
   * - burst memory crossbar
     - 26
     - ``a22oi_1``
     - 470 um
     - 0.99
     - 84 to 103 fF
     - 1.14 to 1.38 ns
     - 18 / 8 / 0
   * - burst memory read registers
     - 10
     - ``sdfrbpq_1``
     - 1,045 um
     - 0.98
     - 163 to 221 fF
     - 1.10 to 1.47 ns
     - 6 / 4 / 0
   * - FFT lanes and capture
     - 9
     - ``nand2_1``, ``sdfrbpq_1``
     - 650 um
     - 0.99
     - 118 to 136 fF
     - 1.21 to 1.38 ns
     - 4 / 5 / 0
   * - detect_stack
     - 9
     - ``sdfrbpq_1``, ``a22oi_1``
     - 976 um
     - 0.98
     - 180 to 182 fF
     - 1.22 to 1.45 ns
     - 2 / 7 / 0
   * - SRAM inputs
     - 5
     - ``sdfrbpq_1``, ``nor2b_1``
     - 252 um
     - 0.95
     - 44 to 55 fF
     - 0.44 to 0.54 ns
     - 5 / 0 / 0
   * - buffers of the placement repair
     - 4
     - ``buf_1``, ``buf_8``
     - 1,077 um
     - 0.99
     - 192 to 196 fF
     - 1.17 to 1.31 ns
     - 2 / 1 / 1

Input pins over 1.2, 1.35 and 1.5 ns: 143, 16 and 12 on the global-route
estimate, 242, 119 and 57 after extraction. The SRAM outputs are not
among them (the 512 ``A_DOUT`` nets carry at most 12.8 fF), nor are clock
nets (worst 0.78 ns), and the global-route repair used ``buf_4`` and
``buf_8``.

Cause
-----

- 66 of the 105 nets were under 80% on the estimate. They are not
  detours: their routes are 0.985 of their global routes and use the same
  layers within 2%. They extract a median 25% above the estimate (1.5
  times at the 90th percentile). Their coupling capacitance is 0.128 fF/um
  against 0.084 fF/um for all nets over 300 um, which points to neighbours
  on both sides in bus bundles driven by size-1 cells. The layer table of
  ``flow/layer_rc.tcl`` is 3% to 11% low on long nets on average, so the
  gap is a spread between nets, not an offset.
- 36 nets lay between 80% and 90% on the estimate: the global-route repair
  at 10% leaves them, and the ECO at 20% takes them.
- 3 nets were over the limit at global route already.

Fix
---

a17c0dd gives the global-route repair a margin of its own,
``GRT_SLEW_MARGIN`` of 35%, so it takes every net over 65% of the limit
(0.8 / 1.25 is 0.64). Placement keeps its 10%. On copies of the same
clock-tree database, 4 threads:

.. list-table::
   :header-rows: 1

   * - Margin at global route
     - Slew nets repaired
     - Buffers added
     - Cells
     - Setup at slow
     - Nets over 80% on the estimate
   * - 10% (before)
     - 155
     - 148
     - 66,415
     - +0.111 ns
     - 65
   * - 20%
     - 220
     - 210
     - 66,479
     - +0.111 ns
     - 5
   * - 30%
     - 339
     - 313
     - 66,586
     - +0.111 ns
     - 1
   * - 35%
     - 424
     - 383
     - 66,661 (cell area +0.38%)
     - +0.111 ns
     - 3

The 10% run repeated the second run's global-route database exactly. The
35% global route was then routed, extracted and taken through the first
ECO round's repairs:

.. list-table::
   :header-rows: 1

   * - ECO round 1
     - 10% at global route
     - 35% at global route
   * - nets over 80% after extraction
     - 105
     - 17
   * - input pins over 1.2 / 1.35 / 1.5 ns after extraction
     - 242 / 119 / 57
     - 42 / 5 / 2
   * - slew violations found
     - 101
     - 17
   * - cells resized
     - 49
     - 13
   * - buffers added
     - 53 on 68 nets
     - 17 on 14 nets
   * - cells new, resized or moved
     - 124
     - 47
   * - nets routed again
     - 232
     - 70
   * - setup at slow after extraction
     - +0.049 ns
     - +0.075 ns

The detailed route had no DRC or antenna violation. That trial round was
stopped after its repairs, so the second round, sign-off and power come
from the release run (:doc:`release-1.1`).

Left as they are
----------------

- A long-wire buffer of the 35% repair drove 452 fF to a burst macro's
  ``A_DIN[49]``, 1.01 ns against the pin's 0.595 ns; the ECO repaired it.
- The other nets over 80% still grow 1.3 to 1.75 times from estimate to
  extraction, so no margin catches all of them. Fitting the layer table
  again (``scripts/layer_rc.py``, last fitted on the release database of
  f4afc98) would remove the offset but not the spread, and was not done.
- The fanout buffer on ``test_mode`` (a ``buf_1``) reads 1.65 ns on the
  estimate in every run and extracts at 0.85 of its limit; no repair
  changes it.
