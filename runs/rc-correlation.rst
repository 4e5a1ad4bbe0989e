Layer RC correlated to extraction
=================================

Every stage before routing times its nets on estimated parasitics, and
until now the estimates took the platform's stock layer RC (one set for
both corners, correlated on other designs). Sign-off times the slow corner
with the kit's extraction at 1.12 times its capacitance and the fast one
at 0.88 times, with the resistance as extracted (its slow SPEF carries
``*C_UNIT 1.12 PF`` and ``*R_UNIT 1 OHM``). ``flow/layer_rc.tcl`` replaces
the stock values with a table for each corner, fitted by
``scripts/layer_rc.py`` to the routed database of the f4afc98 release run,
taken up by the trial of 19532c8 (``6_route.odb`` with its
``6_route.slow.spef`` and ``6_route.fast.spef``). The table comes from that
run and should be generated again when the route changes much.

Method
------

For every signal and clock net the generator sums the routed length on
each layer from the database's wires and counts the vias on each cut
layer (a via of n cuts counts 1/n). From the SPEF of each corner it takes
the net's total capacitance and the sum of its resistors. It then fits,
by least squares with each net weighted by the inverse square root of its
length, over the 25,843 signal nets of at least 20 um:

- resistance per layer and per via against the routed wires,
- capacitance per layer against the global routes' length on each layer,
  which it reads from ``estimate_parasitics -global_routing`` with 1 fF/um
  on one layer at a time,
- ``set_wire_rc`` for signal and clock nets against the Steiner length of
  ``estimate_parasitics -placement``. Its capacitance is fitted on every
  net, its resistance on the 4,336 nets of at least 200 um, because the
  vias make up most of a short net's resistance but little of its delay.

Metal1 carries no routing (pin access only), so it takes the extraction
rules' resistance at minimum width (0.6875 ohm/um) and Metal2's
capacitance. The fitted capacitance at slow is 1.273 times (1.12/0.88)
that at fast on every layer, and the per-corner SPEFs read 1.1200 and
0.8800 times the nominal one of the same route on all 65,100 nets.

Fitted values
-------------

.. list-table::
   :header-rows: 1

   * - Layer
     - R stock (ohm/um)
     - R fitted (ohm/um)
     - C stock (aF/um)
     - C on wires, slow (aF/um)
     - C on global routes, slow / fast (aF/um)
   * - Metal2
     - 2.535
     - 0.438
     - 169.1
     - 163.1
     - 126.5 / 99.4
   * - Metal3
     - 1.543
     - 0.441
     - 182.8
     - 178.6
     - 166.9 / 131.1
   * - Metal4
     - 0.631
     - 0.436
     - 166.5
     - 174.8
     - 173.5 / 136.3
   * - Metal5
     - 0.684
     - 0.440
     - 85.7
     - 191.6
     - 191.1 / 150.2
   * - Via1 to Via4 (ohm)
     - 2.0
     - 20.0 to 20.1
     -
     -
     -
   * - signal, per Steiner um
     - 2.073
     - 1.312
     - 173.1
     - 187.6 (slow), 147.4 (fast)
     -
   * - clock, per Steiner um
     - 2.486
     - 1.524
     - 144.8
     - 176.8 (slow), 138.9 (fast)
     -

The wire fit leaves the resistance within 0.7% (standard deviation of
extracted/fitted) and the capacitance within 17.5%, since coupling varies
from net to net. The stock resistance is 1.4 to 5.8 times the extracted
one on the wires and a tenth of it on the vias, and the stock Metal5
capacitance is less than half. The global routes run longer than the
wires, mostly on Metal2, so their capacitance per um comes out lower
there. The routes are 7% longer than the Steiner trees for signal nets
and 3% for clock nets.

Correlation
-----------

Timing was read in one OpenROAD session for each kind of parasitics, with
``flow/libraries.tcl``, the functional SDC and propagated clocks: the
placement and global-route estimates on ``5_grt.odb``, once with the stock
table and once with ``flow/layer_rc.tcl``, and the per-corner SPEFs with
``read_spef -corner`` on ``6_route.odb``. The paths compared are the worst
path to each of the 300 worst setup endpoints at slow and the 100 worst at
fast, in the extracted timing (recovery checks left out), each reported
again with ``report_checks -to`` in every session. Capacitance is the wire
capacitance of the 1,554 nets (690 at fast) on those paths, and the
difference of slack is estimate minus extraction.

.. list-table::
   :header-rows: 1

   * - Estimate, corner
     - Table
     - Wire C ratio, path nets (mean, sd)
     - Wire C ratio, all nets
     - Slack difference (ns, mean, sd)
     - Data arrival ratio (mean, sd)
     - Wire delay ratio on unchanged paths (mean)
   * - placement, slow
     - stock
     - 1.00, 0.28
     - 0.925
     - +0.181, 0.484
     - 0.951, 0.108
     - 1.33
   * - placement, slow
     - fitted
     - 1.08, 0.30
     - 1.006
     - +0.041, 0.542
     - 0.973, 0.118
     - 1.09
   * - global routes, slow
     - stock
     - 1.39, 0.58
     - 1.118
     - -0.134, 0.510
     - 1.009, 0.095
     - 1.05
   * - global routes, slow
     - fitted
     - 1.20, 0.42
     - 1.054
     - -0.123, 0.359
     - 1.008, 0.072
     - 0.97
   * - placement, fast
     - stock
     - 1.25, 0.37
     - 1.177
     - -0.106, 0.225
     - 1.035, 0.129
     - 1.50
   * - placement, fast
     - fitted
     - 1.06, 0.32
     - 1.006
     - +0.073, 0.175
     - 0.920, 0.146
     - 0.97
   * - global routes, fast
     - stock
     - 1.76, 0.67
     - 1.424
     - -0.267, 0.159
     - 1.091, 0.131
     - 1.41
   * - global routes, fast
     - fitted
     - 1.18, 0.38
     - 1.054
     - -0.016, 0.075
     - 0.980, 0.073
     - 0.95

The stock table read the fast corner's capacitance 18% to 42% high,
because it has one value for both corners. With the fitted table both
estimates come within 6% of the extraction on all nets at both corners,
and the global routes' slack at fast within 0.02 ns on average. The
spread of slack at slow stays at 0.36 to 0.54 ns, which is the difference
between a Steiner tree or a global route and the detailed route, not a
matter of RC per um. On the nets of critical paths the global routes still
read 10% to 20% more capacitance than the extraction, so they stay
slightly pessimistic.

Stack lane 0's select path (``bank_2`` to ``write_data[31]``) on this
route, and the worst slack at slow in each session:

.. code-block:: text

   parasitics                 select path    worst slack, slow
   extraction (SPEF, slow)    +0.540 ns      -0.503 ns
   placement, stock           +0.886 ns      +0.062 ns
   placement, fitted          +0.662 ns      -0.363 ns
   global routes, stock       +0.215 ns      +0.015 ns
   global routes, fitted      +0.381 ns      -0.195 ns

Not checked
-----------

The table was fitted on the same route that the correlation reads, so
neither shows how well it carries over to a new placement. The flow has
not been run with it. Hold paths, the typical corner and the test modes
were not compared, and neither were the ECO rounds, which time all but
their new nets on the SPEF. Clock nets were fitted only through
``set_wire_rc``, and the tree builder's own estimates were not compared.
