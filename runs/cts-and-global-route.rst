Clock tree and global routing
=============================

These runs took the placed design through the clock trees
(``flow/cts.tcl``) and global routing (``flow/grt.tcl``). The first three
ran on bb38ee1, the fourth on 3e3f201 with its spare cells and the last on
377caee. Timing is from
``estimate_parasitics``, placement parasitics after the tree and global
routing parasitics after it, with 5% derates and propagated clocks. Each
stage runs in one OpenROAD session with both corners loaded, so the
forwarded ports were judged again in sessions with a single corner, as
sign-off judges them.

The ``clk`` tree starts at the north pad and is built with clusters of
eight sinks at most, ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_16`` at
the root. The ``adc_clk`` and ``spi_sclk`` trees start at their clock
muxes. After the tree the SDC is read again with ``::clock_tree_built`` set
and the clocks are propagated.

Buffer distance
---------------

With 100 um between tree buffers the tree was 16 levels deep and the
registers' clock arrived at 3.34 to 3.79 ns (slow). With 200 um it came
0.25 ns earlier for the same spread, so 200 um is the setting::

    100 um   clk registers  slow 3.34..3.79 mean 3.52   fast 1.49..1.76
    200 um   clk registers  slow 3.08..3.55 mean 3.27   fast 1.40..1.68

Macro clock branch
------------------

The first macro branch hung one buffer per facing pair of macros on the
nearest tree net whose latency looked right. Near the channels there are
only late tree nets, so the macros came out 0.15 ns behind the registers
on average instead of 0.8 ns ahead (2.73 to 3.54 ns against a mean of
3.12 ns), and hold repair needed 1,137 buffers, most of them on macro data
and mask inputs.

The branch is now a trunk of its own from the clock pad, which
``repair_clock_nets`` buffers, with one ``sg13g2_buf_8`` per pair in its
channel. The upper pairs are nearer the pad, so ``sg13g2_buf_1`` delay
buffers go ahead of their pair buffer until they reach the target::

    clk registers: mean arrival 2.994 ns at slow
    macro pair 0: 0 delay buffers, clock at 2.378 ns, target 2.194 ns
    macro pair 1: 3 delay buffers, clock at 2.214 ns, target 2.194 ns
    macro pair 2: 0 delay buffers, clock at 2.232 ns, target 2.194 ns
    macro pair 3: 4 delay buffers, clock at 2.160 ns, target 2.194 ns

The lower burst pair is the farthest from the pad and gets only 0.62 ns of
lead. Hold repair then took 617 buffers. Note that ``repair_clock_nets``
also buffered 22 long nets of the register trees, which widened the
registers' spread from 0.9 to 1.3 ns.

Forwarded ports
---------------

The forwarded clocks and their data leave through the same output pads,
but a pad into 10 pF takes up to 0.5 ns longer for the clock's rise than
for a data fall, so data must be delayed to trail the clock at the pins.
The toggle flip-flops and the data registers sit within 0.22 ns of each
other on the tree. With both corners loaded, OpenSTA gave the generated
clocks the slow corner's latency at the fast corner, and the fast hold
read -5.3 ns where a session with the fast corner alone read -0.8 ns.
Hold repair would have inserted those 5 ns, so the ports are held out of
it with ``set_dont_touch`` and get a fixed chain of
``sg13g2_dlygate4sd3_1`` in front of each data pad instead, sized from
single-corner sessions. The stages' own slack reports still show the
mixed figure, about -5 ns at fast, on these ports.

.. list-table::
   :header-rows: 1

   * - Delay cells
     - Worst port hold, slow (ns)
     - Worst port hold, fast (ns)
     - Worst port setup, slow (ns)
   * - 0
     - -1.44 (``wf_data[4]``)
     - -0.82 (``wf_data[4]``)
     - +8.9
   * - 2
     - -0.12
     - -0.28
     - not recorded
   * - 3
     - +0.46
     - -0.04
     - not recorded
   * - 4
     - +1.04
     - +0.20
     - +6.00

Shift mode
----------

Defining the shift scenes beside the functional ones stops OpenROAD in
``estimate_parasitics`` (an assertion on ``est::ParasiticsCapacitance``),
with the scenes defined before or after the first estimate. The shift
constraints are therefore read over the functional ones at the end of the
stage, for one more hold repair. Before it, shift hold was -2.40 ns (slow)
and -1.40 ns (fast), on the ADC inputs into ``adc_capture``, whose
registers see ``clk`` through the clock mux and the ``adc_clk`` tree in
shift. The D arcs of the scan flip-flops stay timed with ``scan_en`` at 1.
The repair took 119 to 135 buffers::

    [INFO RSZ-0046] Found 46 endpoints with hold violations.
        0 |       0 |       0 |   0 |    +0.0% |  -2.402 | -39.247 | u_core.u_adc_capture.in_gate$_DFF_PN1_/D
    final |       0 |     119 |   0 |    +0.1% |   0.050 |   0.000 | ...u_burst_mem.g_bank[1].u_sram.u_macro/A_DIN[12]

