Runs and releases
=================

Releases
--------

Each release builds from its commit with ``make signoff``, and its record
gives its figures and what it left open.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it brought
     - Record
   * - 1.0
     - fe9bb82
     - the base chip and the late ECO (saturating stack accumulators, 190
       cells in the stack channels) signed off with the bond-pad tool row
       open
     - :doc:`release-1.0`
   * - 1.0.1
     - 6115816
     - ``spi_miso`` on a push-pull pad, the stack read-bank select copied,
       setup +0.452 ns
     - :doc:`release-1.0.1`
   * - 1.1
     - a17c0dd
     - the power goal on both chips: 1,413 idle flip-flops behind 17 new
       clock gates, each gated module proved equal to its release-1.0
       version (``make gating-proof``); a clock tree built for power
       (``buf_8`` levels, ``buf_4`` leaves, no dummy loads) with the gated
       branches balanced after the tree; the 16 mA pad on the forwarded
       groups; forwarded ports timed one corner a session; the late ECO's
       hold repaired only beside its own gates
     - :doc:`release-1.1`, :doc:`release-1.1-first-runs`,
       :doc:`release-1.1-slew`, :doc:`late-eco-hold`
   * - 1.2
     - 389922e
     - the late-ECO chip's own ``ID`` 0xDDA2 as a metal revision of its
       release-1.1 database: two spare gates and five nets, no cell added,
       removed, resized or moved, base layers held to release 1.1's by
       digest and XOR
     - :doc:`release-1.2`, :doc:`release-1.2-extra-rules`

Release 1.2 left these open, each in its record:

- The metal stage judged the 1,129 endpoints behind nets that the new
  wires couple to by their slack rather than by the extraction's noise
  (up to 136 ps of setup at slow, least slack 0.36 ns).
- The strict antenna deck ran on the development build's metal GDS, whose
  DEF and wires equal the release run's: 28 items at three gates, none on
  a changed net.
- The kit's extra DRC rules had not run on the die. Run on release 1.2's
  base chip and metal revision afterwards, they found the metal fill's
  squares too close at 89 and 86 places (:doc:`release-1.2-extra-rules`).
- Weaknesses of release 1.1, kept so that release 1.2 rebuilds it
  exactly: six leaf buffers of the ``clk`` tree drove nothing after the
  balance step; ``mend_hold`` passed its margin in seconds where the
  command takes nanoseconds, so it mended only endpoints below zero; the
  late ECO's hold walk read only each endpoint's worst path; the gated
  branches were balanced at slow only; the tree's 1,214 ``buf_16`` were
  not sized down; branch coverage was 99.2% (8 else arms, traced in
  :doc:`release-1.1-coverage`).
- The late-ECO chips of releases 1.0 to 1.1 read ``ID`` 0xDDA1, as the
  base chip does.

Runs
----

