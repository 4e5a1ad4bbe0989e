Placement bring-up on the full RTL
==================================

The first runs of the flow on the full RTL went through synthesis,
floorplan, power grid and placement, then ``signoff run --early`` and the
floorplan check. Four faults and the repair settings decided the shape of the placement
script.
Timing is at the slow corner with ideal clocks, 5% derates and 0.3 ns of
setup uncertainty, from ``estimate_parasitics -placement``.

Timing-driven global placement aborts
-------------------------------------

``global_placement -timing_driven`` stopped in its first timing-driven
iteration once ``fe_clk`` and ``wf_clk`` were generated clocks on their
output ports::

    stl_vector.h:1130: ... std::vector<sta::Delay> ... Assertion '__n < this->size()' failed.
    9# sta::Search::findRequireds(int)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)

It stopped the same way with one corner, without the multicycle paths and
with ``-keep_resize_below_overflow 0``, and ran through with only ``clk``
defined. The forwarded clocks stay where the port budgets need them, so
global placement is now driven by wire length and the timing repair works
on the legal placement, where the same constraints cause no trouble.

SRAM output limit
-----------------

``repair_design`` stopped at once::

    [ERROR RSZ-0169] Max cap for driver ..u_sram.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_1024x64_c2_bm_bist is unreasonably small 0.000pF.

The macro's Liberty gives ``max_capacitance : "6.4e-14"`` in a library
whose unit is the picofarad, which is 0.064 pF written in farads and also
the last load of its delay tables. The flow reads a copy made at run time
with 0.064. Sign-off reads the kit's view, so the ``A_DOUT`` pins need a
``[[timing.macro_pin]]`` entry.

Detailed placement stalls on partial blockages
----------------------------------------------

The first room for the late ECO was a 50% partial blockage over both stack
channels. Detailed placement then ran for more than 12 minutes without
finishing, twice. On the same database with those two blockages removed it
took 7 s. The ECO room is now a hard blockage over a five-row strip along
the middle of each stack channel.

Unbuffered constant and test nets
---------------------------------

The first complete placement reported slews of up to 150 ns::

    u_core.u_detect_stack...quadrature_magnitude[5]$_DFF_P_/SCE    2.51  149.65 -147.14 (VIOLATED)
    u_core.u_detect_stack.g_ref[34].value[6]$_DFF_P_/RESET_B       2.51   60.78  -58.27 (VIOLATED)

``repair_design`` leaves nets under case analysis alone, so the scan enable
(7,782 ``SCE`` pins) and the test mode net had no buffers, and synthesis
left one tie cell per unit for every flip-flop without a reset.
``repair_tie_fanout`` gave each load its own tie cell (7,650 of them), but
detailed placement then stalled as well. The placement script now frees the
test controls for ``repair_design`` only, and the floorplan script shares
each tie cell among eight loads in name order, or four macro pins in order
along the macro edge, which gives about 1,140 tie cells.

Repair settings
---------------

With repair limited to unbuffering, sizing, pin swaps and buffering and no
margin, one path stayed at -0.23 ns::

    final |  7 |  76 |  37 |  0 |  25 |  +0.0% |  -0.217 |  -0.2 |  -0.2 |  1 | ..req_mask_low[0][1]$_DFF_P_/D

The default move set (which adds cloning and load splitting) with a setup
margin of 0.1 ns closed it. Two macro read enables then kept slews of 0.76
and 0.66 ns against their 0.6 ns limit, because the gate that drives each
one has a 1.56 ns input slew. ``repair_design`` leaves that alone, so the
flow holds every net to 1.5 ns during repair. That costs about 200 buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Repair buffers
     - Placement time
   * - first placement, unbuffered test and tie nets
     - +0.01
     - 0
     - 52%
     - not counted
     - 4 min
   * - per-load tie cells, partial ECO blockage
     - not reached
     - not reached
     - not reached
     - 6,143
     - stopped after 12 min
   * - shared ties, hard ECO strips, restricted repair
     - -0.23
     - -0.23
     - 52.8%
     - 6,058
     - 4 min
   * - default repair with 0.1 ns margin
     - +0.10
     - 0
     - 52.8%
     - 6,131
     - 4 min
   * - and a 1.5 ns slew target in repair
     - -0.05
     - -0.05
     - 52.9%
     - 6,520
     - 4 min

Between runs of the same netlist the worst slack moves by about 0.1 ns
either way. The worst path of the last run goes from ``u_detect_stack``'s
``loc_1`` register through the gate arithmetic to ``req_mask_low``
(-0.05 ns). The macro read paths, from the macro clock to the read
registers in the channels, have +0.67 ns (burst memory) and +1.68 ns (stack
memory) with ideal clocks. The last run placed 61,782 cells, of which 6,553
are buffers and about 1,140 tie cells, and gave the same figures when it
was repeated.

The whole path that CI runs (synthesis, floorplan, power grid, placement,
the early sign-off run and the floorplan check) took 415 s at 8 threads
from an empty build folder, of which 80 s were synthesis and 75 s the early
sign-off run.

Not checked here
----------------

Hold, the clock tree, routing and static drop were not run. The early
sign-off run passed with a configuration that adds the ``spi_select`` clock
and the budgets of the scan, interrupt and shift-mode ports. With the
project's configuration as it stands it fails on exactly those entries.
Scan chains are not stitched, so the chain check was skipped. The output
pads break their own slew and capacitance limits at the 10 pF board load
until their outside pins are listed as macro pins.