Global routing
--------------

Global routing runs on Metal2 to Metal5 with adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. Metal1 is left to pin access and the
rails. The first pass had overflow, which seven extra iterations removed,
and the final map has room on every layer::

    Metal2          507005        140993           27.81%             0 /  0 /  0
    Metal3          865702        199724           23.07%             0 /  0 /  0
    Metal4         1245743        130436           10.47%             0 /  0 /  0
    Metal5         1480089         69435            4.69%             0 /  0 /  0
    Total          4098539        540588           13.19%             0 /  0 /  0

On the routes setup read -0.71 ns, on the read-modify-write data of stack
lane 0, where a select net runs through a chain of ``sg13g2_buf_1``
fanout buffers (0.87 ns on one of them). Hold at the fast corner read
-0.06 ns on a few data inputs of the lower burst macros and on a clock
gate's enable. The stage now repairs slew, setup and hold once more on
the global-route parasitics and routes the moved cells again, which took
the worst setup path to ``irq``::

    0* | ... |   -0.619 |  -2.3 |  -5.0 |  27 | ...u_lane.write_data\[31\]$_SDFF_PP0_/D
    final | ... |   -0.139 |  -0.1 |  -0.1 |   1 | irq

The hold repair resized three cells and inserted no buffer, and two data
inputs of burst bank 1 still miss by 0.04 ns at the fast corner. That
pair is the farthest from the clock pad and has the smallest macro lead.

``irq`` misses because its output delay counts from the clock edge at the
pad and the tree adds 3 ns of latency ahead of the register. It needs the
port budget counted from the registers' mean clock arrival in the SDC.

Detailed routing, in a trial
----------------------------

The flow has no detailed routing stage yet. As a trial, the globally
routed database of 3e3f201 (with setup repair on the routes, before the
hold repair there was added) went through ``detailed_route`` on Metal2 to
Metal5 at 4 threads. It finished clean after four optimization passes in
44 minutes, of which pin access took 9::

    0th 13722   1st 2481   2nd 1672   3rd 7   4th 0 violations
    Total wire length = 3929224 um.
    Total number of vias = 452511.

No antenna repair, filler or timing on the routed database was run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Macro lead (ns, slow)
     - Hold buffers, func + shift
     - Setup WNS after tree (ns)
     - Hold func after tree, slow / fast (ns)
     - Hold shift after tree, slow / fast (ns)
     - Overflow
     - Setup WNS at global route (ns)
   * - macros on nearby tree nets, 2 delay cells
     - -0.15
     - 1,137
     - -0.42 (``irq``)
     - -0.12 / -0.28
     - -2.40 / -1.40
     - not run
     - not run
   * - and shift repair, 3 delay cells
     - -0.15
     - 1,137 + 135
     - -0.42 (``irq``)
     - not recorded
     - +0.06 / -0.04
     - 0
     - -0.71, no repair
   * - own macro trunk, setup repair at global route
     - 0.62 to 0.81, mean 0.74
     - 617 + 119
     - -0.34 (``irq``)
     - +0.06 / -0.04
     - +0.06 / +0.04
     - 0
     - -0.21 (``irq``)
   * - 4 delay cells, hold repair at global route, spare cells
     - 0.62 to 0.81, mean 0.74
     - 617 + 119
     - -0.34 (``irq``)
     - +0.06 / +0.05
     - +0.06 / +0.04
     - 0
     - -0.14 (``irq``)
   * - the same scripts on 377caee
     - 0.59 to 0.83, mean 0.73
     - 384 + 104
     - +0.05
     - +0.05 / +0.05
     - +0.05 / -0.04
     - 0
     - -0.03

The hold figures are from sessions with one corner loaded. In the fourth
run, on the global routes, hold is +0.15 ns at slow and -0.04 ns at fast
(TNS -0.07 ns) in both modes, and setup TNS is -0.14 ns. In the last run
``irq`` passes, setup on the global routes is -0.03 ns on one
``detect_stack`` register, but hold there is -0.29 ns at both corners on
a data input of burst bank 1 (``A_DIN[45]``), and shift hold TNS at fast
is -1.05 ns. The hold repair on the global routes found 376 endpoints and
inserted no buffer, which is the next thing to look at. Utilization went
from 53% after placement to 55% after the tree and its repairs. The tree
stage and global routing with its repairs took 18 minutes together at 4
threads, of which global routing itself was 2.5 minutes.

Not checked
-----------

Extraction and sign-off were not run on these databases, and detailed
routing only as the trial above. The gated registers of ``clk`` (2,334
behind 101 clock gates) arrive 0.5 ns before the others on average (2.65
against 3.19 ns at slow), and the tree was not rebalanced for that. Two stack macros' ``A_DLY`` tie
nets keep slews of about 1.4 ns against their 1.0 ns limit at global route.
The output pads break their own slew limit at the 10 pF board load, as
they do after placement. Scan chains are not stitched, so shift timing
covers the ordinary paths at 50 ns only.