One line for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.3 ns of setup uncertainty; before the
clock tree it uses ideal clocks and placement parasitics. Records of the
runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
     - Record
   * - first placement, unbuffered test and tie nets
     - before 7c85e09
     - placement
     - +0.01
     - 0
     - not run
     - not run
     - not run
     - not counted
     - 52%
     - :doc:`placement-bring-up`
   * - per-load tie cells, partial ECO blockage
     - before 7c85e09
     - detailed placement, stopped after 12 min
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
     - :doc:`placement-bring-up`
   * - shared ties, hard ECO strips, restricted repair
     - before 7c85e09
     - placement
     - -0.23
     - -0.23
     - not run
     - not run
     - not run
     - not counted
     - 52.8%
     - :doc:`placement-bring-up`
   * - CI path from a clean checkout
     - 7c85e09
     - placement
     - -0.05
     - -0.05
     - not run
     - not run
     - not run
     - 0.985
     - 53%
     - :doc:`function-checks`
   * - CI path with spare cells, from a clean checkout
     - cd53a58
     - placement
     - -0.05
     - -0.05
     - not run
     - not run
     - not run
     - 0.989
     - 53%
     - :doc:`function-checks`
   * - clock tree on nearby tree nets, 2 delay cells
     - bb38ee1
     - clock tree
     - -0.42
     - not recorded
     - -0.28 (fast)
     - not run
     - not run
     - not counted
     - not recorded
     - :doc:`cts-and-global-route`
   * - own macro trunk, repair at global route
     - bb38ee1
     - global route
     - -0.21
     - not recorded
     - -0.04 (fast)
     - 0
     - not run
     - not counted
     - not recorded
     - :doc:`cts-and-global-route`
   * - 4 delay cells, hold repair at global route, spare cells
     - 3e3f201
     - global route
     - -0.14
     - -0.14
     - -0.04 (fast)
     - 0
     - not run
     - not counted
     - 55%
     - :doc:`cts-and-global-route`
   * - CI path after the Icarus-ready RTL edits, from a clean checkout
     - 776566e
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 0.985
     - 53%
     - :doc:`function-checks`
   * - clock tree and global route on the Icarus-ready netlist
     - 377caee
     - global route
     - -0.03
     - not recorded
     - -0.29 (slow and fast)
     - 0
     - not run
     - not counted
     - not recorded
     - :doc:`cts-and-global-route`
   * - stitched chip, trial detailed route, sign-off without decks
     - working tree after d53e381
     - detailed route
     - -0.60 (extracted)
     - -2.64
     - -0.12 (fast)
     - 0
     - 0 router violations, decks not run
     - 1.083
     - 54.6%
     - :doc:`scan-route-eco`, :doc:`signoff-first-pass`
   * - the same route after the first routed ECO
     - working tree after 7905a95
     - routed ECO
     - -1.56 (extracted)
     - -33.98
     - +0.05
     - 0
     - 0 router violations, decks not run
     - not counted
     - not counted
     - :doc:`signoff-first-pass`
   * - the same route through the ECO without the smallest buffer
     - working tree at 8527b04
     - routed ECO
     - -0.52 (extracted)
     - -3.48
     - met
     - 0
     - 0 router violations, decks not run
     - not counted
     - not counted
     - :doc:`signoff-first-pass`
   * - first release run, ``make signoff`` in a clean clone
     - 7905a95, taken up at 8527b04 and c2cfb60
     - whole sign-off but the density deck; fill misplaced
     - -0.38 (extracted)
     - -1.16
     - met
     - 0
     - 1,630,336 Seal.l and 4,813 fill-width markers from misplaced fill; lvs passed
     - not counted
     - 54.6% (trial)
     - :doc:`signoff-first-pass`
   * - the first release database streamed with the fill of da0cb4d
     - c2cfb60 database, fill of da0cb4d
     - drc and lvs
     - not run
     - not run
     - not run
     - not run
     - drc and lvs pass (density deck included)
     - not counted
     - not counted
     - :doc:`signoff-first-pass`
   * - ECO variants on the first release route, placement estimate under the SPEF
     - working tree of 8de0568 and f4afc98
     - routed ECO, slack and electrical only
     - -0.605, then -0.023 without buffers of size 1 and 2
     - not recorded
     - +0.032
     - 0
     - decks not run
     - not counted
     - not counted
     - :doc:`eco-rounds`
   * - release run, ``make signoff`` in a clean clone, whole report
     - 8de0568, f4afc98 pulled before the ECO
     - whole sign-off, SIGNOFF OPEN
     - -0.023 (sign-off, 1 endpoint)
     - -0.023
     - +0.032
     - 0
     - drc and lvs pass
     - 1.092
     - 51.9% at start
     - :doc:`signoff-release`
   * - trial of the flow of 19532c8 (two ECO rounds on per-corner extraction), taken up from the release run's route
     - 1865224 (round 1), 19532c8 (round 2 on)
     - whole sign-off, SIGNOFF FAIL on a stale pending row and the missing record only
     - +0.189 (sign-off)
     - 0
     - +0.034
     - 0
     - drc and lvs pass
     - 1.094
     - 51.9% at start
     - :doc:`eco-rounds`
   * - layer RC correlation of estimates against the per-corner extraction, release route
     - e47d373 (table and generator)
     - placement and global-route estimates read against extraction, no new layout
     - select path: extraction +0.540, placement estimate +0.886 stock, +0.662 fitted
     - not recorded
     - not read
     - not read
     - not run
     - not measured
     - not measured
     - :doc:`rc-correlation`
   * - placement trials on the release netlist: buffer size 1 left out of repair, gain buffering, read registers at the macro pins, select copies
     - 62327f7 (adopted: read registers at the pins, select copies)
     - placement only
     - select path +0.40 (one register), +3.37 (copies); gain buffering -0.52
     - 0
     - not run
     - not run
     - not run
     - not measured
     - 53%
     - :doc:`closure`
   * - release run, ``make signoff`` in a clean clone, whole report
     - 8e715dc
     - whole sign-off, SIGNOFF OPEN on the bond-pad tool item only
     - +0.452 (sign-off)
     - 0
     - +0.061
     - 0
     - drc and lvs pass
     - 1.100
     - 52.0% at start, 54.9% routed
     - :doc:`closure`
   * - late ECO trial (saturating accumulators) on the release database, two runs
     - 8e715dc release build, flow of the late ECO
     - routed ECO, sign-off ``slack,electrical,structure,equiv,frozen`` and ``rtl``
     - +0.452 (sign-off); new paths +4.35
     - 0
     - +0.058
     - 0
     - decks not run; ``equiv`` fails on 99 untouched registers
     - not counted
     - not counted
     - :doc:`late-eco-trial`
   * - late ECO on the release database, ECO synthesis named after the base, whole sign-off of the ECO
     - 8e715dc release build, flow of 3594ac4
     - whole ECO sign-off, 29 checks pass, the bond-pad tool item fails (its ECO row came later)
     - +0.452 (sign-off); new paths +4.354
     - 0
     - +0.058
     - 0
     - drc and lvs pass
     - 1.102
     - 54.9% routed
     - :doc:`late-eco`
   * - release 1.0, ``make signoff`` in a clean clone: the base chip and the late ECO on it, whole reports
     - fe9bb82
     - whole sign-off of both, SIGNOFF OPEN on the bond-pad tool item only, for each
     - +0.452 base, +0.452 ECO (sign-off)
     - 0
     - +0.061 base, +0.058 ECO
     - 0
     - drc and lvs pass on both
     - 1.100 base, 1.102 ECO
     - 52.0% at start, 54.9% and 54.9% routed
     - :doc:`release-1.0`
   * - release 1.0.1, ``make signoff`` in a clean clone: the base chip and the late ECO on it, whole reports, with the clock-tree and power-group checks
     - 6115816
     - whole sign-off of both, SIGNOFF OPEN on the bond-pad tool item and the power goal, for each
     - +0.452 base, +0.452 ECO (sign-off)
     - 0
     - +0.061 base, +0.058 ECO
     - 0
     - drc and lvs pass on both
     - 1.100 base, 1.102 ECO
     - 52.0% at start, 54.9% and 54.9% routed
     - :doc:`release-1.0.1`
   * - release 1.1, first run: clock gates, power tree, 16 mA forwarded pads
     - 044ddd8
     - clock tree stage, stopped by its gated-branch check (14 groups 0.10 to 0.20 ns late)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
     - not reached
     - :doc:`release-1.1-first-runs`
   * - release 1.1, second run: late gates no longer stranded behind their delay cells
     - 4971ac2
     - whole sign-off of both, SIGNOFF FAIL on electrical fanout (9 clock buffers) for each and the ECO's region check (2 hold cells); power 61.18 mW base, 61.22 mW ECO
     - +0.158 base, +0.158 ECO (sign-off)
     - 0
     - +0.040 base, +0.068 ECO
     - 0
     - drc and lvs pass on both
     - 1.102 base, 1.104 ECO
     - 54.9% routed
     - :doc:`release-1.1-first-runs`
   * - release 1.1, late ECO rounds with hold repaired only beside the ECO's gates
     - 2025c16
     - ECO rounds 1 and 2 and the region check (pass, 181 cells); sign-off slack, frozen and the ECO's cell goals pass
     - +0.158 (sign-off)
     - 0
     - +0.040 (base path, sign-off)
     - not run
     - 0 after each round's routing, drc not run
     - not counted
     - 54.9% routed
     - :doc:`late-eco-hold`
   * - release 1.1, global-route slew margin traced and tried on copies of the second run's clock-tree database
     - a17c0dd (the margin), on 4971ac2's databases
     - global route at 10, 20, 30 and 35%; the 35% database routed, extracted and taken through ECO round 1's repairs (17 slew violations where 101)
     - +0.111 at global route, +0.075 after extraction
     - 0
     - not read
     - not read
     - 0 after routing
     - cell area +0.38% at 35%
     - not counted
     - :doc:`release-1.1-slew`
   * - release 1.1, fanout level, test-mode hold cell, forwarded ports timed apart, ECO hold beside its gates
     - 66eedb7
     - whole sign-off of both, SIGNOFF OPEN on the bond-pad tool item alone for each, own checks passed; power 61.05 mW base, 61.09 mW ECO
     - +0.162 base, +0.162 ECO (sign-off)
     - 0
     - +0.081 base, +0.079 ECO
     - 0
     - drc and lvs pass on both
     - 1.102 base, 1.104 ECO
     - 54.9% routed
     - :doc:`release-1.1`
   * - release 1.1, ``make signoff`` in a clean clone: the base chip and the late ECO on it, whole reports
     - a17c0dd
     - whole sign-off of both, SIGNOFF OPEN on the bond-pad tool item alone for each, own checks passed; power 61.20 mW base, 61.24 mW ECO
     - +0.152 base, +0.152 ECO (sign-off)
     - 0
     - +0.081 base, +0.078 ECO
     - 0
     - drc and lvs pass on both
     - 1.105 base, 1.107 ECO
     - 55.0% routed
     - :doc:`release-1.1`
   * - release 1.2, ``make signoff`` in a clean clone: the base chip, the late ECO and its metal revision with the late-ECO chip's own ID, whole reports
     - 389922e
     - whole sign-off of the three, SIGNOFF OPEN on the bond-pad tool item alone for each, own checks passed (digest, timing comparison and XOR among them); metal revision 0 cells added, removed, resized or moved, 5 nets rerouted
     - +0.152 base, ECO and metal (sign-off)
     - 0
     - +0.081 base, +0.078 ECO and metal
     - 0
     - drc and lvs pass on the three
     - 1.105 base, 1.107 ECO and metal
     - 55.0% routed
     - :doc:`release-1.2`
   * - release 1.1 and 1.0.1, worst setup paths named and the fall traced on the release runs' routed databases and sign-off's extraction
     - a17c0dd and 6115816 release builds, ``scripts/worst_paths.tcl``
     - timing only, no layout run
     - +0.152 (1.1), +0.452 (1.0.1), as sign-off reads
     - 0
     - not traced
     - not run
     - not run
     - not counted
     - not counted
     - :doc:`release-1.1-setup`
   * - release 1.1, branch coverage: the eight arms that the chip testbench does not reach, traced and reached in the unit benches and gating proofs
     - RTL of a17c0dd, tests of cb5f660
     - RTL simulation and gating proofs only, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`release-1.1-coverage`
   * - release 1.2's base and metal-revision GDS under the kit's extra DRC rules
     - build of 389922e
     - sign-off ``drc`` only
     - not run
     - not run
     - not run
     - not run
     - filler space (M2Fil.b to M5Fil.b): 89 base, 86 metal
     - not counted
     - not counted
     - :doc:`release-1.2-extra-rules`
   * - release 1.3 development: each flow change alone, then the integrated flow from placement to the metal revision
     - 9cde341 (integration)
     - GDS of all three layouts; sign-off's slack, clocks, electrical and power on the base
     - +0.277 base, +0.279 late ECO (sign-off)
     - 0
     - +0.081
     - 0
     - not run
     - 1.070
     - 53% placed
     - :doc:`release-1.3-development`
   * - release 1.3 candidate: the release run of b861c52, all three layouts through all of sign-off with the extra rules
     - b861c52
     - sign-off; FAIL on ``M1Fil.h`` in two windows on each build
     - +0.277 base, +0.279 late ECO (sign-off)
     - 0
     - +0.081 base and late ECO
     - 0
     - extra rules and main deck pass; density ``M1Fil.h`` 24.70% and 24.94% (25% wanted)
     - 1.070 base, 1.072 late ECO
     - 54.3% routed
     - :doc:`release-1.3-candidate`
   * - release 1.3 second candidate: the release run of ec1796d (fixed fill); not all sign-offs ended before the session landed
     - ec1796d
     - sign-off; base OPEN (tool row only); late ECO ``rtl`` failed, ``drc`` unfinished; metal revision unfinished; own clock-tree check failed on the gated groups
     - +0.277 base (sign-off)
     - 0
     - +0.081 base
     - 0
     - base: main deck, density and extra rules pass; later builds not finished
     - 1.070 base
     - 54.3% routed
     - :doc:`release-1.3-candidate-2`
   * - release 1.3 with the mended sequencer, queue, threshold and command queue: layout of 6c2e3ae (ECO rounds again in the build of d376a9c); the session landed during sign-off
     - 6c2e3ae
     - sign-off, not ended; base 26 checks passed, routing and DRC unfinished; late ECO ``frozen`` failed on a base cell that ``repair_design`` resized; metal revision not started
     - +0.504 base (sign-off's report)
     - 0
     - +0.075 base
     - 0
     - not ended
     - not read
     - not read
     - :doc:`release-1.3-candidate-3`
   * - release 1.3 with the mended RTL: the release run of 822a274 (build folder of the 6c2e3ae run, redone from the base's ECO rounds on), the metal revision with 99b1d71, the late ECO's sign-off again alone from 35c5dda
     - 822a274, 99b1d71, 35c5dda
     - sign-off of all three builds; base OPEN (tool row only); late ECO FAIL on ``rtl`` in the release run (register matching after a second reading of the RTL), OPEN (tool row only) run alone on the same build; metal revision OPEN (tool row only)
     - +0.504 base and late ECO (sign-off)
     - 0
     - +0.075 base and late ECO
     - 0
     - main deck, density and extra rules pass on the base and the late ECO
     - 1.080 base, 1.082 late ECO
     - 54.5% routed
     - :doc:`release-1.3-candidate-4`
